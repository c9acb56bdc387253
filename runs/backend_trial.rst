Back-end trial on the unscanned database
========================================

The clock tree, routing, fill and GDS stages were first run on the repaired
third placement (ec9da72, no scan chains, the shared tie cell still in), in a
folder of their own, to settle the stage scripts before the main flow reached
them. Four threads for the tree, eight for routing.

Decisions
---------

- SRAM clocks. Hooked straight onto the nearest register leaf (50 to 115 um
  away), the macros were clocked 60 to 400 ps after the registers, and hold
  missed by 389 ps. Each macro now hangs on the nearest net that feeds a clock
  gate, through a buffer of its own beside its clock pins. After routing the
  macros arrived at 366 to 553 ps at SS against a register mean of 452 ps.
- Setup repair after the tree runs with clock reconvergence pessimism removal
  switched off. With it on, each move took about 5 s and the repair did not end;
  off, it is about 40 times faster and up to 60 ps pessimistic.
- Layer adjustments M2 0.50, M3 0.35, M4 0.25, M5 0.15, M6 0.15, M7 0.10. With
  0.25 on every layer there was no overflow either, but M2 carried 52% of its
  tracks and M7 5%. The new setting cut M2's global demand by 30%.
- ``scan_en``. Free in the flow with the func SDC's half-period budget, it gave
  -185 to -254 ps into clock gates near the root of the tree, which repair
  could not mend and which neither sign-off mode times (func holds it, shift
  runs at 10 ns). The back-end stages now give it no input delay.

Figures
-------

.. list-table::
   :header-rows: 1

   * - point
     - WNS at SS (ps)
     - TNS (ns)
     - hold (ps)
   * - after the tree, before repair
     - -253.7 (``scan_en``)
     - -187.6
     - -77.8
   * - after repair at the tree (5,750 hold buffers)
     - -188.4 (``scan_en``; mclk paths -118.0)
     - -98.3
     - +5.7
   * - after repair at global route (645 hold buffers)
     - -185.7 (``scan_en``)
     - -38.7
     - -1.7
   * - final, extracted, SS
     - -114.4
     - -25.1
     - +8.6
   * - final, extracted, FF
     - met
     - 0
     - -7.0

Global routing had no overflow (M2 59%, M3 51%, M4 45%, M5 25%, M6 27%, M7
4.6%). Detailed routing ended with 0 violations (32,699 in the first pass),
1.24 m of wire and 1.31 million vias, in 26 minutes at 22.1 GB. signoff's drc,
lvs, routing, antenna, placement, macros and grid checks passed on that GDS.
The worst paths left were clock-gate enables, whose gates are clocked about
120 ps ahead of the registers behind them, and the slew misses of the shared
tie cell, which the main flow no longer has. The route log of this trial was
overwritten by a later restart; its figures come from the run's notes.
