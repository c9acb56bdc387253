Run of record, twelfth attempt
==============================

``make cts THREADS=12`` in the main checkout on 2026-12-29, with
``build/`` on an empty folder: the RTL of a956f8c and the flow of f319baf
(no flow file changed since). The RTL is 4c73d5c with two changes that the
layout and the refusal bound asked for before it is laid out once:

- The chain walker's event and wake queues keep their head item in a
  register, loaded from the second item on a pop (abced87). On the
  eleventh attempt's tree stage the worst paths ran from the wake queue's
  read pointer through its 72-entry head select into ``chain_word``
  (-1,435.5 ps on the trial's tree database, -294.8 ps when the first setup
  call was stopped), with ``walker_op``, ``chain_index`` and
  ``chain_cancel`` close behind.
- A mesh operation that finds the walker's tokens out issues without them
  and waits in a six-place replay queue ahead of T0 only when its outcome
  would keep one (a956f8c), so a refusal on a cached line is answered in 6
  cycles while ``TRACKER_ENTRIES`` loads parked on 200-cycle reads hold
  every mesh token (176 cycles on 4c73d5c).

A first start of the same command on the RTL of abced87 was stopped in
global placement and its cache dropped: a second make in the same checkout
had rebuilt the synthesis, floorplan, grid and scan stages underneath it
from a working tree that was being edited, so its netlist matched no
commit.

Setup is at SS in func on the flow's own estimate (placement parasitics,
signal wires at 1.27 times).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - eleventh attempt (4c73d5c)
     - twelfth attempt (a956f8c)
   * - synthesis
     - cells, area
     - 149,543, 30,986 um2
     - 152,585, 31,530 um2
   * - synthesis
     - ``DFFHQNx1`` flip-flops, clock gates
     - 34,467, 1,419
     - 35,614, 1,427
   * - floorplan
     - utilization of the core
     - 65.5%
     - 66.7%
   * - global placement
     - WNS, TNS
     - -424.6 ps, -1,372.6 ns
     - -425.5 ps, -2,026.4 ns
   * - global placement
     - design area, routability iterations
     - 35,040 um2 (74%), 10
     - 35,591 um2 (75%), 10
   * - global placement
     - placed cell area over free area, final weighted congestion
     - 90.4%, 1.303
     - 93.0%, 1.276

Global placement took 112 minutes at 12 threads, 1,262 iterations, 876 of
them in routability mode, which ended on its minimum observed congestion
without reaching its target:

::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1002] Placed Cell Area            33878.5475
    [INFO GPL-1003] Available Free Area         35058.6889
    [INFO GPL-1004] Minimum Feasible Density        0.9300 (cell_area / free_area)
    Design area 35591 um^2 75% utilization.
    wns max -425.5

The worst slack after placement is that of the eleventh attempt to within a
picosecond, and the negative total grew by half. The replay queue, the head
registers and the timing-driven buffers of placement put the cells at 93%
of the free area, three points above the eleventh attempt, so the padded
legalizations will fail again and fall back to none. The placement
(``doc/img/placed.png``, drawn from this stage's database by
``flow/scripts/dump_instances.tcl`` and ``flow/scripts/picture.py``) keeps
the eleventh attempt's layout of units: the chain walker, in crimson, in the
middle of the south half, and the fill path pressed into a strip along the
south edge.

The repair stage (scan stitching, then repair) started at 19:46 and was
stopped unfinished at 20:28, in the first row of its first setup call
(the eleventh attempt's stage took 2 hours 39 minutes):

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -438.518 |  -522568.2 |  -774167.8 |   4617 | u_tracker\/slot_owned\[4\]_reg/D

What was not run: the repair stage and everything after it, so no route,
ECO, GDS or sign-off of this RTL exists yet.
