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
