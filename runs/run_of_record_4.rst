Run of record, fourth attempt
=============================

From a clean clone of 48d2bca on 2026-12-25, with ``build/`` on a copy of the
cache of the fourth attempt's front end (runs/run_of_record_3.rst, *The fourth
attempt's front end*): RTL de58c86, placement with the stranded-cell step
(e95c89a), the tree stage of 78bee45. Synthesis to the tree stage were
reused by the hash of their inputs; the route stage and the ECO ran here,
with ``THREADS=12``.

The run was started as ``make signoff THREADS=12 SIGNOFF_ARGS="--record -j
12"``. It was stopped twice at the start of the ECO and started again from
the commit that followed (8744256, then 40f288a), each time at the ECO's
timing round, the route stage reused. Sign-off could then no longer end
within the session, so the second restart was ``make gds THREADS=12``: this
attempt has no sign-off verdict yet.

Setup is at SS in func, hold at FF, on the flow's own figures.

Route stage
-----------

The route stage of d6b08a6 (no repair at global route) ran in 49.5 minutes
(29.6 GB peak): global route in 12 min 45 s with 17 extra iterations to
clear overflow (0 overflow, 50.1% of the derated tracks; M2 68.6%, M3 66.6%,
M4 63.8%, M5 42.7%, M6 48.3%, M7 17.5%), then the detailed route, 0
violations after its eighth iteration (33 minutes), 1.77 m of wire.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - slew violations
   * - tree stage, placement estimate, signal wires at 1.27 times
     - -8.1
     - -0.07
     - +1.3
     -
   * - global route
     - -59.5
     - -4.6
     - -22.7
     -
   * - extraction of the routed database
     - -83.6
     - -12.8
     - -27.6
     - 382

Against the third attempt's route trial (-118.1 ps, TNS -16.2 ns) and the
second attempt's route stage (-111.8 ps, TNS -71.3 ns), this routed database
is the best so far on extraction. Of the 506 failing endpoints on the
extraction (scratch session, 2 threads), 354 are in the tracker, 68 at the
top level, 48 in the response queue, 23 in the line buffer, 8 in the data
pipe, 3 in the fill path and 2 in the tag cache. The 40 worst are all
``u_tracker/slot_owned[*]`` from ``lookup_hit[8]_reg`` (-83.6 to -66.3 ps),
the same family of paths that bound the first and second attempts.

ECO, timing round
-----------------

The first start (flow 8744256, which put a placement estimate under the
extraction in the repair rounds) read the routed database as above, split
21 clock nets, moved 392 registers onto 143 useful-skew buffers (7 left out
on port paths, 8 for the paths they start), and repaired 253 slews with 269
buffers. The setup call then read -61.6 ps and reached -19.6 ps after seven
iterations, with 4 cells resized and 2 pins swapped, and +10.6 ps after 27
resizes. With a placement estimate under the extraction, every net of a
resized cell is estimated again from placement, and on the long nets of the
failing paths that estimate is kinder than the extraction. Hold repair then
added 454 buffers, of which 19 found no site in legalization within the
default reach of about 27 um among the locked cells (DPL-0036), and the
round stopped.

The second start (flow 40f288a) widened that reach to 100 um across and
50 um up or down, as in the tree stage, and follows each setup call with
reading the extraction again, which puts it back on every net that it names.
A net whose loads went to a new buffer then gets its whole extracted wire
back, which errs on the slow side (the session's timer warns of the pins no
longer on such nets, STA-1651). The same first steps ran as in the first
start, to the same figures, and then:

.. list-table::
   :header-rows: 1

   * - step
     - setup in the repair (ps)
     - setup with the extraction read again (ps)
   * - before the setup calls (after clock split, useful skew, slew repair)
     - -61.6
     -
   * - call 1 (27 cells resized, 24 of them threshold swaps, 3 pin swaps)
     - +10.6
     - -49.2
   * - call 2
     - +11.2
     - -28.7
   * - call 3
     - +11.2
     - -28.5

Hold at FF then read -58.4 ps (1,349 endpoints); the hold repair added 500
buffers and stopped at +9.4 ps against its 12 ps margin (RSZ-0064), and no
delay cell was needed after it. Legalization placed every cell; 3,338 nets
had changed pins, and all 142,179 signal nets but the clocks were routed
again.

The route took 54 minutes (38.1 GB peak), 0 violations after its eighth
iteration; cell area 32,947 um2 (69%). Extracted again, the routed database
read -59.8 ps (TNS -6.1 ns), hold -17.6 ps, 12 slew violations and 65.8 ps
at the slowest register clock pin at SS (the ECO splits above 60 ps). The
-28.5 ps of the last call, with the extraction read again, lost another
31 ps through legalization, the 500 hold buffers and the new route.

Second round and the rest
-------------------------

Routed at about 22:25 UTC, the second round (its own repair and route,
about an hour) and then the threshold swap, finish, GDS and sign-off (about
95 minutes) could not all end within the session. The run was stopped in the
second round's extraction and started again as ``make gds THREADS=12
ECO_SLEW=skip`` (40f288a): the second round then writes its database
unchanged with the misses above, and the touch round follows.

The touch round then swapped 34 cells to a faster threshold flavour (no new
cell, no route; flow/scripts/apply_swaps.tcl made them on the routed
database with 0 signal nets left without wires). On a fresh extraction the
report round read:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - value
   * - setup at SS, func
     - +5.6 ps (TNS 0)
   * - hold at FF, func
     - -17.6 ps, ``u_tracker/alloc_pending[41]_reg`` to the SI pin of
       ``u_tracker/cached[39]_reg``, whose clock comes alone through clock
       gate ``_220538_`` 47 ps after the launching register's leaf
   * - pins over the 320 ps slew limit at SS
     - 12, worst 363.3 ps at ``_193729_/A``
   * - slowest register or macro clock pin at SS
     - 65.8 ps on ``clknet_split48365``
   * - cell area
     - 32,947 um2 (69%)

The 34 swaps took setup from -59.8 to +5.6 ps: the failing paths share
their first gates (the tracker's ``slot_owned`` paths from ``lookup_hit``),
so a few faster cells there move hundreds of endpoints. The timing round's
sizing had stopped on its estimate before finding them. Finish placed
475,213 fillers, found both supply nets connected and no antenna violation
(171 s); the GDS took 19 s.

Sign-off
--------

``make signoff THREADS=12 ECO_SLEW=skip SIGNOFF_ARGS="--record -j 12"`` in
the same clone, every stage reused, took 1 hour 43 minutes for sign-off
itself (the routing check ended at 6,204 s)::

   SIGNOFF FAIL ems (not signed off): 24 passed; failed: rtl, electrical;
   open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func
     - +25.1 ps
     - +216.6 ps
     - +302.3 ps
   * - setup, shift
     - +620.0 ps
     - +736.8 ps
     - +801.7 ps
   * - hold, func and shift (``u_tracker/cached[39]_reg/SI``)
     - -0.02 ps, 1 endpoint
     - -11.0 ps, 1 endpoint
     - -16.9 ps, 15 endpoints
   * - pins over the 320 ps slew limit
     - 8 (350.7 ps at ``_193729_/A``)
     -
     - 4 (324.3 ps)
   * - port register arrival from the mean, mclk (limit 62.5 ps)
     - 84.9 ps, 281 of 1,682 over (``u_fill_path/beat_data[105]_reg``)
     - 62.9 ps, 7 over
     -

- Setup is met at every corner in both modes for the first time. Sign-off
  read +25.1 ps at SS where the flow's extraction read +5.6 ps.
- The RTL proof found the final netlist equal to the RTL (3 of 85,468
  compare points rest on 20,000 random cycles), so the fix of the tracker's
  unpartnered bank bit (3801967) works; the check failed only because the
  pending row ``ems:rtl`` had nothing left to cover, and the row is removed.
- The clock slew limit, which the first attempt missed, is met; the clocks
  check failed on port skew instead.
- Bench 16 of 16, coverage 99.3% / 99.1%, mutants 100% / 100%, gatesim 24 of
  24, equivalence, structure, crossings, placement, macros, grid, routing,
  DRC, LVS (SRAMs as black boxes), IR drop (1.14%, 7.97 mV), power
  (93.9 mW), corners, parasitics, SDC, constrained, exceptions and the goals
  passed.

Its ``--record`` figures are in runs/signoff.csv, written by sign-off in the
clone and copied here unchanged.

The eco_fix stage, a first run
------------------------------

After this sign-off, the new stage after the ECO (flow/eco_fix.tcl,
684679e) ran on a copy of this attempt's cache (``make gds THREADS=12
ECO_SLEW=skip`` in a clean clone of 684679e, every earlier stage reused). It
read the routed database as the report round had, found 5 register clock
nets over 60 ps at SS and upsized their drivers, and repaired 29 slews
(14 buffers in 27 nets, 2 cells resized) and 67 hold endpoints (61 buffers).
82 cells were new or resized, the 86 routed nets on them lost their wires,
and the route of those nets (two pins without access point, whose nets were
then cleared too) ended with 0 violations; the stage took 17 minutes
(30.8 GB peak). On its own extraction:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - before (eco.odb)
     - after (eco_fix.odb)
   * - setup at SS
     - +5.6 ps
     - +4.0 ps
   * - hold at FF
     - -17.6 ps
     - -4.9 ps (``u_line_buffer/entry_data[1115]_reg`` to
       ``u_writeback_path/held_data[1115]_reg``)
   * - pins over the 320 ps slew limit at SS
     - 12
     - 17, the same 12 among them (``_193729_/A`` 363.1 ps)
   * - slowest register clock pin at SS
     - 65.8 ps
     - 78.0 ps on ``clknet_split48383``, whose driver went from BUFx8 to
       BUFx12

So the stage helped hold but did not mend the slews it was written for, and
made one clock net slower: the repair found 29 slew violations on its
session's parasitics but left the 12 pins that the extraction shows, and a
larger driver on a routed clock net got a new route with more wire. In
eco_fix.odb the worst pin's net (``_012860_``, ``swb_data[410]_reg/QN`` to
``_193729_/A`` 36 um away and ``swb_data[94]_reg/SI``) has no new buffer. A
scratch session that read eco.odb the same way but did not start the
incremental global route before repair_design (3 threads) resized 4 cells
and buffered 26 nets, and read 94.9 ps at that pin afterwards, and 320.0 ps at
``wire6324/A`` and ``_186625_/A``, on its estimate. Why the stage's repair
differs has not been traced. This database was not signed off; it stays in
that cache for the next attempt.

Own checks and hand-off
-----------------------

make signoff's 12 own checks then passed on the final database and netlist:
check-floorplan, check-chains, scan-sim, fourstate, targets and gds-check,
each with its damaged copy failing as it must. ``make targets`` read 5.9%
SLVT (8,736 of 147,419 instances), 69.2% utilization and grid shares of
8.2%, 7.7% and 12.5% of the M5, M6 and M7 tracks. make signoff ended with
``Error 1``, since sign-off's status was 1.

``make handoff THREADS=3`` on the final database (run beside sign-off)
wrote all 16 views and the manifest (commit 40f288a), and the GDS check of
the hand-off passed. ``make handoff-readback`` passed all 22 checks at SS
and at FF: every input within 0.1 ps of the block's own slack at no derate,
every output within 2.5 ps, except the hold of ``scmd``'s outputs, where the
top reads 4.1 ps (SS) and 4.0 ps (FF) less than the block. ``make picture``
drew doc/img/routed.png from the GDS.

From commit ad42b6a (the eco_fix stage kept out of the chain to finish),
``make gds THREADS=12 ECO_SLEW=skip`` in the same clone found every stage's
inputs unchanged, so that commit and its successors rebuild this database.
