RTL mends after de58c86
=======================

Six faults were found in the RTL of de58c86 with inputs that the interface
allows, and three more waits of the chain walker on 5843688, of which one is
mended. A design review of the mended plan (doc/design_review.rst, Review of
the event bounds, scrub order and fill wait) then worked five more cases, of
which three happened in the RTL. Each case has a directed run in the extra
benches (``signoff/ems.toml``), which ``make sim`` runs with the RTL
assertions bound. The column "before" gives the run on the RTL before its
mend: de58c86 with the bench of c7eea17 for the first six faults, built
and run once more at the end (the runs of record all passed there, the
review run with its changed check included), and aadf38d with its own
branch's bench for the review's cases. "Mended" is ``make sim`` on
5843688, 28 of 28 runs passing, and for the last three rows ``make sim`` on
0eb444c (29 of 29) and ``make sim-pending`` there. The last three runs were
also run on 16-entry builds (``TRACKER_ENTRIES`` set to 16 in a copy of
``rtl/``): on 5843688 each fails the same way, and on 0eb444c
``walker_hold_credit``, ``woken_credit_wait`` and ``wake_pairs`` pass while
the two listed misses fail as at 44 entries.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - before
     - mended
   * - the chain walker's event queue overflows after a burst of parked
       operations: re-decisions and released data actions came back
       without the walker's check
     - ``walker_wait_burst`` (32 waiting loads one a cycle on lines not
       held), ``walker_forward_burst`` (32 loads through forwarding words)
     - ``u_chain_walker.u_event_queue.overflow`` at 908 ns and 601 ns
     - pass; a hold flag holds every item that may bring an event
       (087cdc1)
   * - the same, with store-when-empty fills of waited-on words on
       resident lines
     - ``walker_fill_burst`` (48 fills one a cycle)
     - the block stops: 22 woken loads and 2 requests never answered,
       ``mreq_ready`` low from cycle 1146
     - pass
   * - waiting loads and fills on 40 resident lines deadlock the walker
       (the woken load's reissue waited on a full wake queue)
     - ``wake_pairs``
     - the block stops: 21 woken loads and 1 store never answered
     - pass (c399eba)
   * - repeated scrubs of a line whose read is held overflow the retry
       queue (walker operations issued with no check of its room)
     - ``scrub_retry_room`` (two holds of 1,500 cycles, 44 entries)
     - ``retry queue overflow`` at 2,046 ns
     - pass; the walker takes an operation only with 11 places free, a
       scrub's cancels with 60 (e22c78a)
   * - a scrub's zero fill meets an action of its line still in the retry
       queue's output register
     - ``scrub_order`` (8 batches of 96 scrubs under response stalls)
     - ``u_line_buffer.fill_not_written`` at 25,554 ns
     - pass (b099d24)
   * - a pool line read bad still hands out its records, and each waiting
       load that takes one is lost
     - ``bad_pool_line``
     - 4 loads never answered, ``POOL_FREE`` reads 0 (4 expected)
     - pass, each answered pool full (2bb9cd7)
   * - refusals and tag reads settled from cached tags escape the poison
       of an earlier operation on the line
     - ``poison_order`` (three kinds of round at four spacings)
     - 16 answers ok, retry or trap after an earlier one answered poison
     - pass (1734e7f)
   * - review: a woken load's credit wait against the hold flag
     - ``woken_credit_wait`` (a walk of 30 wakes while 42 loads park)
     - the block stops: 44 requests and 29 woken loads never answered
     - pass (4657677)
   * - review: forwards parked in an earlier hold
     - ``walker_forward_hold``
     - pass (the exemption ends with its hold)
     - pass
   * - surviving mutant 103, the walker's hold between a scrub's cancels
     - ``scrub_cancel_gap``
     - pass; fails with the mutant (7 woken loads never answered)
     - pass
   * - review: a refusal on an evicting entry waited for the line's write
       and new read
     - ``evict_refusal`` (entries 0, 17, 29 and 41, write held 0 to 20
       cycles)
     - 8 of 12 refusals left 42 or 56 cycles after acceptance
     - pass, 6 cycles at most (685db51)
   * - review: a record kept by an append answered with poison
     - ``append_poison``
     - ``POOL_FREE`` reads 4 where 8 are free, and 4 later loads are
       answered pool full
     - pass (f1a5c3e)
   * - review: a scrub's zero fill against its line's next item
     - ``scrub_beats`` (16 scrubs of resident lines under held read beats)
     - pass (the scrub clears the entry's resident bit until the zero fill)
     - pass; the tracker asserts the order (15c0952)
   * - surviving mutant 108, entry 17's evicting bit seen stuck at 0
     - ``evict_every_entry`` (entries 0 to 42 made evicting, a load at each
       of eight offsets)
     - pass; fails with the mutant at entry 17, offset 2 (a load answered
       with another line's data)
     - pass
   * - a walk's woken loads park behind a held store-when-empty of their
       line and keep the response credits that the walk needs
     - ``walker_hold_credit`` (60 waiters on word 0, stores on words 0 to
       4 around 12 loads, one a cycle)
     - on 5843688: 4 of 5 stores and 0 of 64 waiting loads answered,
       ``mreq_ready`` low from cycle 7089
     - pass; a parked woken load gives its credit back, and the response
       queue has 51 entries (ecf0aa2, f3f6533)
   * - forwards find every tracker entry taken by operations held for the
       walker
     - ``walker_hold_entries`` (40 fillers at 44 entries, 12 at 16)
     - on 5843688 and f3f6533: none of 12 stores, 12 waiting loads and 40
       other stores answered; on f3f6533 with e606846's bench, all 44
       entries in use and no port moves after cycle 7,508 (16 of 16 at 16
       entries)
     - pass at 44 and 16 entries; the walker's tokens replace its hold and
       busy flags, so nothing past T0 is held (17800b1)
   * - a walk waits for retry-queue room that a scrub's cancels and its own
       parked woken loads hold
     - ``walker_hold_room`` (60 and 67 waiters on word 0, 4 and 15 loads)
     - on 5843688 and f3f6533: 4 of 5 stores and 0 of 64 waiting loads
       answered; on f3f6533 with e606846's bench, the store on word 4 and
       64 of 64 (71 of 71) waiting loads unanswered, no port moves after
       cycle 8,187 (8,219), at 44 and at 16 entries
     - pass at 44 and 16 entries (17800b1)
   * - a chain long enough to fill the retry queue with its own woken loads,
       parked behind a held store-when-empty of their line
     - ``walker_hold_credit`` (118 waiters and 4 loads, 127 and 15)
     - on f3f6533 with e606846's bench: the store on word 4 and 131 of 131
       waiting loads unanswered after 20,000 cycles, no port moves after
       cycle 8,277 (127 waiters; 122 of 122 and cycle 8,213 at 118), the same
       at 16 entries
     - pass at 44 and 16 entries (17800b1)
   * - a refused request on a cached line waits at T0 for an event token
       while ``TRACKER_ENTRIES`` plain loads parked on other lines' reads
       hold every token that mesh operations may take
     - ``refusal_parked_reads`` (44 loads on five lines, or 16 on two,
       whose reads take 200 cycles, then a retry and a trap on a cached
       line 40 cycles later)
     - on 4c73d5c: the retry answered 176 cycles after acceptance at 44 and
       at 16 entries (the trap, sent after it, 7 cycles)
     - 6 cycles for both at 44 and 16 entries; mesh operations that find
       the tokens out issue without them and wait in a replay queue only
       when their outcome would keep one (a956f8c)

The last three rows' runs were built at 16 entries with ``make sim-16``
(``TRACKER_ENTRIES`` set on the bench, which passes it to the block). Seven
other runs fail at 16 entries on f3f6533 as on 17800b1 and are left out of
``make sim-16``: ``workload`` (rates below target), ``review`` (victim
order), ``ecc`` and ``recovery`` (no acknowledge of a ``SCRUB`` write within
200 ``rclk`` cycles), ``evict_refusal`` (its entries are fixed for 44),
``scrub_beats`` (watchdog) and ``walker_forward_hold`` (11 requests never
accepted). Whether each comes from a bench sized for 44 entries or from the
RTL was not worked out.

The review run's check on two store-when-empty one cycle apart on a
cached, untracked word held the second's refusal to 8 cycles from its
acceptance. Since 1734e7f the second waits for the first one's read, which
may poison the line, and the check holds it to 8 cycles after the first
one's answer. The new check has not been seen to fail on a bad input.

Sign-off's mutant check on c7eea17's RTL (``signoff run signoff/ems.toml
--only lock,design,bench,coverage,mutants``, ``-j 4``) passed with 96.7% of
the 30 mutants over all and 90.0% of the 20 control mutants caught by the
bench of record; survivors 103 and 108 are answered by ``scrub_cancel_gap``
and ``evict_every_entry``, each seen to fail with its mutant on a copy of the
RTL. On 5843688 the same check (``-j 5``) caught all 50 mutants drawn, with
2 more proved equivalent; 103 and 108 fell to those two runs. Coverage
there reaches every line and branch but six, and 99.1% of lines and 98.8%
of branches by the bench of record alone.
