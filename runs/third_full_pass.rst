Third full pass: one ``make signoff`` from a clean checkout
============================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder: synthesis, floorplan, grid, scan flops, global placement,
stitching, repair, clock trees, routing, the ECO stage, fill and views, GDS,
then ``signoff run signoff/ems.toml`` (every check, both modes, every corner)
and the project's own checks on the final database and netlist. The make was
pinned to cores 0 to 7 until a few minutes into the ECO stage and to cores 0 to
14 from then on.

The clone was made at d04c84e and followed the main branch to 9cc82ce before
sign-off started. The commits after d04c84e change ``flow/eco.tcl`` (pulled
before the clock trees had ended, the ECO stage had not started),
``flow/scripts/floorplan_check.tcl`` and ``flow/targets.mk`` (own checks only)
and ``signoff/pending`` (pulled before sign-off). No stage input of a stage
that had already run was changed, so every stage ran on the files of 9cc82ce.
The RTL is the frozen 9b686db.

Changes since the second full pass
----------------------------------

- Synthesis is the committed one again (the memory passes, no early
  ``memory_map``), as in the first full pass.
- ECO: clock nets whose register or macro clock pins see more than 60 ps at
  SS are split, with a BUFx8 at the middle of each of two groups of loads.
  Sign-off allows 60 ps at TT, and the worst net of the second pass had
  81.6 ps at SS for 72.1 ps at TT. On the second pass's routed database the
  split took 6 nets and left 55.9 ps at SS on placement estimates.
- ECO: setup is repaired to a 10 ps margin instead of 5. In the second pass
  the re-route took 20 ps from the worst endpoint on the flow's extraction.
- Own checks: the floorplan check follows scan_en through hold delay cells
  (HB*), and the four-state damage cuts the reset synchronizer by instance
  name. Both had failed on the final database and netlist only.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 2 min
     -
     -
     - 102,670 cells, 24,224 um2
   * - repair after placement
     - 10 min
     - -25.2 (TNS -4.6 ns)
     - -6.2 (ideal clocks)
     - 26,937 um2 (57%)
   * - clock trees
     - 49 min
     - 0.0
     - -37.9 (FF)
     - mclk setup skew 286.9 ps at SS as reported (25 ps of uncertainty in it), 16,890 hold endpoints, 1,205 hold cells
   * - global route
     - 
     - -31.3 after electrical repair
     - -33.9
     - no overflow
   * - detailed route
     - 47 min with global route
     - -66.5 on the extraction
     - -38.4
     - 0 violations, 1.30 m of wire, 24.4 GB peak
   * - ECO
     - 55 min
     - +1.1
     - +4.0
     - 2 clock nets split, 87 cells resized, 135 hold cells, the whole block
       routed again to 0 violations, 26.2 GB peak
   * - finish and GDS
     - 11 min
     -
     -
     -

The ECO's own view after its route also lists 62 pins over the 320 ps slew
limit at SS, worst 357.4 ps, on ``net21362`` (a BUFx10 driving 111 loads,
83 fF) and a few smaller nets such as ``_061939_`` (INVx1, 12 loads). On the
routed database before the ECO the same net, with the same driver, loads and
23 fF of wire, had 292 ps at its worst load: the re-route of the whole block
changed its wiring after the ECO's electrical repair had run. The worst
register or macro clock pin slew after the ECO route is 57.4 ps at SS
(``clknet_leaf_259_mclk``).

Sign-off
--------

``signoff run signoff/ems.toml --record`` ran from 19:08 to 22:05 (10,621 s).
Its long timing audits run one at a time on one thread, about 50 minutes
each at SS. Its verdict line::

  SIGNOFF OPEN ems (not signed off): 25 passed; open: rtl, electrical, goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

- pass: lock, design, size, structure, bench (16 of 16), coverage, equiv,
  placement, crossings, lvs, mutants, grid, gatesim (24 of 24 on both
  netlists), drc, parasitics, slack (42 of 42), corners, power (88.7 mW),
  ir (1.14% at worst, 7.97 mV on VSS; VDD 1.09%), macros, exceptions,
  constrained, clocks (worst clock slew 51.5 ps against 60 at TT), sdc and
  routing.
- Slack, worst per corner: setup 8.8 / 199.4 / 291.0 ps at SS / TT / FF in
  func and 740.5 / 829.8 / 876.1 ps in shift; hold 10.1 / 7.9 / 0.05 ps in
  both modes.
- electrical, open: slew over 320 ps on 37 pins at SS, 34 at TT and 42 at FF
  in each mode, worst ``_144299_/B`` at 335.5 / 334.3 / 349.6 ps.
- rtl, open: 10,189 of 21,610 registers and 1,394 of 2,116 macro inputs
  differ from the RTL in the proof, the first pass's figures within a few
  registers. The synthesis of this pass is the first pass's.
- goals, open: read and channel line rates 776 and 921 against 990.
- record: 19 figures written to ``runs/signoff.csv``.

The pending rows were set before sign-off from the ECO's own figures:
electrical was added, and slack, clocks, ir, gatesim and record were
removed. Every check behind a removed row passed, so the verdict is OPEN.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - second full pass
     - third full pass
   * - setup, worst at SS in func
     - -0.5 ps on 1 endpoint
     - met
   * - hold
     - met
     - met
   * - gatesim
     - 0 of 24 (early mapping)
     - 24 of 24
   * - slew over 320 ps
     - none
     - 34 to 42 pins
   * - clock slew at TT
     - 72.1 ps on 6 pins (limit 60)
     - 51.5 ps at worst, passes
   * - IR drop
     - not measured
     - 1.09% VDD, 1.14% VSS

Own checks
----------

The own checks ran on the final database and netlist in a second make in the
same clone (``make own-checks``, cores 12 to 14) while sign-off was running.
The make of record ran them again after sign-off. It had passed
check-floorplan, its twin, check-chains and scan-sim when it was stopped at
the end of the session, so its own exit status is not recorded.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-floorplan and its damaged twin
     - pass, and the twin fails as it must
   * - check-chains
     - pass
   * - scan-sim and its damaged twin
     - pass, and the twin fails as it must
   * - fourstate
     - passes on the synthesized netlist (417 cycles, run after sign-off with
       ``FOURSTATE_NETLIST=build/flow/ems/synth.v``); on the final netlist it fails: ``scan_out`` bit 0 is unknown from mclk cycle 4, because chain 0
       ends on ``scrub_line[18]_reg``, a data flop without reset
   * - fourstate-bad-fails
     - pass (the reset cut fails on ``mreq_ready``; the missing sweep fails
       on ``scan_out`` first, so on this netlist it does not show the sweep)
   * - targets, gds-check and their twins
     - pass: SLVT 3.8% of 127,648 instances, grid 8.2 / 7.7 / 12.5% of the
       M5 / M6 / M7 tracks, 62.4% utilization, pins on their edges and in
       order, mclk skew 261.9 ps and mean latency 477.1 ps, rclk 86.6 and
       147.2 ps (slow corner, placement parasitics); nothing above M7 in
       the GDS

Next run
--------

Two changes are committed after this pass and have not been run through the
flow:

- Synthesis maps register arrays before ``synth`` and keeps the FSM pass off
  (``-nofsm``). With the early mapping alone, the FSM pass took
  ``u_response_queue.write_phase``, whose next state read_slang turns into a
  16-entry ROM, for a state machine and recoded it one-hot while still reading
  the old code, so reset could not leave the all-zero start state. That was the
  cause of the second pass's gatesim and rtl misses. A Yosys proof of the
  recipe on the write_phase logic (``make synth-recipe-check``, in CI) passes
  with ``-nofsm`` and fails without it. A generic-gate simulation of the whole
  design with the project's bench passed 36 of 36 runs from zero, one and
  random start states in a scratch trial whose scripts are not committed, and the ASAP7 synthesis gives
  101,840 cells, with every ``entries[i][j]`` flop under its own name. The
  liberty-mapped netlist of this recipe has not been simulated.
- The ECO's electrical repair works 25% inside the slew limit, because the
  re-route took ``net21362`` from 292 to 357 ps with the same driver, loads and
  wire capacitance.

The four-state miss needs chains that end on a flop with a reset, or a
``scan_out`` that is held in functional mode; neither is written yet.
