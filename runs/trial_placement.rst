Trial placement of the full RTL
===============================

The first placement of the whole design ran ``make place`` (4 threads) on the
netlist of the trial synthesis with ``TRACKER_ENTRIES`` at 32, on a core of
323.73 x 147.15 um sized from that synthesis at 50% utilization
(15,039 um2 of cells and 9,410 um2 of macros). Timing is at SS with placement
parasitics, ideal clocks, 25 ps uncertainty and 5% derates.

::

   Design area 25268 um^2 53% utilization.
   tns max -880053.3
   wns max -402.3

All 400 worst endpoints are in the tag cache's word-tag write data and enables
(220) and the tracker's per-entry state (176). The worst path starts at the T2
line-address register, runs through the compare against every tracker entry,
the hit select, the next-state select and the tag merge, and ends at the
word-tag regfile's write data, 30 cells deep with two fanout trees of 20 to 30
loads. The tracker paths share its first 25 cells and go on into each entry's
tags and parked-count update.

Cause: T2 does the full-width compare against every entry and then the whole
update of the chosen entry in the same cycle, so the plan's 16 levels became
about 30 and the hit signal fans out to every entry twice.

Next: compare the line address with every entry in T1 and register the hit
vector, leaving T2 only a single compare against the line that T2 claimed in
the cycle before; register the word-tag write one cycle later with a bypass
into T1 for the same set. Figures after that change go into the run table.

Second placement, T2 compare in T1
----------------------------------

The tag pipe now compares the line address with every tracker entry in T1 and
registers the one-hot hit vector into T2. The netlist has 97,608 cells
(23,396 flops, 1,338 clock gates), utilization 50.2% at the floorplan. Same
outline, 8 threads, working tree just after commit 7666216.

::

   Design area 24416 um^2 51% utilization.
   tns max -207783.6
   wns max -518.9

.. list-table::
   :header-rows: 1

   * - endpoints
     - first placement (ps)
     - second placement (ps)
   * - word-tag write data and tracker entries (T2)
     - -402
     - better than -200
   * - writeback ``held_data`` (line buffer read into the beat)
     - not in the worst 400
     - -519
   * - retry queue head pointers
     - not in the worst 400
     - -308
   * - line-buffer macro addresses
     - not in the worst 400
     - -351

TNS fell from -880 ns to -208 ns. The T2 paths left the worst list. The
worst path now runs from the line buffer's writeback slot register through a
52-load buffer to one AO22 gate that drives a long unbuffered wire (904 ps in
that gate alone) into the writeback path's held data, so it is mostly wire
that repair will buffer. The retry-queue head update is a real logic path of
about 36 cells: the head-kind select of every entry, the release arbitration
and the pointer update in one cycle. It needs the release choice registered a
cycle ahead. Timing repair (``make repair``) was started on this placement;
its result is not recorded here.
