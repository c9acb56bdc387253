Run of record, eighth attempt
=============================

``make gds THREADS=11`` from a clean clone of f3f6533 on 2026-12-27, with
``build/`` on an empty folder: the RTL with the woken load's credit mend and
the 51-entry response queue (runs/rtl_mends.rst), and the flow of ecf0aa2, in
which destrand's nearest-neighbour and median tests share one script. The
platform, synthesis, floorplan and grid stages ran first on their own
(``make synth floorplan pdn THREADS=4``) while the seventh attempt's detailed
route still held the machine; that run was then stopped and ``make gds``
reused them by the hash of their inputs.

Setup is at SS in func on the flow's own estimate (placement parasitics,
signal wires at 1.27 times), as in the seventh attempt.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (ps)
     - notes
   * - synthesis
     - 9 min (4 threads)
     -
     - 134,047 cells (132,419 for 5843688), 28,190 um2
   * - floorplan, grid, scan
     - about 2 min
     -
     - 59.7% at floorplan
   * - global placement
     - 90 min (11 threads)
     - -729.0 (TNS -1,330 ns)
     - 31,707 um2 (67%); 1,949 routability iterations (2,489 in the seventh
       attempt, 979 in the sixth), final HPWL 1.163 m (1.272 m and
       1.135 m); destrand moved 493 and 6 cells
   * - repair after placement
     - 139 min
     - -495.9 after the median move and repair_design; -81.1, -55.3 and
       -50.5 after setup calls 1 to 3; -49.9 (TNS -40.9 ns) after
       legalization
     - 158, 2 and 0 cells moved to their median; 559 buffers in 272 nets
       for slew and fanout; the third call gained 4.8 ps, so no fourth;
       hold -3.1 ps with ideal clocks; 31,874 um2 (67%)

Placement came out closer to the sixth attempt's than the seventh's did:
1,949 routability iterations and 1.163 m of wire, with -729 ps after global
placement against -2,028 ps, and at the start of setup repair 13,035
violating endpoints (TNS -1.34 us) against 26,849 (-3.23 us). No placement
setting changed between the two runs; the netlist differs by the credit mend
and the three response-queue entries (1.2% more cells). The worst path after
the second setup call ends in the tag cache's word tags.

The setup calls are much slower than in the seventh attempt (about 50, 48
and 30 minutes, where that run's three calls took 47 minutes in all), which
was not traced, and they end worse: -49.9 ps against -12.7 ps. The worst path
after legalization runs from the input ``scan_en`` through its buffer tree of
eight stages into the scan enable pin of a chain walker register; the flow
leaves ``scan_en`` free so that shift paths get hold repair, while sign-off
holds it by case analysis in func:

::

   Startpoint: scan_en (input port clocked by mclk)
   Endpoint: u_chain_walker/record_in[18]_reg
     13   16.0   40.5   85.4 1215.6 v place42290/Y (BUFx4f_ASAP7_75t_SL)
                40.7    1.7 1217.3 v u_chain_walker/record_in[18]_reg/SE (SDFHx2_ASAP7_75t_L)
                             -49.9   slack (VIOLATED)
   tns max -40940.5

A reading of the repair stage's database afterwards (placement parasitics,
as in the stage) shows where the calls went. With ``scan_en`` held low, as
sign-off holds it in func, the stage ends at -47.5 ps and TNS -10.9 ns, on
the line buffer's write data, the retry queue's free map and the tracker's
slot flags; with ``scan_en`` free at 625 ps, as the stage timed it, TNS is
-40.9 ns. So about 30 ns of the negative slack and some 8,000 of the 13,035
violating endpoints at the start of setup repair were scan enable pins, on
which every call worked and which sign-off never times at 1.25 ns. The
ninth attempt (runs/run_of_record_9.rst) repeats the stage from this run's
stitched database with ``scan_en`` given no input delay, as the later
stages give it.

The clock-tree stage ran twice. The first run started at 14:52 and was
stopped with the session in its third setup call: -348.8 ps as built,
-246.1 ps after electrical repair, then -126.1 ps after setup call 1 and
-109.3 ps after call 2 (the seventh attempt: -262.6 as built, -51.7 and
-25.4 after calls 1 and 2). The second, ``make gds THREADS=8`` from the
repair stage's database in a clean clone of 8537999 (the same flow files),
repeated those figures to the digit and went on:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - notes
   * - setup calls 3 and 4 (no reconvergence pessimism removal)
     - -94.5, -93.0
     - the fourth gained 1.5 ps, so no fifth
   * - electrical repair, pessimism removal on
     - -56.3 (TNS -6.1 ns)
     -
   * - hold repair, one pass
     - -95.2 (TNS -11.4 ns); hold -0.4 ps
     - 3,365 endpoints, 3,273 hold buffers; 33,365 um2 (70%); 104 minutes
       for the stage

The worst path after hold repair runs from ``fill_done_valid_reg`` through
the uncorrected-error counter's increment, 20 OR gates in a row, into
``u_registers/ecc_uncorrected_count[18]_reg``. Clock skew at SS is 242.1 ps
for setup and 209.3 ps for hold on ``mclk``.

The route stage's global route ran its 50 extra iterations and ended with
284 overflow (M4 140, M6 95, M2 42, M3 2, M5 5), at the corner of the mesh
ports (``mreq_data``, ``mrsp_data`` and the response queue's lanes) and on
the line buffer's read data, and stopped with GRT-0116 after 101 minutes.
The same database routed globally with no overflow once M4's adjustment was
0.15 and M6's 0.05 (from 0.25 and 0.15): 22 extra iterations, 13 minutes,
2.22 m of wire against 2.39 m (a trial outside the flow, with
``-allow_congestion`` so that any overflow would have been reported rather
than stopped on). flow/route.tcl holds those adjustments from 93d359e. This
attempt was not routed further. The ninth attempt's setup calls, in the
repair and the tree stages, were ahead of this one's at every step, and the
machine went to it; after its hold repair it ended the tree stage behind this
one (runs/run_of_record_9.rst), and this attempt's tree database stays in its
cache as the other candidate for routing.
