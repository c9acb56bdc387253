Fourth placement: scan flops, split tie cells, shorter retry-queue loop
======================================================================

Run of commit 9b686db with the scan swap and stitch stages of the same working
tree, four threads, ideal clocks, SS corner (0.63 V, 100 C), 5% derates and
25 ps setup uncertainty.

Changes since the third placement:

- Every flop with a scan twin is placed as that twin (23,452 flops); the four
  asynchronous-reset flops of the reset synchronizers stay out. After global
  placement the flops are stitched by location into 15 mclk chains of 1,557 to
  1,559 flops and one rclk chain of 86.
- One TIELO cell had driven 147 pins (the constant reserved write-beat bits and
  the unstitched scan outputs), with a slew of 7.2 ns at its loads. Placement
  now gives each constant pin its own tie cell.
- The retry queue's list head moves one cycle after the pop. The old worst
  path ran from a list's head kind through the 192-way release pick, the head
  select and the 128-way next-pointer lookup back to the head kind (36 cells,
  -58.6 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold, ideal clocks (ps)
     - area (um2)
     - max slew misses
   * - third placement, after repair (ec9da72)
     - -58.6
     - -54.4
     - -11.3
     - 25,081 (53%)
     - 101 (worst 7.2 ns, tie net)
   * - fourth placement, global placement
     - -321.5
     - -1,026.9
     - not run
     - 26,906 (56%)
     - not run
   * - fourth placement, after repair
     - -18.2
     - -2.59
     - -6.6
     - 26,943 (57%)
     - 7 (worst 334 ps against 320)

The worst path after repair runs from the retry queue's ``popped_entry`` to its
free map (the freed slot of the item just popped)::

   Startpoint: u_retry_queue/popped_entry[3]_reg
   Endpoint: u_retry_queue/free_map[42]_reg
   slack (VIOLATED)  -18.2

Scan cost about 1,860 um2 (the SDFH flops are wider) and is in the figures
above. The remaining slew misses are on one repair buffer tree and are left to
the repair after the clock tree. Hold was read with ideal clocks and means
little before the tree. The measured slack is within 1.5% of the period.
