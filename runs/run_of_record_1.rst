Run of record, first attempt
============================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from a clean clone of
cc34e69, with ``build/`` linked to the cache of the fifth full pass, on
2026-12-24 and 25. Every stage up to the routed database was reused by the hash
of its inputs (RTL 3a32a05, which cc34e69 leaves unchanged, flow c5da79c up to
the route stage). The ECO, finish, GDS, sign-off and the project's own checks
ran in this run. The block is not signed off.

ECO
---

The ECO of 10decc9 routes every signal net but the clocks again after its
repair. Its three rounds ran in 3 hours 1 minute:

.. list-table::
   :header-rows: 1

   * - round
     - what ran
     - setup at SS (ps)
     - hold at FF (ps)
     - router
   * - timing, before its repair
     - the routed database of the fifth pass, on its extraction
     - -246.6 (TNS -139.5 ns)
     - -32.3
     -
   * - timing, after its repair (flow estimate)
     - 20 clock nets split, 160 slew buffers, one setup call (1,262 cells
       resized, 33 clones, 82 pin swaps), 1,127 hold buffers, 2 mended
     - +2.9
     - -0.4
     -
   * - timing, routed
     - 138,112 signal nets routed again, 52 minutes, 29.7 GB peak
     - -195.9 (TNS -101.2 ns)
     - -29.7
     - 0 violations
   * - slew
     - 6 slew violations, 12 buffers in 13 nets, 139,434 nets routed again
     - -178.7 (TNS -83.2 ns)
     - -30.6
     - 0 violations
   * - report
     - the final extraction
     - -178.7
     - -30.6
     - 0 slew violations, 32,288 um2 (68%)

The whole-block route itself worked: no DRT-1231 and no stall, 0 violations
after the 8th iteration in both rounds. The repair did not survive it.

Cause of the lost setup repair
------------------------------

The ECO session reads the routed extraction and keeps it for every net whose
wires stay. A net that a repair creates has no parasitics in that session.
OpenROAD warns of this (``EST-0027 no estimated parasitics. Using wire load
models.``), and with no wire load model in the kit its wire counts as zero. A
clone, a slew buffer or a split clock net therefore looks faster than it will
be. The path that binds after the route runs through such a clone::

     7   41.0   45.9   30.7  595.1 ^ place31626/Y (BUFx10_ASAP7_75t_SL)
                172.3   56.2  651.2 ^ clone38396/A (BUFx4_ASAP7_75t_R)
     5    7.0   41.4   93.2  744.4 ^ clone38396/Y (BUFx4_ASAP7_75t_R)

Scratch sessions on the routed database of the timing round (4 threads)
showed the effect directly. A buffer inserted by hand in front of
``clone38396/A`` made the worst path 59 ps faster with no estimate for its
net (wire 0.00 fF), and 4 ps faster with the placement estimate
(``est::set_parasitics_src placement``). With the global-route estimate the
setup repair stopped on RSZ-0074 after 60 iterations.

Sizing creates no net, so every net keeps its extracted wire in the repair's
timing. Upsized cells still move in legalization, which the trial did not
run. A
setup repair limited to threshold swap, sizing and pin swap (``-sequence
"vt_swap,sizeup,swap"``, no buffering, cloning or buffer removal) took that
database from -195.9 to -38.6 ps (TNS -101.2 to -2.8 ns), with 589 cells
resized (138 up, 451 threshold swaps) and 63 pin swaps. Threshold swap alone,
on the final database, reached -111.2 ps after 36 swaps and gained nothing
more up to iteration 1,200 (318 swaps), where that session was ended. The ECO of the
next pass repairs setup by sizing alone (next-pass line, c06f45f); it has not
run in the flow.

What binds after sizing is the tracker's slot pool. The worst endpoints are
``u_tracker/slot_owned[*]`` and ``u_tracker/tags[*]``, fed from
``lookup_hit[39]_reg`` through about 30 cells, and their clocks arrive 74 to
80 ps before the launching flop's (422 against 496 ps at SS). On the final
database the paths out of the ``slot_owned`` registers have +476 ps, and hold
into them at FF is +57.9 ps, so a later clock on those registers would pay for
itself. That has not been tried.

Cause of the hold miss
----------------------

The three worst hold endpoints at FF are SI pins in the fill path
(``u_fill_path/stage1_entry[4]_reg/SI`` at -30.6 ps). Their capture clock runs
through ``clkbuf_split38234``, one of the clock buffers that the ECO's timing
round adds by ``split_clock_nets``. It was estimated with no wire and shows
68.4 ps once routed (39.4 fF on its input net)::

     2   39.4    9.0   18.7  269.5 ^ clkbuf_2_3__f__119601_/Y (BUFx12f_ASAP7_75t_L)
     7   18.4   22.4   68.4  337.9 ^ clkbuf_split38234/Y (BUFx8_ASAP7_75t_L)

Hold was repaired in the same session against the capture time without that
delay.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench (16 of 16), coverage, placement, equiv,
       crossings, lvs, grid, power, mutants, gatesim (24 of 24 on the final
       netlist), drc, macros, ir, parasitics, corners
     - pass
   * - structure
     - fail: the allow list named ``scmd_id[5]`` as a constant output, which it
       is not at 44 entries (entry removed in 4de3c60)
   * - electrical
     - fail only because nothing fails under its pending row: no slew, load or
       fanout miss remains
   * - slack
     - fail: setup func SS -160.9 ps (1,572 of 57,174 endpoints, 56.2 ns in
       all); hold -20.6 / -26.6 / -30.9 ps at SS / TT / FF in both modes on
       ``u_tracker/reserved[24]_reg/QN`` to ``u_fill_path/stage1_entry[4]_reg/SI``
       (7 endpoints at FF); setup at TT and FF met
   * - clocks
     - fail: 3 register clock pins at 67.0 ps against 60 ps at TT
       (``u_fill_path/stage2_uncorrectable[1]_reg/CLK``), behind the ECO's
       split clock buffers, which it sizes on no wire; the flow's report round
       read 82.3 ps at SS on ``clknet_split38223``
   * - rtl
     - open: 170 of 27,614 registers differ (10,189 of 21,610 in the third
       pass), and 262 macro inputs are undecided
   * - goals
     - pass (word, same-word, read-line and channel-line rates 995, 1000,
       994 and 1000 a thousand cycles, refusal latency 6 cycles)

The verdict line::

  SIGNOFF FAIL ems (not signed off): 23 passed; failed: structure, slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from sign-off's reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -160.9 / +206.3 / +313.7
     - -20.6 / -26.6 / -30.9
   * - shift
     - +443.8 / +613.1 / +708.8
     - -20.6 / -26.6 / -30.9

Sign-off's report of the RTL proof says that one RTL register has no partner,
``u_tracker.candidate[7]``, and that every difference comes through it. That
bit is bit 0 of bank 1's ready slot, which the tracker writes as the bank
number, a constant 1, so synthesis removes the flop. The 170 registers that
differ are the slot pool's (``slot_owned``, bit 0 of each entry's ``slot``,
``candidate``, ``park_action[0]``), all downstream of it. Keeping the bank bit
out of the register, or keeping its name, is the fix; neither is done.

Sign-off took about 1 hour 34 minutes with ``-j 12`` (the routing check
ended at 5,654 s), most of it in the two single-threaded timing audits at SS,
which ran side by side for about 55 minutes.
Its ``--record`` figures are in runs/signoff.csv, written by sign-off in the
clone and copied here unchanged.

Own checks
----------

make signoff's own checks read the final database and netlist without
starting a stage, and all 12 passed: check-floorplan, check-chains, scan-sim,
fourstate, targets and gds-check, each with its damaged copy failing as it
must. The four-state run of the final netlist passed, so the third pass's
``scan_out[0]`` miss is gone. ``make targets`` read 5.4% SLVT (7,682 of
143,111 instances), 67.8% utilization and grid shares of 8.2%, 7.7% and 12.5%
of the M5, M6 and M7 tracks. Sign-off's status file held 1, and make signoff
ended with ``make: *** [Makefile:188: signoff] Error 1``.

Hand-off
--------

``make handoff THREADS=4`` on the final database wrote all 16 views and the
manifest (commit cc34e69). ``make handoff-readback`` passed all 22 checks at
SS and at FF: every input within 0.1 ps of the block's own slack at no
derate, every output within 2.1 ps, except the hold of ``scmd``, where the
top reads 8.5 ps (SS) and 8.4 ps (FF) less than the block. The GDS check of
the hand-off passed (nothing on M8, M9, V7, V8 or V9).

Not run
-------

No ECO round followed the sign-off: the sizing-only setup repair, a later
clock on the slot pool's registers and the hold of the three fill-path scan
inputs wait for the next pass. The RTL fix for the unpartnered register is on
its own line (3801967) and has run through lint only. ``make ci`` was not run
by hand on the commit that closes this record; its sign-off part
(``make ci-signoff``) was.
