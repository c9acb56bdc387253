Scan chains reordered by clock leaf
===================================

The chains are stitched by placement before the clock tree, so after the
tree most chain neighbours hang on different leaves. On the 44-entry tree
as built (the kept tree of the clock tree run record, placement parasitics),
only 4,184 of the 26,808 shift hops joined two flops on one leaf. The hold
check at FF, with ``scan_en`` free as in the flow, left 15,014 SI endpoints
below the stage's 10 ps hold margin, and in the last full pass the stage's
hold repair inserted 14,474 hold buffers (+4.8% area), after which detailed
placement failed on 772 cells (``DPL-0036``).

Fix
---

The clock-tree stage now reorders every chain right after the tree is built
and the macros are hung, before any timing repair. A chain keeps its flops,
its ``scan_in`` net and its ``scan_out`` gate, so lengths, parities and
ports are unchanged. Its flops are grouped by the net on their CLK pin, the
groups are taken in a boustrophedon through their centres, and the flops of
a group by nearest neighbour from the previous flop. A synchronizer's first
stage and its second stage move as one unit. The new order goes to
``cts_chains.txt``, which ``make check-chains`` (from the cts stage on),
``make scan-sim`` (on any netlist but the stitched one) and the hand-off now
read. The chain check also holds every first stage to its own second stage
next in the chain.

The groups were first taken in the order of their mean position in the old
chain. That gave the same leaf sharing with 147.5 mm of scan wire, because
leaves that straddle two stripes of the old boustrophedon pulled the chain
back and forth. A 2-opt pass within each leaf shortened the kept order by
6.0 mm (5%) and was not kept. The rest of the growth comes from the leaves
themselves, which span 21 um (median half-perimeter) for about nine flops.

Results
-------

The database is a copy of that tree. The reorder ran in a session of its own
that read the copy and sourced the new script, then ``make check-chains``,
the hold histogram and ``make scan-sim`` ran on its output::

  restitch: 26808 shift hops, on one leaf 4184 before and 22374 after, scan wire 37723 um before and 114061 um after
  restitch: 9 buffers left without load removed
  SCAN PASS: 16 chains, longest 1784

.. list-table:: hold slack at FF before repair, endpoints below the 10 ps margin
   :header-rows: 1

   * - figure
     - stitched order
     - reordered by leaf
   * - SI endpoints below -20 ps
     - 464
     - 90
   * - SI endpoints from -20 to 0 ps
     - 4,785
     - 772
   * - SI endpoints from 0 to 10 ps
     - 9,765
     - 1,600
   * - other endpoints below -20 / -20 to 0 / 0 to 10 ps
     - 768 / 190 / 314
     - 766 / 182 / 307
   * - worst hold slack
     - -100.5 ps
     - -100.5 ps
   * - shift hops on one leaf
     - 4,184 of 26,808
     - 22,374 of 26,808
   * - scan wire (flop to flop, Manhattan)
     - 37.7 mm
     - 114.1 mm

Of the 2,462 SI endpoints still below the margin, 2,453 are hops between two
leaves (of 4,434 such hops), 8 are the first flops after ``scan_in`` and one
is a hop within a leaf. The worst hold endpoint is not a shift path and did
not move. The other endpoints gained a little, since the QN nets carry
different SI loads.

Setup cost
----------

The reorder made setup worse. The same timing session on both databases
(SS, placement parasitics, before repair) gave::

  stitched order:     wns max -290.2   tns max -399303.3   SETUP below -200 ps: 341 endpoints, 0 on SI
  reordered by leaf:  wns max -366.4   tns max -474645.3   SETUP below -200 ps: 704 endpoints, 0 on SI

No SI endpoint is among them. The longer scan wire loads the QN pins of
flops that also launch functional paths. The worst path now starts at
``u_tracker/tags_valid[29]_reg``, the last flop of chain 7, whose QN carries
30.1 fF and takes 171.4 ps. The change is therefore not ready to replace the
stitched order as it stands. The reorder needs a bound on the scan load of a
QN pin (a hop length limit, or a buffer on the scan branch) and a chain end
near its ``scan_out`` gate, and its setup cost has to be measured again
before the stage uses it.

Checks
------

``make check-chains`` passed on the reordered database with
``cts_chains.txt``. With the old ``chains.txt`` the same database failed the
connections of all 16 chains. ``make check-chains-bad-fails`` passed: its
damaged copy failed on exactly the two damaged items::

  FAIL chain 0 connections 2 SI pins off the chain {u_ingress\/skid_tail\[8\]_reg} {u_ingress\/skid_head\[27\]_reg}, scan_out on the last QN
  FAIL chain 15 synchronizers 2 first stages, 1 not followed by their second stage {u_registers\/u_ack_sync\/stage1_reg}

``make scan-sim`` passed on a netlist written from the reordered database
(16 chains, 128 bits each), and ``make scan-sim-bad-fails`` failed chains 0
and 1 alone, as it must. The shift simulation checks lengths and parities,
so the order itself rests on the chain check.

The whole ``make cts-tree`` session also ran on a copy of the repair-stage
database behind that tree, with 4 threads in 395 s. It built the same tree
(mean register latency 433.0 ps at SS) and the same chain order, and
reported ``wns max -366.4``, as the setup session above, and ``worst slack
min -82.1``, the hold figure of the clock tree run record before repair.
The histogram session reads -100.5 ps for the worst hold on both databases.

Not run
-------

Hold repair did not run on the reordered tree, so the hold buffer count and
the detailed placement after it are not known. The figures rest on
placement parasitics with clock wires on M5, and the longer scan wire was
not routed.

Scan load bound
---------------

After the reorder the functional net on a flop's QN still carried the whole
hop to the next SI pin. The bound (commit 1d2f844, on a line of its own)
puts a buffer (``BUFx2``, RVT) beside the driving flop on every hop longer than 20 um, so that the QN net
sees the buffer's input pin (0.58 fF) and the scan wire hangs on the buffer's
output. The order, the leaf sharing and the scan wire are unchanged. The
buffers are named ``scan_hop_buffer_*``, and the stage connects their
supplies before the detailed placement that follows the reorder.

The limit was chosen from the hop lengths after the reorder, measured from
the QN pin to the next SI pin on the repair database of the fifth pass (the
restructured RTL). The median hop is 2.9 um, the 90th percentile 8.8 um and
the 99th percentile 22 um, and the last hops to the ``scan_out`` gates run
from 32 to 341 um. The 366 hops above 20 um (1.4%) hold 11.6 mm of the
116.1 mm of scan wire pin to pin. Twenty um of wire is 3.5 fF, about 12 ps
at SS on the QN of an x1 scan flop, against a median QN load of 2.4 fF. This
tail carries almost all of the setup cost, as the limits compared below
show. Hops between two leaves are no longer than hops within one (median
2.6 um against 3.0 um), so the bound does not select the shift hold paths,
and its buffers mend few of them.

A chain was not moved nearer its ``scan_out`` gate. The stitched order
already ends every chain on the west side of its region, and the reorder
keeps that, so the distance that is left is the offset of the region from
the west edge. Walking the leaf boustrophedon from each of its four corners
and keeping the shortest walk from the ``scan_in`` buffer to the gate saved
0.6 mm of scan wire and brought no chain end nearer its gate, so the walk
was not kept. Every last hop is longer than the limit and is buffered.

Results with the bound
----------------------

The whole ``make cts-tree`` stage ran on a copy of the fifth-pass repair
database, with 4 threads, on the committed reorder and then with the bound.
The setup figures are the stage's own reports. The histogram and the loads
come from a separate session on each tree database (SS for setup, FF for
hold, placement parasitics)::

  restitch: 26825 shift hops, on one leaf 4418 before and 22295 after, scan wire 36626 um before and 107978 um after
  restitch: 366 hops longer than 20 um buffered
  tns max -95561.3
  wns max -352.2
  worst slack min -94.4

.. list-table:: the tree before repair, on the fifth-pass repair database
   :header-rows: 1

   * - figure
     - stitched order
     - reordered by leaf
     - reordered, hops over 20 um buffered
   * - WNS at SS
     - -356.4 ps
     - -352.2 ps
     - -352.2 ps
   * - TNS at SS
     - -92.4 ns
     - -229.9 ns
     - -95.6 ns
   * - endpoints below -200 ps (none on SI)
     - 4
     - 7
     - 4
   * - SI endpoints below -20 / -20 to 0 / 0 to 10 ps at FF
     - 641 / 4,373 / 10,212
     - 107 / 810 / 1,680
     - 104 / 806 / 1,679
   * - other endpoints below -20 / -20 to 0 / 0 to 10 ps at FF
     - 885 / 485 / 579
     - 874 / 468 / 559
     - 876 / 475 / 576
   * - worst hold slack (stage report)
     - -94.4 ps
     - -94.4 ps
     - -94.4 ps
   * - hop buffers
     - 0
     - 0
     - 366
   * - QN nets of chained flops above 20 fF
     - 9
     - 22
     - 11
   * - largest QN load of a chained flop
     - 38.1 fF
     - 64.9 fF
     - 38.1 fF
   * - shift hops on one leaf
     - 4,418 of 26,825
     - 22,295
     - 22,295
   * - scan wire, flop to flop by centre
     - 36.6 mm
     - 108.0 mm
     - 108.0 mm

With the bound the reorder costs 3.2 ns of TNS against the stitched order,
where it cost 137.5 ns without it, and it keeps its hold gain: 2,589 scan
inputs inside the 10 ps margin against 15,226 in the stitched order. The
load on the QN nets of the 366 buffered hops fell from 3.24 to 1.43 pF in
total. The last flop of chain 7 (``u_tracker/write_pending[26]_reg`` on
this database, 166 um from its gate) went from 30.3 to 1.8 fF on QN. The
largest load left (38.1 fF on ``lookup_line[0]_reg``) is its own fanout of 15
with a 1.8 um hop. The worst setup path starts and ends at the same pins in all three trees. It
is an enable of clock gate ``_221296_`` through an ``INVx1`` that drives
33.8 fF, and the scan hop on its start flop is short.

The same stage ran with three limits. Below 20 um the buffers gained little,
and at 5 um the detailed placement after the reorder could not place 89
cells (``DPL-0036``), among them hop buffers in crowded rows.

.. list-table:: hop limits, tree before repair
   :header-rows: 1

   * - limit
     - buffers
     - TNS at SS
     - WNS at SS
     - SI endpoints below 10 ps at FF
   * - none
     - 0
     - -229.9 ns
     - -352.2 ps
     - 2,597
   * - 20 um
     - 366
     - -95.6 ns
     - -352.2 ps
     - 2,589
   * - 10 um
     - 2,028
     - -95.1 ns
     - -351.9 ps
     - 2,541
   * - 5 um
     - 7,292
     - not reached
     - not reached
     - not reached

Checks on the bound
-------------------

``make check-chains`` passed on the tree database with ``cts_chains.txt``
(``FLOW=`` and ``CHAIN_STAGE=tree``), and ``make check-chains-bad-fails``
passed with the same two failures as before. The chain check traces a scan
input back through ``BUF`` and ``HB`` cells, so it needed no change. The two
flops that its damaged copy rewires sit on short hops, so two more copies of
the tree were damaged by hand for this record and are not part of make. In
one the input of a hop buffer was moved to the QN of another flop, and in the
other the buffer before ``scan_out_gate_13`` was fed from the flop before the
last. Both failed::

  FAIL chain 5 connections 1 SI pins off the chain {u_tag_pipe\/t2_op\[10\]_reg}, scan_out on the last QN
  FAIL chain 13 connections 0 SI pins off the chain , scan_out not on the last QN

``make scan-sim`` passed on a netlist written from the tree database
(``SCAN PASS: 16 chains, longest 1785``), and ``make scan-sim-bad-fails``
failed chains 0 and 1 alone, as it must. The detailed placement after the
reorder placed every cell (largest move 7.4 um), ``check_placement`` on the
tree database reported nothing, and every hop buffer has both supply pins
connected.

Through the stage's repairs
---------------------------

The whole clock-tree stage with the bound (``make cts THREADS=4`` on commit
b96e7c1, the same copy of the fifth-pass repair database) ran in 2,612 s with
a peak of 4.2 GB. The fifth full pass ran the same stage without the bound on
the same database (runs/fifth_full_pass.rst)::

  setup repair call 1: WNS -20.8 ps, 341.1 ps gained
  setup repair call 2: WNS 0.1 ps, 20.9 ps gained
  [INFO RSZ-0032] Inserted 4650 hold buffers.
  hold mend: 1 delay cells

.. list-table:: Clock-tree stage at SS (setup) and FF (hold), placement parasitics
   :header-rows: 1

   * - figure
     - without the bound (fifth pass)
     - hops over 20 um buffered
   * - setup after calls 1 and 2
     - -56.4, +0.1 ps
     - -20.8, +0.1 ps
   * - hold buffers, cells mended
     - 4,518, 3
     - 4,650, 1
   * - setup after hold repair and legalization
     - -23.1 ps (TNS -43.4 ps)
     - -0.3 ps (TNS -0.5 ps)
   * - hold after repair
     - +2.3 ps
     - +2.1 ps
   * - cell area
     - 32,074 um2 (67%)
     - 32,124 um2 (67%)

With the bound the stage ends 22.8 ps better on setup for 132 more hold
buffers and 50 um2. Nothing after the tree stage was run with the bound.

The bound is not yet in the flow of the main line. The fifth full pass had
routed the block without it when these figures came in, and merging it would
send that pass back to the tree stage, so it waits for the next pass of the
tree stage.
