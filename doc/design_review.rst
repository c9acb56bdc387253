Mawlamyine-EMS design review
============================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second review of the
plan added six cases, the two protocol models found three more, a closure
review of the slot pool added three, and a closure review of the fill hold
added four. The findings of both plan reviews were fixed in the plan before
the RTL was written. Each table gives the failing case, its severity, the fix,
its status and what shows it. The status names the commit from which the
design has the fix. A run of the top-level bench is named as ``+test=NAME``, a
model check by the variant of ``make model`` that turns the fix off and must
fail, and a run record by its title.

The runs named below are in ``make sim``, which runs the bench of record and
the extra benches with the RTL assertions bound. The models last ran on
4052b19 and have not changed since; they do not follow the later changes to
the walker's hold, the retry queue's room, the fill wait or the answers on an
evicting entry. The block is not signed off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 25 8 24 12 27

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - Parked operations were decided twice. Loads on distinct cached lines
       took two tag-pipe slots each (500 lines per 1,000 cycles), a consuming
       load-when-full parked behind a fill met its own empty tag and lost its
       value, and a load whose tags hit but had no entry issued no read.
     - serious
     - An operation with known tags commits in its first T2 pass, and only
       its data action parks. Any operation that needs data or changes a tag
       claims an entry and issues the read.
     - fixed, 9f978ba
     - ``+test=review`` (consuming load-when-full parked behind a fill).
       ``+test=workload`` gives 994 and 1,000 lines per 1,000 cycles, held by
       sign-off's goals. The pipeline model checks the data of every action,
       but no variant turns this fix off.
   * - 2
     - Three fetch-adds of 1 on one word in consecutive cycles read stale data,
       leaving 1 or 2 instead of 3.
     - serious
     - The D1 result and the D2 register forward into the D1 operand on a
       codeword match.
     - fixed, 9f978ba (D2's result forwards into the D1 operand, and the
       write buffer takes the D2 write)
     - ``+test=review`` (three back-to-back fetch-adds, then load-when-full
       after store-when-empty). ``+test=workload`` gives 1,000 operations per
       1,000 cycles on one word. Variant ``pipeline_review2``.
   * - 3
     - An operation one cycle behind a claim was decided on the entry's stale
       tags, appended as a waiter on a full word, and slept for ever.
     - serious
     - A tags-valid bit per entry. A hit on an entry without valid tags parks
       for re-decision.
     - fixed, 9f978ba
     - ``+test=review`` (a second operation one cycle behind the claim while
       the fill is out, of random kind on 12 of its 24 lines). ``+test=random``
       can meet the case, but no count shows that it does. Variant
       ``pipeline_review3``.
   * - 4
     - A store to a line whose writeback waited on ``scmd_ready`` completed,
       and the beat carried the old data.
     - serious
     - An entry chosen for eviction takes no further operations. They park and
       are re-decided after the write.
     - fixed, 9f978ba
     - ``+test=review`` (stores to a line while write commands are held, then
       a read back). The message model checks single ownership and data, but
       no variant turns this fix off.
   * - 5
     - A fill and T2 wrote one word-tag macro in the same cycle, dropping one
       write.
     - serious
     - The fill's tag writes ride the T1 slot of the line's first re-decision
       or a T1 bubble.
     - fixed, 9f978ba (the line tag rides a T0 slot)
     - Assertions in the tag cache that no line-tag macro is read and written
       in one cycle and none is used during the sweep, checked in every bench
       run, the review run's fill-heavy case among them. T2 is the only writer
       of the word-tag macros. Variant ``pipeline_review5``.
   * - 6
     - Register-port inputs captured on ``mclk`` from the pins were sampled
       before they were valid, and a request made during ``rrst_n`` was
       carried out.
     - serious
     - ``rclk`` pin flops, a request cleared by ``rrst_n``, only the request
       synchronized, and a bounded path for address and data.
     - fixed, 9f978ba
     - ``+test=regport`` (request and data skewed at four settings inside the
       4.5 ns budget, ``rrst_n`` alone in each cycle of a transfer). Sign-off's
       crossings check passed in the run of record's first attempt. Whether
       the bounded path met its bound in that attempt's slack check is not
       recorded.
   * - 7
     - The line-tag macros held random contents after power-up.
     - serious
     - A sweep of all 256 sets after every ``mrst_n`` with ``mreq_ready`` low.
     - fixed, 9f978ba
     - The four-state run of the final netlist of the run of record's first
       attempt. ``+test=reset`` (``mrst_n`` in mid-traffic from random phases,
       and a request taken in the first cycle of ``mreq_ready``).
   * - 8
     - A write beat held back by ``swb_ready`` lost its tags when its set was
       refilled.
     - serious
     - The write order FIFO carries the slot and the line's 32 tag bits.
     - fixed, 9f978ba
     - ``+test=review`` (``swb_ready`` held low while six lines fill the
       evicted line's set, then a read back). Variant ``pipeline_review8``.
   * - 9
     - A double-bit error left garbage tags cached or an entry stuck.
     - serious
     - A poison bit in the line-tag entry and poison answers from T3. The
       entry and slot are freed after the parked actions are drained.
     - fixed, 9f978ba
     - ``+test=ecc`` (single and double errors in each codeword, later
       operations on the poisoned line, ``SCRUB``).
   * - 10
     - 32 entries give no margin over the 31-cycle round trip.
     - serious
     - The round trip is derived in the plan, dirty idle entries are written
       back early, and a line rate below target is reported as a miss.
     - fixed (early writeback 9f978ba, 44 entries 878f6bb, round trip
       4c44c57)
     - ``+test=workload`` at 44 entries (994 and 1,000 lines per 1,000
       cycles), held by sign-off's goals. ``make probe`` gives the entry
       lives (plan, Sizes and margins).
   * - 11
     - A one-codeword write buffer stalled mixed traffic in 12.5% of cycles.
     - serious
     - A four-codeword write buffer that drains into idle cycles, and codewords
       swapped between macros on alternate slots.
     - fixed, 9f978ba (five codewords)
     - ``+test=workload`` (995 operations per 1,000 cycles on resident lines,
       every fourth a store to one of four lines in turn). ``+test=review``
       (stores rotating over lines of one bank, with loads between).
   * - 12
     - The channels between line-buffer macros could not hold the logic planned
       for them.
     - serious
     - Channels hold only pin access and hold buffers, and registers sit below
       each bank.
     - fixed, a6dd26a
     - The floorplan check in CI, which holds each of the seven pin channels
       under a soft blockage. It passed on the final database of the run of
       record's first attempt, which routed with no violation.
   * - 13
     - A parked operation without an entry needed about 144 bits, more than a
       retry entry.
     - minor
     - A parked operation always holds an entry, and T0 issues a mesh
       operation only when an entry can be claimed.
     - fixed, 9f978ba
     - The plan states the rule (Pipeline) but gives no retry-queue entry
       layout. ``+test=review`` (held commands let the mesh claim entries 0 to
       42) and ``+test=recovery`` (``SCRUB`` while held reads take every
       entry) run with the tracker full.
   * - 14
     - An ``mclk`` reset during a register read could still acknowledge with
       reset-value data.
     - minor
     - The ``rclk`` side holds a synchronized ``mclk`` reset and withholds the
       acknowledge.
     - fixed, 9f978ba
     - ``+test=reset`` (``mrst_n`` in each of ten ``rclk`` cycles of a
       register write and of a register read).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 25 8 24 12 27

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - Two store-when-empty operations to one empty word of a cached, untracked
       line, one cycle apart. The second parked on the new entry's invalid
       tags, and the fill's old tags let it succeed too.
     - serious
     - An entry claimed on a tag-cache hit is loaded with the cached tags and
       the operation's change, valid at once. A fill writes tags only into an
       entry whose tags are not valid.
     - fixed, 9f978ba
     - ``+test=review`` (the case on six lines, and every pair of nine
       operation kinds on one word). Variants ``messages_case1`` and
       ``pipeline_case1``.
   * - 2
     - An early writeback freed the slot of a line that stayed resident, so a
       later fill of another line overwrote it.
     - serious
     - The entry and slot stay after an early writeback. A slot is freed only
       when no entry and no pending beat use it, and the beat is a snapshot.
     - fixed, 9f978ba
     - ``+test=review`` (a line written back early keeps its data after 40
       other fills). The case only notes, and does not fail, when no early
       writeback took place. Variants ``messages_case2`` and
       ``pipeline_case2``, and ``messages_snapshot`` and
       ``pipeline_snapshot`` for the snapshot.
   * - 3
     - A double-bit error freed the entry while committed data actions were
       parked, so they hung or were released into another line.
     - serious
     - The entry stays until every parked action is answered with poison.
     - fixed, 9f978ba
     - ``+test=ecc``. ``+test=recovery`` (data actions parked in late entries
       answered with poison). Variants ``messages_case3_free`` and
       ``pipeline_case3_free``.
   * - 4
     - Operations parked on an evicting entry lost their line address when the
       entry was claimed again right after the write command.
     - serious
     - An entry with parked operations is reused in place after its write,
       with its address, slot and a new read.
     - fixed, 9f978ba
     - ``+test=review`` (24 fetch-adds on a line being evicted while stores
       claim other entries with commands held). Variants ``messages_case4`` and
       ``pipeline_case4``.
   * - 5
     - A codeword in the write buffer outlived its slot and was forwarded to,
       then drained into, the next line placed there.
     - serious
     - A fill invalidates the write-buffer codewords of its slot.
     - fixed, 9f978ba
     - ``+test=review`` (a buffered store, loads on two other lines, then new
       lines). Variant ``pipeline_case5``.
   * - 6
     - An asynchronous reset edge reached the ``mrsp_data`` flops and the
       ``mrsp_valid`` flop on different edges.
     - serious
     - Two plain flops after each reset synchronizer drive the synchronous
       resets, so both edges are timed.
     - fixed, 58e4747
     - ``+test=reset`` (both resets at the minimum length, alone and
       together). Both edges are timed in sign-off's slack check, which
       failed in the run of record's first attempt. Whether a reset path was
       among its failing endpoints is not recorded. The models leave out
       resets.

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 25 8 24 12 27

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - M1
     - A fetch-add or store on a word with waiters overwrote the chain head, so
       the waiters were never woken.
     - serious
     - Store and fetch-add on a word with waiters are answered with retry.
     - fixed, 7cc1add
     - Variant ``messages_waiter_head``. ``+test=review`` (every pair of nine
       operation kinds on one word).
   * - M2
     - On a double-bit error, a parked re-decision was released into another
       line, because only data actions were drained.
     - serious
     - Every parked operation, re-decisions included, is answered with poison
       before the entry is freed.
     - fixed, 9f978ba (plan 7cc1add)
     - Variants ``messages_case3_data`` and ``pipeline_case3_data``.
       ``+test=ecc``.
   * - M3
     - A re-decision on its way from the retry queue through T0 and T1 stopped
       counting as parked, and a mesh operation already in T1 overtook it.
     - serious
     - A re-decision counts as parked until it is decided again in T2.
     - fixed, 9f978ba (plan 7cc1add)
     - Variant ``pipeline_order_inflight``. ``+test=review`` (every pair of
       nine operation kinds on one word while its fill is out).

Closure review
--------------

The plan was reviewed again after line-buffer slots became a pool apart from
tracker entries, an evicted entry came to end at the acceptance of its write
command, and write commands came to wait for four free places in the write
order FIFO. The review worked a load, a store and a fetch-add on a cached line,
an eviction with parked operations, a poisoned fill, ``mrst_n`` in mid-traffic,
a full write order FIFO, a slot freed while the write buffer holds its
codewords, a second read of a line whose write beat has not left, the chain
walker's reserved entry and the retry queue's per-line order. No fault in the
ownership or ordering of the change was shown in these cases. A slot is held by
at most one entry and one beat, because a line's next beat can only follow a
fill that the scheduler returns after the previous beat. Every use of a
reallocated slot follows a fill that invalidates the old codewords. An entry
with anything parked, re-decisions in flight included, is reused in place, so
a line's parked operations never split across two lists. The stale codeword
case relies on the writeback read seeing the write buffer, which the plan then
gave only as "forwards to every later read". The plan now says that the
writeback read takes the slot's newer codewords by forwarding (Line buffer
ports). The model variants ``pipeline_slot_beat`` and
``pipeline_beat_owner`` fail with the slot pool's two rules turned off.

The budgets touched by the change were recomputed. At 32 entries at most 64 of
the 128 slots are busy (32 entries and 32 beats), so a claim always finds a
free slot, and the store stream holds about 28 entries and 3 beats. The write
order FIFO holds about 2.5 items on the store stream (0.5 write commands a
cycle for 4.9 cycles to the slot read), and about 12 if the scheduler held
every beat for its 24-cycle latency, against the 29 items at which write
commands wait. The plan did not give how many write commands can lie between
the pick and the push, so the four-place margin could not be checked, and the
pipeline model's FIFO of two cannot carry the same threshold. The refusal
latency and the T2 path are unchanged. Since the review, the plan names the
four write commands that can lie between the pick and the push (Tracker,
ownership and eviction). The write order FIFO asserts in every bench run
that it is never pushed when full, but whether a run brings it near full has
not been counted.

.. list-table::
   :header-rows: 1
   :widths: 4 25 8 24 12 27

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - Loads on distinct cached lines at the bench's 24-cycle scheduler latency.
       Each line needs one fill, which takes both macros of a bank for a cycle
       and always wins, and one D0 read of one macro, taken in order. At a line
       rate *r* the fills hold the bank of the next D0 read in about *r*/2 of
       the cycles, so D0 serves at most 1 / (1 + *r*/2) reads a cycle and the
       rate settles near 0.73 lines a cycle (*r*\ :sup:`2` + 2\ *r* = 2).
       Apart from that, a 37-cycle load life needs 0.99 x 37 = 36.6 busy
       entries for 990 lines per 1,000 cycles, plus the four that the claim
       budget holds, about 41 in all. The plan's figures agree (776 at 32
       entries, 762 at 40 with a 12.2-cycle wait for D0), so the interface's
       990 operations per 1,000 cycles on distinct cached lines is missed at
       every ``TRACKER_ENTRIES``, and the plan carries no fix.
     - serious
     - Let D0 win a macro over a fill. The fill path holds up to two decoded
       beats and writes each codeword in a cycle in which D0 does not use its
       macro, a fill that has waited a cycle wins, and a line's parked data
       actions are released once both codewords are written. Loads then use 3
       of the 4 macro cycles at one line a cycle (two for the fill, one for
       D0). ``TRACKER_ENTRIES`` must also rise to about 42, within the 16 to 48
       that architecture accepts. The 32- and 40-entry syntheses differ by
       about 2,050 cells an entry, so this costs about 20,000 cells.
     - fixed, 878f6bb
     - ``+test=workload`` gives 994 lines per 1,000 cycles at 44 entries with
       the fill hold, a hold register of one line instead of the two beats
       proposed (run record *Line rates at the bench's scheduler latency*, and
       Closure review, fill hold below). Sign-off's goals passed at 994 in the
       run of record's first attempt.
   * - 2
     - The entry-life table in Sizes and margins cannot be used to derive the
       round trip. The store stages add up to 60.7 cycles against the 57.3
       given for claim to entry free, and the load stages to 36.0 against
       37.0. By Little's law, 29.2 busy entries over a 57.3-cycle life is 0.51
       store lines a cycle, 1,019 beats per 1,000 cycles at two beats a line,
       which is above the port's 1,000 and the 921 measured with that table.
       Counting each entry's free time, 32 / (57.3 + 9.2) gives 962 beats, not
       921 either. The text gives the load rate as 28 / 37, which is 757, while
       the measured 776 matches 32 / (37.0 + 4.3).
     - minor
     - Recompute the table from the probe so that the stages add up to the
       life, or say which stages overlap or which lives skip one. Give beside
       each column the rate that it implies (busy entries over life, two beats
       a store line) and the measured rate, and derive the sizing from that.
       The stages were means over different sets of lives, so they could not
       add up. The probe now cuts every life at its own marks.
     - fixed, 4c44c57
     - ``make probe`` (plan, Sizes and margins, 44 entries). The 32-entry
       columns, measured before the slot pool and the fill hold, left the plan
       for the run record *Line rates at the bench's scheduler latency*.
   * - 3
     - ``SCRUB`` of a line whose stored codeword has a double-bit error, which
       is the fault that ``SCRUB`` exists to clear. The poisoned fill frees the
       entry and the slot. A write to ``SCRUB`` sends the walker's scrub
       operation, which finds no tracker entry, so under the rule in Pipeline it
       claims one and issues the read. The read returns the same error, the
       line is poisoned again and counted again in ``ECC_UNCORRECTED``, and the
       scrub's parked action is drained with poison, so the line stays
       poisoned however often ``SCRUB`` is written. If the scrub skipped the
       read instead, its slot would get no fill, and the plan then invalidates
       nothing that the slot's previous line left in the write buffer. This
       case does not come from the change and was found while working the
       poisoned fill.
     - serious
     - The scrub operation claims an entry and a slot without a read command.
       It writes the zero line into both macros of the slot as a fill does,
       invalidating the slot's write-buffer codewords, and starts the entry
       resident and dirty with valid zero tags, while T2 clears the poison. A
       scrub that finds the poisoned line's entry still draining waits for the
       entry to end.
       The RTL has done so since its first integration, except that a scrub
       that finds the entry is decided on it and does not wait. The plan's
       rule was worded for other operations only, and the plan and the
       interface now say that a scrub never reads the line.
     - fixed, 198c057 (plan and interface 6446041)
     - ``+test=ecc``, whose scheduler keeps each double-bit error in memory
       until the line is written and which fails when a ``SCRUB`` writes
       nothing. A copy of the RTL whose scrub claims issue the read fails it
       ten times (run record *SCRUB of a line whose error stays in memory*).

Closure review, fill hold
-------------------------

The plan was reviewed again after a fill that meets a D0 read in its bank came
to wait one cycle in a hold register, which is the fix that the plan took for
item 1 of the closure review above, and after ``TRACKER_ENTRIES`` became 44.
These cases were worked cycle by cycle: fills on alternate banks at one a cycle
with a D0 read in every cycle, two fills in a row to one bank, a held fill
while a D0 read, a D2 write, the write buffer's drain and a writeback read all
want its bank, a parked load released in the cycle of the fill report, a
poisoned fill that is held, ``mrst_n`` while a fill is held, the resident bit
set a cycle before the data are in the macro, and a slot freed and claimed
again while its fill is held.

No fault in the data or the ordering of the hold was shown. The hold register
never needs a second place, because a held fill writes in the next cycle
whatever else wants its bank and only one beat arrives in a cycle. With fills
on alternate banks and a D0 read in every cycle, a fill in the read's bank is
held, and its write then falls opposite the next read, so from then on every
fill is held and no read is refused. Two fills in a row to one bank are held
one after the other, and a D0 read of that bank loses one cycle to the second.
The fill report and the resident bit lead the macro write by one cycle, but no
reader of a new line comes sooner. A parked data action is released in the
cycle after the report at the earliest and reaches D0 a cycle later, an
operation that finds the line resident in T2 reaches D0 from T3, and a D0 read
in the cycle of the held write would lose the bank to it anyway. An entry is
never idle when its fill arrives, since the operation that claimed it always
has a data action or a re-decision parked, so it cannot be evicted or written
back while its fill is held. A poisoned fill frees its slot only when its
parked items have been drained, which ends one cycle after the report at the
earliest, and a slot claimed again is next written by its own fill, at least
six cycles after the claim (two to the command pin, one in the scheduler and
three to arrive). ``mrst_n`` clears the hold with the rest of the block, and a
held write in the first cycle of reset only changes a slot whose line is lost.

At one load a cycle the line buffer spends three of its four macro cycles a
cycle (two for the fill, one for the D0 read), but both banks are taken in
every cycle, one by a fill and the other by the read. The idle macro cycle
beside the read can take a drain and never a writeback read. Stores on
distinct lines take six macro cycles a line (fill 2, D0 read 1, drain 1,
writeback read 2), three a cycle at 0.5 lines a cycle. The hold adds nothing to
T2. The 44 entries add one level to T2's select of the word tags and 38% more
loads to the new-tag bus, and the T2 budget in the plan then described 32
entries. With no placement at 44 entries, no T2 fault could be shown either
way. The bank's write data select the hold register by a registered bit, and
only the macro enables, the hold register's load enable and the choice between
a fill and a drain wait for the D0 read of the same cycle, a few levels of
control within the 1,160 ps. A load holds its response credit for about 43
cycles (4 to T2, 36.8 from its claim to its last D2, 2 through the response
queue and pin register), so one load a cycle keeps about 43 of the 45 credits
that can be out before ``mreq_ready`` falls.

.. list-table::
   :header-rows: 1
   :widths: 4 25 8 24 12 27

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - The 44-entry netlist with the hold in the frozen outline. Synthesis
       gives 27,306 um2 with macros, 57.3% of the 47,637 um2 core, against the
       50% at which the outline was sized and the 51.3% that the plan still
       gives under Outline and RTL freeze. The plan keeps the outline because
       the netlist lies within 3% of 50%, which no longer holds. In the third
       full pass, repair after placement added 2,713 um2 to the synthesized
       netlist (24,224 to 26,937 um2), so the placed block at 44 entries will
       be near 30,000 um2, 63% of the core. A return to within 3% would take
       out 2,058 um2, the area of 15 entries at 136 um2 each, so no size near 44
       restores the margin. Neither placement nor routing has run at this
       size.
     - serious
     - The outline stays, since it is fixed at freeze. Give the 44-entry area
       and utilization under Outline and RTL freeze, and run placement and
       global routing at 44 entries before the size is taken. If the floorplan
       check holds utilization to the outline's 50%, list the miss with its
       figure. The hold can be halved by writing at arrival the codeword whose
       macro the D0 read leaves free and holding only the other, 256 data bits
       instead of 512.
     - closed, routed at 44 entries
     - Placed at 64% after repair in the placement checks of 2979a18 and
       8855d50 and in the fourth full pass (run table *Runs*). Routed at 44
       entries with no violation in the fifth full pass and in the run of
       record's first attempt, whose final database is at 67.8% with the die
       within its 48,659 um2 goal (run record *Run of record, first
       attempt*). The floorplan check in CI holds the frozen die and prints
       the utilization. The hold was not halved.
   * - 2
     - Loads on distinct cached lines at one a cycle while an early writeback
       waits for its slot read. In every cycle one bank carries a fill, arriving
       or held, and the other the D0 read, so a writeback read, which needs
       both macros of a bank, finds none. The plan lets a D0 read take its bank
       from an arriving fill and makes a writeback read yield to a fill, but
       does not order the D0 read against the writeback read. If the read goes
       first, the writeback read waits for a gap in the load stream, and stores
       to that line stay parked as write-pending until then. If the writeback
       read goes first, the order is circular (the read before the fill, the
       fill before the writeback read, the writeback read before the read), and
       the cycle in which all three want one bank has no outcome. The plan also
       does not say what D2 does when the four codewords of the write buffer
       are taken and no macro is idle.
     - minor
     - State one order for each bank: a held fill, a writeback read that has
       waited a set number of cycles, the D0 read, an arriving fill (held when
       it loses), then a younger writeback read and the drain. A fill held
       behind a writeback read is as safe as one held behind a read, because
       the held fill always leaves the register in the next cycle. Give the
       rule for a full write buffer.
       The line buffer already orders them nearly so. A writeback read that
       has lost once to a D0 read goes ahead of the next one, but yields to an
       arriving fill that no D0 read holds back. In the cycle of all three,
       the fill is held, the writeback read goes and the D0 read waits.
       The plan now gives the order, each client's longest wait and the room
       rule (Line buffer ports).
     - fixed, plan 7d56129 (order in the RTL since 9f978ba)
     - No bench test aims at the case. The workload run's load window has one
       D0 read refused by a writeback read (port probe of ``make probe``), and
       no probe counts the cycle of all three. The pipeline model has the
       order but does not reach that cycle (run record *Fill hold in the
       pipeline model*).
   * - 3
     - The 44-entry columns of the entry-life table do not add up and do not
       give the size that the plan takes. The load stages add up to 38.8
       cycles against the 39.8 given, and the store stages to 58.7 against
       60.7. By Little's law, 41.0 busy store entries over a 60.7-cycle life
       is 0.68 store lines a cycle, 1,351 beats per 1,000 cycles, beyond the
       1,000 that the ports carry. At 0.5 lines a cycle a 60.7-cycle life keeps
       30.4 entries busy. For loads, 39.0 busy entries over 39.8 cycles is 980
       lines per 1,000 cycles, below the 990 required and the 994 measured. The
       text derives about 45 entries for one load a cycle and then takes 44.
       At the measured 994 the margin is 4 lines per 1,000 cycles, and one more
       cycle in a load's life, such as a register added to the fill path at
       closure, brings the rate to about 994 x 39.8 / 40.8 = 970.
     - minor
     - As for item 2 of the closure review above, recompute the table so that
       busy entries equal rate times life in every column, derive the entry
       count from it, and give the margin. Take 45 entries (136 um2) if the
       corrected figures need them, or say why 44 suffice.
       With the stages cut at each life's own marks, the load column gives
       995 claims per 1,000 cycles over 39.8 cycles, 39.6 busy entries plus
       0.7 of older lives against 40.0 measured, and the store column 498
       over 60.7 cycles, 30.2 plus 11.3 of lives claimed before the window
       against 41.5. 44 entries carry 994 loads per 1,000 cycles, a margin of
       4, and one more cycle in a load's life would need a 45th entry.
     - fixed, 4c44c57
     - ``make probe`` (plan, Sizes and margins). ``+test=workload`` measures
       the rate (``read_lines_per_kcycle``).
   * - 4
     - A D0 read and a fill in one bank in one cycle. The plan holds the fill
       and writes it a cycle later, but the pipeline model writes every fill
       in its arrival cycle. It therefore checks the port rule that the hold
       replaced, and the only check that no read, D2 write or writeback read
       meets a held slot is an assertion in bench runs. Model checking in the
       plan still says that each fix of the design reviews can be turned off
       by a model constant, which is not true of the hold.
     - minor
     - Add the hold to the pipeline model: one held fill with its slot, the D0
       read before an arriving fill, the held fill before every access of its
       bank, and any access to a held slot as an error. Add a variant in which
       the held fill yields to the D0 read, which must fail by losing a fill.
       The model now has the hold, and its tracker takes the fill report a
       cycle later as the RTL does. The proposed variant fails nothing at the
       model's size, since it needs a second D0 read of the bank in the next
       cycle, so the variant kept turns the hold off.
     - fixed, 41fc9ed
     - Variant ``pipeline_fill_hold`` (run record *Fill hold in the pipeline
       model*). The line buffer's assertion that no access meets a held slot
       is checked in every bench run.

Since this review, the plan gives the T2 path at 44 entries (Sizes and
margins) and the area and utilization of the 44-entry RTL (Outline and RTL
freeze). The T2 path has not yet been shown to close at 44 entries. On the
routed extraction of the run of record's first attempt, a scratch setup
repair by threshold swap, sizing and pin swap alone read -38.6 ps at SS in a
session that counts the wires of resized cells as zero, and the second
attempt reached -46.1 ps routed (run record *Run of record, second
attempt*). The worst endpoints were then the tracker's ``slot_owned`` and ``tags`` registers,
fed from the registered hit vector (``lookup_hit``) through about 30 cells,
and clocked 74 to 80 ps before the launching flop (run record *Run of record,
first attempt*).

Review of the scrub's cancels
-----------------------------

A ``SCRUB`` of a line with waiting loads left those loads without a response
until ``mrst_n``. The change that makes the scrub cancel the waits on its
line's eight words first, each waiting load then performed again without
waiting and answered, was read by a reviewer who had no part in it, against
the requirements, the interface and the RTL. The reviewer traced every path
by which a waiter can be appended, eviction or poison between a cancel and
the scrub, ``POOL_SIZE`` zero, event-queue back-pressure, response credits
and record frees, and showed no lost or double response. The timing judgement
was that no new term enters the T2 select into the tracker; no synthesis was
run for it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 12 18

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - A load accepted just after a ``SCRUB`` acknowledge, on a line whose
       poisoned beat was still out, was answered with poison. The entry's
       scrubbing flag is set three cycles after the scrub's re-decision
       leaves the retry queue, and the item behind it drained first. Found
       while the change was written, in the RTL before it.
     - serious
     - The retry queue holds every drain for three cycles after a scrub
       re-decision leaves it.
     - fixed, 0c686e4
     - ``+test=recovery`` (failed at cycles 685 and 960 without the fix)
   * - 2
     - The later cancels of a scrub counted a claim although they never
       claim. With one tracker entry free and a bubble in T0, the scrub of a
       poisoned line that the tracker does not hold then found no claim in T2
       and was refused, and the sequence started again. It costs time only.
     - minor
     - The later cancels count no claim.
     - fixed, 877dbe0
     - a cycle trace in the review; no run reaches a refused scrub
   * - 3
     - Fresh mesh operations are kept off a cancelled word only because
       ``walker_busy`` also counts the wake queue while the cancels pause.
       Narrowing it would let a waiter be appended to a cancelled word.
     - minor
     - An assertion that no mesh operation issues between the first cancel
       and the scrub (``ems_scrub_assert``, bound into the tag pipe by
       ``make sim`` only, since a netlist does not keep its signals).
     - assertion added, 3f9a293
     - ``make sim``, ``+test=recovery``: 249 cancel sequences checked, with a
       mesh operation held back in 780 of their cycles; a damaged copy that
       takes every waiting mesh operation as issued stops the run at
       10,667 ns
   * - 4
     - The interface said the waiting loads are answered before the
       acknowledge and that the line is read before it. The answers usually
       follow the acknowledge, and only the read's issue comes before it.
     - minor
     - Interface wording.
     - fixed, 3ded543
     - ``+test=recovery`` (``scrub_waiters`` and ``scrub_under_events``)

Loads waiting on a word whose line comes back poisoned still get no answer,
since the chain head may sit in the bad codeword and no other copy is kept.
That case stays a listed miss (``+test=poisoned_waiters``).

Review of the event bounds, scrub order and fill wait
-----------------------------------------------------

The plan was reviewed again after the chain walker's events came to be
bounded by a hold flag and a busy flag, walker operations came to need room
in the retry queue, the scrub's release came to wait for its line's actions,
an operation on a line whose read is out came to park behind the fill, and the
waiter pool came to keep a bad mark for each pool line. The review worked
cases through the plan and the interface only: queue counts cycle by cycle
around the hold flag's one-cycle delay, bursts of parked operations released
one a cycle, forwards reissued during a hold, restarts of a scrub's cancels,
fills arriving one a cycle, pool marks against ``POOL_BASE`` offsets, poison
on a line with operations parked behind its fill, and response credits
against the walker's waits.

These figures recompute as the plan gives them: at least 10 free places when
the walker takes an operation, at least 23 when a request is accepted, 77
places for a scrub's cancels and 41 for the other operations while the walker
waits, 33 pool lines, and a record take that avoids a bad line from two cycles
after its read beat. The count of 11 operations that can still bring an event
takes the action in D0 as the head place of the dispatch queue. If D0 holds an
action apart from the queue's four, as the unit table reads, the count is 12
and the event queue reaches 15 of 16. No fault was shown in the scrub's wait
for the retry queue's output register, in the pool marks or in the poison
order behind a fill. The two cases that the plan leaves open were not worked
further.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 12 18

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - A forwarded operation that parks during one hold stays unmarked, so it
       is also released during a later hold, whose bound of 14 events does not
       count it. Forwards to 28 empty words, each on its own line that is
       neither tracked nor cached, come from load-when-full operations with
       the wait flag in two groups of 14. Each group meets a hold, set while
       re-decisions of other lines take T0 as their fills arrive. During the
       hold the walker reissues the group's forwards, and each forwarded load
       claims an entry, issues the read and parks unmarked. With the reads
       returned 40 cycles after their commands, both holds end before the
       first of them returns. The 28 fills then arrive one a
       cycle while eight waiting loads on empty resident words are in flight.
       Their appends raise the hold again, and the 28 re-decisions are
       released in 28 cycles in a row, each taking T0 ahead of the walker and
       pushing an append about six cycles later. With one push a cycle and no
       T0 slot for the walker, the event queue goes from 2 to 16 in 14 cycles
       and overflows in the 15th. The lost append leaves its load without a
       response.
     - serious
     - none needed in the RTL: the retry queue clears every exemption in the
       first cycle that the hold flag is low, so a forward parked in one hold
       is held in every later one. The plan now says so
     - not a fault of the RTL, 5e6bd04
     - ``+test=walker_forward_hold`` passes (event queue at most 10 of 16);
       with the exemption kept past its hold it stops on the walker's
       ``event_bounded`` assertion
   * - 2
     - A walk's woken load waits for a response credit, and the operations
       that hold the credits wait for the hold flag, which waits for the walk.
       A store-when-empty fills a word with 30 waiters, and its walk starts.
       Over the next 40 cycles the mesh sends 40 loads to line L, which is
       neither tracked nor cached. The first claims an entry and issues the
       read, which the scheduler returns 60 cycles after the command, and all
       40 park as marked re-decisions. Three store-when-empty operations on
       words with waiters, sent among the last loads, queue three wakes behind
       the walk, so the hold flag rises, and three more requests are accepted
       and wait in the ingress. Those 43 operations hold 43 of the 48
       credits. The walk's next woken load needs six and finds five. When L's
       fill comes, its 40 re-decisions stay held, the wake queue keeps its
       three wakes, and nothing moves until ``mrst_n``. The plan's argument
       that the walker does not deadlock (Chain walker) reissues the woken
       load without its credit.
     - serious
     - Only store-when-empty operations and cancels, which can bring a wake,
       wait for the hold flag; other marked items wait for the busy flag,
       which counts the event queue alone. A woken load may take the last
       credit, since mesh operations hold at most 47
     - fixed, 4657677
     - ``+test=woken_credit_wait`` (42 parked loads; 40 leave the six credits
       and pass on the earlier RTL too)
   * - 3
     - Nothing holds a scrubbed line's next item until the scrub's zero fill
       is written, and the zero fill waits for a cycle without a read beat.
       Line L is resident, and loads on distinct lines bring a read beat in
       nearly every cycle. ``SCRUB`` of L is acknowledged, and a store to word
       1 of L, accepted after the acknowledge, is decided on the zero tags and
       parks behind the scrub action. The scrub action is released in cycle
       *c*. The store is released in *c* + 2, reads the old codeword in D0,
       writes it with its word into the write buffer and is answered ok. The
       zero fill, written at the next cycle without a beat, drops that
       codeword, so the store is lost, and a load of word 2 in the same window
       returns the old value instead of zero. The plan also does not count the
       pending zero fill as in flight, so the entry can go idle and be evicted
       and its beat read before the zero line is written. For a scrub that
       claims its entry without a read, the plan does not say whether the entry
       is resident before the zero fill. If it is not, the release rule never
       lets the scrub action go.
     - serious
     - none needed in the RTL: a scrub's start clears the entry's resident
       bit and only the zero fill's report sets it again, so no later data
       action of the line is released or dispatched and the entry cannot go
       idle before the zero line is written. A scrub that claims without a
       read is resident from its claim. The plan now says so, and the
       tracker asserts both
     - not a fault of the RTL, 15c0952 (assertions)
     - ``+test=scrub_beats`` passes
   * - 4
     - A refusal on a line whose entry is evicting parks and is answered after
       the write and the line's new read, and the exceptions that the
       interface now lists for the 8-cycle refusal bound do not name it. A
       dirty idle line X that the tag cache holds is chosen for eviction, and
       its write command waits at the command port. A store-when-empty on a
       full word of X, accepted in the next cycle, hits the evicting entry and
       parks. The entry is reused in place once the write command is accepted,
       with a new read, and the retry leaves more than 30 cycles after
       acceptance at the bench's scheduler latency.
     - minor
     - T2 parks on an evicting entry only an operation that needs a data
       action; refusals and tag reads are answered from the entry's tags,
       which cannot change before the write command is accepted
     - fixed, 685db51
     - ``+test=evict_refusal``
   * - 5
     - A waiting load that claims the entry of a cached line is decided as an
       append in its first T2 pass and takes a pool record there, while its
       data action parks for the fill. If the fill brings an uncorrectable
       error, the action is drained and the load is answered with poison, but
       the plan frees no record on a drain, so the record stays taken until
       ``mrst_n`` and ``POOL_FREE`` is one short for each such load. The
       interface counts as taken only the records of loads that wait.
     - minor
     - The drain of an append's data action with poison frees its record,
       which no chain names yet
     - fixed, f1a5c3e
     - ``+test=append_poison``

Review of the walker's tokens
-----------------------------

The plan was reviewed again after the chain walker's queues came to be
bounded by tokens taken where an operation issues, in place of the hold and
busy flags that held back items already parked in the retry queue. The review
worked cases through the plan and the interface only: every point where an
event is made or a token given back, the queue counts against the registered
flags, circles of waits among T0 slots, tracker entries, retry-queue places,
credits, tokens, the wake queue and the unwritten records, forwarding chains
to the hop limit, poison drains, evictions and ``SCRUB`` restarts, at 16 and
44 tracker entries. These held as the plan gives them: both queue bounds, a
token behind every event, the record writes ahead of a walk's reads, per-line
order without wakes in the event queue, credits, the walker's claim and T0
slot, and the promised streams, which hold a token only from T0 to T2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 12 18

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - The plan listed where a token comes back by kind of event, not by token
       held. A cancel dropped in T2 because its line has left the tracker and
       the tag cache while the cancel waited for room (the line was clean,
       idle and evicted) is neither decided on known tags, drained nor an
       event, so its wake token would never come back, and 40 such leaks stop
       every mesh store-when-empty. A load decided on known tags whose data
       action is then drained for poison would give its token back twice.
     - serious
     - T2 gives back every token that an operation holds and that covers no
       event it brings, whatever it does with the operation, a dropped cancel
       included; the drain gives back only what a drained item still holds
       (a re-decision both of its own, a data action those of its event). The
       RTL already did this; the plan now says it
     - not a fault of the RTL
     - the walker's assertions that no count goes below zero and that each
       queue holds no more items than tokens, in every ``make sim`` run, and
       the end-of-run check of ``tb/ems_walker_assert.sv``; no directed run
       drops a cancel
   * - 2
     - Read as registered from the count before the cycle's takes, the mesh
       flags let 45 event and 41 wake tokens out, one more than the plan and
       the interface said. The interface's sentence on how long a token is
       held left out forwards, waiting loads and operations parked behind a
       read out on a cached line, and eight ``SCRUB`` operations can hold more
       than 64 wake tokens after a restart.
     - minor
     - The flags are registered from the count after the cycle's takes and
       returns, so the mesh holds at most 44 and 40; the plan now says so,
       and where the walker takes. The interface's sentences are corrected
     - not a fault of the RTL
     - ``events_covered`` and ``event_tokens_bounded`` assertions in every
       ``make sim`` run
   * - 3
     - A wake keeps its token until its walk starts, so with 40 wakes queued
       a mesh store-when-empty waits at T0 for walks, not for reads, and
       every later request waits with it. The plan said that store-when-empty
       waits until the reads of scrubbed lines return.
     - minor
     - none in the RTL; the earlier hold flag held every mesh operation once
       three events were queued. The plan and the interface state the wait
     - stated
     - none
   * - 4
     - The 8-cycle refusal bound did not list a wait for tokens. With
       ``TRACKER_ENTRIES`` plain loads parked on lines whose reads take 200
       cycles, a refused load-when-full on a resident cached word waits at T0
       for a token and is answered 176 cycles after acceptance, at 44 and at
       16 entries.
     - serious
     - A mesh operation that finds the tokens out issues without them, and
       goes to a replay queue ahead of T0 only if its outcome would keep
       one (Review of the replay queue)
     - fixed for this case, a956f8c
     - ``+test=refusal_parked_reads`` (6 cycles at 44 and 16 entries)

Review of the replay queue
--------------------------

The plan was reviewed again once mesh operations could issue without the
walker's tokens and wait for them in a replay queue ahead of T0. The review
worked cases through the plan, the interface and the tag pipe's RTL: per-line
order with a replayed operation and first issues in T1 to T3 at once, circles
of waits among T0, claims, retry-queue room, credits, tokens and the walker,
overflow of every queue, tokens given back twice or never, and ``SCRUB``
sequences, the sweep, evictions and poison drains. These held: per-line
order, the replay queue's bound, the token counts, the retry queue's room
argument (a replayed operation checks the room again), credits, and the
absence of a circle, since the replay queue holds no entry, place or token.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 12 18

   * - #
     - failing case
     - severity
     - fix
     - status
     - shown by
   * - 1
     - The refusal bound is still missed when six operations wait in the
       replay queue, since new mesh operations then wait at T0, and when an
       earlier operation on the refused request's line waits there. With 40
       wakes queued behind a long walk and six store-when-empty operations
       in the replay queue, a refusal on another cached line waits for the
       walk; with ``TRACKER_ENTRIES`` loads parked on reads and six more
       loads of uncached lines, it waits for the reads.
     - serious
     - none in this RTL. A queue with a place for every accepted operation
       (a list in the retry queue's storage, released in order and apart
       from the line lists) would remove the first case, and needs a
       protocol model of its own. The second follows from per-line order.
       Both are listed with their figures
     - missed, listed
     - ``+test=refusal_replay_full`` at 16 entries (176 cycles,
       ``make sim-pending``)
   * - 2
     - With one replayed operation in the pipe at a time and first issues
       locked by every held place, a continuous stream on one word stays in
       the replay queue after a single token shortage, at one operation per
       three cycles, even once the tokens are back.
     - serious
     - Replayed operations issue in order, one a cycle, and a first issue
       follows only the operations still waiting in the queue (or in T3 on
       the way there); one that issues after a replayed operation follows it
       through the pipe
     - fixed, a956f8c
     - none; no run holds a stream on one word through a token shortage
   * - 3
     - Neither Murphi model has tokens or the replay queue, and no bench run
       checks per-line order with operations issued without tokens on one
       word.
     - serious
     - none yet. The models' omission is listed among the known weaknesses
     - open
     - none
   * - 4
     - The documents left pool full out of the outcomes decided without
       tokens, and did not say that the queue's operations also wait for a
       claimable entry and for no ``SCRUB`` cancels.
     - minor
     - The plan and the interface now say both
     - fixed
     - none

