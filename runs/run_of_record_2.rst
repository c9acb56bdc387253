Run of record, second attempt
=============================

``make signoff THREADS=12 SIGNOFF_ARGS="--record -j 12"`` from a clean clone
of 33e1e60 on 2026-12-25 (RTL 3a32a05). The stages up to the tree were reused
from the cache of the scan hop trial, whose tree stage has the same inputs
(hop buffers over 20 um). The route stage ran with ``THREADS=8`` from a clean
clone of 7ea1a8b, which has the same route inputs. The ECO, finish and GDS
ran in the run. The sign-off run was stopped at its start, because the final
database had 754 signal nets without wires (see below), so this attempt has
no sign-off verdict and no record in runs/signoff.csv.

Route and ECO
-------------

Setup is at SS in func, from the flow's own sessions. "Read" is the figure
of the repairing session itself, "routed" that of the next round's
extraction.

.. list-table::
   :header-rows: 1

   * - step
     - what ran
     - setup (ps)
     - hold (ps)
     - time
   * - route stage
     - electrical repair at global route, detailed route (0 violations)
     - -79.5 on the global-route estimate, -111.8 extracted (TNS -71.3 ns)
     - -40.4
     - 65 min
   * - ECO timing round
     - 20 clock nets split, useful skew on 771 registers (259 BUFx4), 147
       slew buffers, sizing (757 cells, 201 up), 1,066 hold buffers, every
       signal net routed again (36 min, 30.6 GB peak)
     - +10.1 read, -104.6 routed (TNS -20.6 ns)
     - +0.4 read, -25.9 routed
     - 80 min
   * - ECO slew round
     - 3 clock nets split, 25 slew buffers, sizing (168 cells, 64 up, 60 pin
       swaps), 211 hold buffers, every signal net routed again (33 min)
     - +10.3 read, -65.1 routed (TNS -7.2 ns)
     - +7.6 read, +4.2 routed
     - 54 min
   * - ECO touch round
     - 341 threshold swaps
     - -46.1 read (TNS -0.8 ns)
     - +4.2
     - 9 min

After the touch round no slew violation was left, and the worst register or
macro clock pin read 72.0 ps at SS before the slew round. The cell area was
32,369 um2 (68% of the core).

Useful skew
-----------

The timing round moved the clock of 771 of the 2,109 failing setup endpoints'
registers onto a BUFx4 among them on their leaf net. 849 were left out because
the paths they start had less than 60 ps, 14 because hold at their D pin had
less than 35 ps. On the first attempt's database the same step took setup
from -195.9 to -172.5 ps before sizing (trial, 608 registers at that
database's slack). The binding paths after it are still the tracker's
``tags`` registers, fed from ``lookup_hit`` through about 30 cells, and
clock-gate enables (``_221030_/ENA``)::

   place20037/Y (BUFx16f_ASAP7_75t_SL)      51   59.3 fF   22.9 ps
   _184259_/Y (NAND2x2_ASAP7_75t_SL)                       105.1 ps
   ...
   u_tracker/tags[9][29]_reg/D   required 1640.8   arrival 1745.4   -104.6

Sizing in the ECO reads too well
--------------------------------

In both routed rounds sizing read about +10 ps and the route that followed
gave much less: -111.8 to -104.6 ps in the timing round, -104.6 to -65.1 ps
in the slew round. A resized or pin-swapped cell's nets lose their extracted
parasitics in the session (EST-0027), as new nets do, so their wires count as
zero. The path above ran through the same cells at the same delays before and
after the timing round. A threshold swap keeps its estimate: the touch round
read -46.1 ps, and the same swaps made on the routed database and extracted
again read -46.1 ps, hold +4.2 ps.

The first attempt's sizing trial (-38.6 ps, run record *Run of record, first
attempt*) was read in such a session and is not a routed figure.

The touch round's lost wires
----------------------------

The touch session starts the incremental global route before it swaps cells,
since a session that swaps masters without it stops in the router's callback.
That router then drops the detailed wires of every net on a swapped cell:
eco.odb had 754 signal nets without wires, one for each net on the 341
swapped cells, against none in eco_slew.odb. Its report round read +6.1 ps
and hold -2.7 ps on an extraction that lacks those wires, and finish and GDS
were built from it. The run was stopped when sign-off started.

A scratch extraction of the first attempt's final database after the same
kind of swap read -97.5 ps against -111.2 ps in the session, for the same
reason, so that figure, quoted in an earlier commit message, is void.

The fix (4d9143c): the touch round only writes the swaps, and
flow/scripts/apply_swaps.tcl makes them on the routed database in a session
without the router and stops if any signal net of two or more pins is left
without wires. On eco_slew.odb with this attempt's 341 swaps it reported 0
such nets; on the broken eco.odb it failed with 754.

Placement estimate against extraction
-------------------------------------

On this attempt's routed database before the ECO, the placement estimate
read 0.0 ps where extraction read -111.8 ps. Over the 1,593 nets of the 300
worst setup paths, extraction found 4,389 fF of wire against 3,450 fF
estimated (1.27 times; 1.05 below 2 fF, 1.33 above 10 fF). On the 494
endpoints of those paths the slack was 98 ps worse extracted (median; 76 ps
mean). With the signal wires' resistance and capacitance scaled by 1.27 the
placement estimate read -121.6 ps (TNS -87.8 ns), by 1.5 -243.1 ps. Scaling
the clock wires changed nothing at 1.27. The stages before the route now
estimate signal wires at 1.27 times (fb71c93), so that their repairs aim at
the routed slack.

What was not run
----------------

Sign-off, the own checks and the hand-off were not run on this attempt. Its
figures are the flow's, at SS with one extraction for both corners, and its
hold figure is the flow's FF session, not sign-off's.
