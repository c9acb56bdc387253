First full pass to GDS
======================

Main flow on the frozen RTL (9b686db) with the scan, back-end and check
scripts of commits up to f9a5d27: synthesis, floorplan, grid, scan flops,
global placement (4 threads), stitching, repair, clock trees (4 threads),
routing (8 threads), fill, views and GDS, then ``signoff run
signoff/ems.toml`` in full, both modes, every corner.

Clock trees
-----------

The tree stage took 46 minutes and 3.5 GB. The SRAM clock pins hang on the
nearest clock-gate net through a buffer each, as in the back-end trial.

.. list-table::
   :header-rows: 1

   * - point
     - WNS at SS (ps)
     - TNS (ns)
     - hold (ps)
     - area (um2)
   * - after repair, ideal clocks
     - -11.7
     - -0.16
     - -6.4
     - 26,990 (57%)
   * - after the tree, before repair
     - -162.7
     - -75.0
     - -123.0
     -
   * - after repair at the tree
     - 0.0
     - 0.0
     - -97.8
     - 29,231 (61%)

``make targets`` on the tree database (slow corner, placement parasitics):
mclk skew 245.5 ps and mean latency 479.1 ps over 23,368 registers (429.7 to
559.3 ps), rclk skew 84.9 ps and latency 146.1 ps; SLVT share 3.3%. The hold
repair at the tree left about 300 endpoints between -98 and -23 ps at FF:
scan links between neighbours on different clock-gate branches (the worst,
``u_chain_walker/u_wake_queue/storage[5][21]_reg`` to
``u_fill_path/stage1_line[8]_reg/SI``, has 136 ps of skew against it) and
the read-beat capture flops fed straight from ``srb_data``.

Routing
-------

Global routing had no overflow. With global-route parasitics the slack was
-64.2 ps at SS (TNS -19.2 ns) and hold -74.1 ps. Two runs with timing repair
at global route were stopped:

- Setup repair took 15 minutes to reach -55.7 ps (TNS -6.1 ns), and the hold
  repair then faced 4,391 endpoints (TNS -25.1 ns). It reached -1.07 ns of TNS
  after 1,850 iterations and then added one buffer an iteration with no gain
  for 40 minutes::

     1850 |       0 |    4290 |            0 |    +1.1% | -51.026 | -1072.368 | u_fill_path/stage1_line[8]_reg/SI
     2290 |       0 |    4732 |            0 |    +1.2% | -51.026 | -1072.034 | u_fill_path/stage1_line[8]_reg/SI

- The same repairs with ``-max_iterations 150`` and ``250`` did not stop at
  those limits (the hold repair was at iteration 440 when it was stopped).

The pass to GDS therefore routes the tree stage's result with only electrical
repair at global route; timing repair moves to an ECO on the routed database.

Detailed routing took 46 minutes at a peak of 24.5 GB and ended with 0
violations (40,837 after the first pass, then 7,298, 5,320, 27, 6 and 0),
1.29 m of wire and 1.47 million vias, and ``check_antennas`` found none. The
finish stage placed 604,219 fillers. With the flow's own OpenRCX extraction
the block is at -46.9 ps setup at SS (TNS -4.2 ns) and -72.1 ps hold at FF.
``make gds-check`` finds nothing on M8, M9, V7, V8 or V9 in the GDS.

Sign-off
--------

``signoff run signoff/ems.toml`` was run on the final database and GDS as six
parts in parallel (``--only`` with an output folder each: timing, logic,
function, layout, project, decks), to fit the run into the session; the full
list of checks was covered, but not as one run. Two checks failed on the
configuration and were mended before the verdict below, then rerun on their
own: crossings, whose entries named the RTL registers without the netlist's
``_reg`` suffix, and structure, which needed ``mrsp_data[95]`` and
``scmd_id[5]`` (constant by the interface's widths) under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - the tool's line
   * - slack
     - open
     - ``setup/func/SS: -0.035156 ns, u_retry_queue/out_valid_reg/QN to alloc_line[4]_reg/D; 136 of 50130 endpoints miss``;
       ``hold/func/FF: -0.070471 ns, u_chain_walker/u_wake_queue/storage[5][21]_reg/QN to u_fill_path/stage1_line[8]_reg/SI; 1670 of 50051 endpoints miss``
       (shift mode the same for hold; setup met at TT, FF and in shift)
   * - electrical
     - fail
     - ``slew/func/SS: 6 pins over; worst place22038/A 0.3245 ns (at most 0.32)``
   * - ir
     - fail
     - ``drop/VDD: 2.9857 % (at most 2.5), 20.9 mV at u_tag_cache/u_way_0/u_wordtag/u_macro``
   * - power
     - pass
     - 88.6 mW on the workload run, 63.2 mW of it in the macros (an estimate from Liberty)
   * - rtl
     - fail
     - ``registers: 10195 of 21608 registers' next states differ from the RTL``, with 2,942 RTL and 2,232 netlist registers without a partner; gatesim and equiv pass, so the pairing of renamed registers is the suspect (not confirmed)
   * - gatesim
     - pass
     - 24 of 24 (synthesized and final netlists, three random starts and all ones)
   * - equiv, structure, crossings
     - pass
     - equiv compared with ``scan_en`` and ``scan_mode`` at 0
   * - drc, routing, lvs, placement, grid, macros, parasitics, corners
     - pass
     - 0 router violations; 127,849 cells at 61.4%
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - lock, design, bench, coverage, size
     - pass
     -

The clocks, sdc, constrained, exceptions, mutants, goals, faults and record
checks had not reported when this record was written. The diagnosis for the next pass:

- Hold. The tree's skew (245 ps at SS) puts scan neighbours on different
  clock-gate branches up to 136 ps apart, and the read-beat capture flops
  take ``srb_data`` with no delay. The next pass needs a tree that balances
  gated against free branches (or chains ordered by branch) and an ECO stage on
  the routed database for the rest, as the closing notes describe.
- Setup. The 136 failing endpoints are clock-gate enables and the retry queue's
  release, within 3% of the period.
- IR drop. The north-west corner with the tag-cache word-tag macros needs a
  denser macro grid or more M7 feeds there.

After this pass, liberty.tcl took over the one-corner library list that
finish.tcl repeated, and cts.tcl traces the clock-gate nets once per clock
instead of once per macro (commit a465ace). Neither changes what is loaded or
chosen, but the stages were not rerun, so this pass's databases come from the
scripts before that commit. At the stop, signoff's timing part (clocks, sdc,
constrained, exceptions) and project part (mutants on the final sources,
goals, faults, record) were still running and had printed no verdict for
those checks; they end with the session.
