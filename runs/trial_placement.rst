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

Repair after the second placement
---------------------------------

``make repair`` (8 threads) on the second placement: ``repair_design``, then
``repair_timing -setup``, detailed placement and the power-grid checks, with
placement parasitics and ideal clocks at SS.

::

   [INFO RSZ-0094] Found 727 endpoints with setup violations.
   [INFO RSZ-0051] Resized 898 instances: 232 up, 0 up match, 0 down, 666 VT
   Design area 24585 um^2 52% utilization.
   tns max -18.2
   wns max -2.5
   worst slack min -11.0

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair
   * - WNS at SS (ps)
     - -544.9
     - -2.5
   * - TNS at SS (ps)
     - -143,671
     - -18.2
   * - hold, ideal clocks (ps)
     - not reported
     - -11.0 (hold is repaired after the clock tree)
   * - SLVT share of instances
     - 
     - 2.8% (2,823 of 99,860)
   * - grid share of tracks, M5 / M6 / M7
     - 
     - 5.4% / 7.7% / 6.3%
   * - floorplan and scan target check
     - 
     - 0 failures, 50.3% at floorplan

The setup miss of 2.5 ps is within the 5% (62 ps) that this stage aims at. The
repair left 36 slew violations against the 320 ps limit, all on the loads of
one high-fanout net (up to 864 ps on ``_1659xx_/A``) and on
``drain_entry[5]_reg/D`` in the retry queue; they are open for the next run.
The clock tree, hold repair and routing have not been run.

Correction: the second placement lacked the T1 compare
------------------------------------------------------

A lint of the top after the repair run showed three ports left unconnected
in the top: ``early_line`` from the tag pipe to the tracker, and
``early_hit`` and ``lookup_hit`` back. The tag pipe's T1 compare had been
added after the top was wired, and the bench build ran with lint warnings
off, so nothing stopped on it::

   %Warning-PINMISSING: rtl/ems.sv:244:53: Instance has missing pin: 'early_line'
   %Warning-PINMISSING: rtl/ems.sv:244:53: Instance has missing pin: 'early_hit'
   %Warning-PINMISSING: rtl/ems.sv:244:53: Instance has missing pin: 'lookup_hit'

Synthesis therefore saw a constant hit vector and removed the tracker
compare, so the second placement and its repair timed a design without the
same-line hazard check. Their figures (-518.9 ps placed, -2.5 ps repaired)
do not describe the real design, and the T2 paths that left the worst list
left it for that reason. The ports are now connected. The same fault made the
bench's integrated runs fail with a tracker assertion ("re-decision without
its tracker entry") and duplicate reads. A third placement of the corrected
netlist was started; its figures are not in this record.

Third placement, corrected netlist
----------------------------------

The top of commit ec9da72, with the T1 compare connected, synthesized and
placed on the same outline with 8 threads::

   Design area 25066 um^2 53% utilization.
   tns max -686403.2
   wns max -331.0

Against the first placement (-402.3 ps, -880 ns), the compare in T1 gained
71 ps of WNS and about a fifth of the TNS. The paths were not read before the
stop, and the repair stage that followed was still running when the session
ended, so it has no figures.
