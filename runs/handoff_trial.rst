Hand-off trial on stand-in databases
====================================

No routed database existed when ``make handoff`` was written, so its sessions
were tried on copies of earlier stages of a flow run of commit a7d59f6 (the
main branch at the time, which already gates ``scan_out`` with ``scan_mode``
and holds fanout to 32 from repair on). Each copy was renamed ``final.odb``
in a results folder of its own, with that run's ``chains.txt`` beside it, and
``make`` was pointed at it with ``RESULTS``, ``HANDOFF_DIR`` and a seven-metal
technology built by ``flow/platform/build.py`` in the same build folder. Two
threads were used throughout. No stand-in is routed, so the models were timed
on placement parasitics (``HANDOFF_PARASITICS=placement``), which writes no
SPEF and is refused by ``make handoff`` itself.

.. list-table:: Stand-ins
   :header-rows: 1

   * - stand-in
     - stage
     - used for
   * - ``scan.odb``
     - scan flops and grid, not placed
     - first runs of the scripts only; their figures mean nothing
   * - ``repair.odb`` (SHA-256 fb87f9d7...)
     - placed, stitched and repaired, no clock tree
     - every session except SPEF and GDS, the read-back, the edge-feed drop
   * - ``cts_tree.odb`` (SHA-256 385c5026...)
     - 32-entry RTL of commit 5267690, placed, clock tree built, not routed
     - the layout and func sessions at SS and FF, the read-back with a clock
       tree

What ran
--------

On the repair stand-in ``make -j2 handoff-views THREADS=1
HANDOFF_PARASITICS=placement`` wrote the abstract, the netlist, the pin and
chain files, both mode SDCs and the four models in 951 s (peak 5.2 GB). The
layout session found all 23,406 chain flops in the database. The models have
an arc on 1,587 of the 1,692 pins in func. The rest are the reserved inputs
that nothing reads, the constant outputs, the supplies, ``scan_en``,
``scan_mode`` and ``scan_out``, which the case analysis of func holds
constant. Every clock latency and port slack that these sessions print is
meaningless here, since propagated clocks without a tree put the mean
``mclk`` arrival at 6.3 ns.

.. list-table:: What ran on the repair stand-in
   :header-rows: 1

   * - view
     - result
   * - abstract LEF, netlist, pin order, chains
     - written
   * - SS and FF models of func and shift
     - written, placement parasitics
   * - func and shift SDC
     - written
   * - SPEF per corner
     - not run (no routing)
   * - GDS copy and layer check
     - not run (no GDS)
   * - manifest
     - not run (refused without extracted parasitics)
   * - read-back of the abstract and SS model
     - ran, fails on every interface (below)

The flow run's clock-tree stage was still repairing hold when the trial
ended, so no stand-in with a clock tree was tried then. One was tried later
for the read-back (below).

Shift models
------------

The first shift models had arcs on only 65 of 1,692 pins, and none at
``scan_in[0]`` or any ``scan_out``. OpenSTA passes no clock edge through an
ICG whose SE is held at 1, and ``ems_shift.sdc`` holds ``scan_en`` at 1, so
every register behind a clock gate was untimed. The shift session found 1,952
register clock pins with a clock against 23,322 in func, and of ``scan_en``,
``scan_in[0]``, ``scan_in[15]``, ``scan_out[0]`` and ``scan_out[15]`` only
``scan_in[15]`` (the ``rclk`` chain) had arcs. The shift models now leave
``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - shift model at SS
     - ``scan_en`` at 1
     - ``scan_en`` free
   * - registers with a clock
     - 1,952
     - 23,322
   * - pins with an arc
     - 65 of 1,692
     - 1,604 of 1,692
   * - scan pins with an arc
     - of those looked at, only ``scan_in[15]``
     - 33 of 34 (all but ``scan_mode``)

Read-back
---------

``make handoff-readback`` placed the abstract in a top of 365.89 by
189.31 um, linked ``ems`` to ``ems_func_ss.lib`` and timed it with the
block's budgets. The abstract read with its 31 buses and scalars and both
supplies, and the model linked. The worst slack at every interface differed
from the block's own by more than the 10 ps allowed. On ``mclk`` that is
expected, since its arrival at the registers without a tree spreads from 248
to 12,357 ps. On ``rclk``, whose arrivals spread only from 4 to 185 ps, the
differences show a fault of the model at the top:

.. list-table:: Worst slack of the register port at SS (ps)
   :header-rows: 1

   * - check
     - block
     - top, model as written
     - top, clock-tree-path groups removed
   * - input setup
     - 5,375.8
     - 5,341.7
     - 5,345.6
   * - input hold
     - -32.0
     - 223.2
     - 23.4
   * - output setup
     - 5,137.6
     - 5,371.2
     - 5,171.4
   * - output hold
     - 128.4
     - 99.8
     - 103.8

The model's check and clock-to-output arcs already hold the clock's arrival
at the registers (``reg_rdata[0]`` has 350.5 to 362.4 ps at 1.4 to 5.8 fF,
against 376.6 ps from the port in the block with its 5% derate). At the top
OpenSTA also applies the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` as a "macro clock tree delay" (-199.8 ps on the
``reg_req`` hold check, -217.6 ps on the ``mrsp_ready`` setup check), so the
arrival is counted twice. In a scratch copy of the model without those two
timing groups the register port came within 25 to 55 ps of the block. The
rest is not explained: the model carries no derate, and the top's budgets
count from the mean arrival where the block counts from one register near it.
Whether the hand-off models should drop the clock-tree-path groups, and how
close the read-back then comes with a real clock tree, is open.

Read-back with a clock tree
---------------------------

The read-back was settled on ``cts_tree.odb``. No chain file came with it, so
one was written from the database by tracing every ``scan_out`` back through
the SI pins to its ``scan_in``, and ``make check-chains`` passed on it (15
``mclk`` chains of 1,554 to 1,556 flops and one ``rclk`` chain of 86). The
layout session and the func sessions at SS and FF ran on placement
parasitics, with two threads, in 3.7 min for layout and SS together and
2.6 min for FF.

.. list-table:: Clock arrival at the registers of the stand-in (ps)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min / mean / max, 5% derate
     - reference register, early / late at no derate
   * - ``mclk``
     - SS
     - 23,322
     - 398.1 / 466.1 / 541.5
     - 454.2 / 476.8
   * - ``rclk``
     - SS
     - 88
     - 102.0 / 104.5 / 112.4
     - 101.4 / 107.2
   * - ``mclk``
     - FF
     - 23,322
     - 256.7 / 295.3 / 369.0
     - 289.2 / 300.8
   * - ``rclk``
     - FF
     - 88
     - 63.4 / 66.5 / 75.0
     - 64.8 / 67.9

Cause
~~~~~

The models are written with propagated clocks, so every check and
clock-to-output arc holds the block's own tree up to its register.
``write_timing_model`` also writes the earliest and latest arrival at the
block's registers as ``min_clock_tree_path`` and ``max_clock_tree_path``
(354.0 and 553.1 ps for a rising ``mclk`` at SS). OpenSTA uses these groups at
a top only where the clock is ideal. It then treats the block's tree as one
that the top's clock tree synthesis has still to balance, moves every check at
the block's clock pin earlier by the min group for setup and by the max group
for hold, and takes the groups off the clock-to-output arcs. Under
propagated clocks it applies neither. The read-back's top had ideal clocks and
also counted its budgets from the mean arrival at the block's registers, so
it counted the tree twice::

   1225.0 1225.0 ^ u_ems/mclk (ems)
   -354.0  871.0   macro clock tree delay
    -93.5  777.5   library setup time

The model itself was right. The SS model written by the corrected session is
byte for byte the one written before.

A block of seven flops on a buffer tree of up to six stages (45 to 150 ps)
was built by hand, outside the repository, and timed alone and through its
model at no derate:

- A model written with propagated clocks, in a top with propagated clocks and
  the reference register's arrival in the budgets, came within 3.3 ps of the
  block on input setup and hold and on output setup. Without the two groups
  it gave the same figures.
- The same model in a top with ideal clocks and bare budgets was 57 ps
  optimistic on inputs and 50 to 105 ps on outputs. The groups give the
  earliest and latest register, and the block counts its budgets from the
  reference register.
- A model written with ideal clocks lost every register's own latency and
  was off by 47 to 157 ps.
- Output hold came out 51 ps optimistic on an output fed by two registers of
  different latency, because ``write_timing_model`` writes each
  clock-to-output arc from the late arrival alone.

Fix
~~~

The model sessions set propagated clocks before ``write_timing_model`` and
keep both groups, which the chip's clock tree synthesis uses as the block's
insertion delay. They also print the port slack at no derate, as
``write_timing_model`` sees the block, and the early and late arrival at the
reference register that the SDC names. The read-back times its top with
propagated clocks, counts each budget from that register (the late arrival
for setup, the early for hold), and compares at no derate. It prints the
figures with the 5% derate beside them.

.. list-table:: Worst slack by interface at SS (ps)
   :header-rows: 1

   * - check
     - block, 5% derate
     - before: ideal clocks, mean latency in the budgets, 5% derate
     - block, no derate
     - after, no derate
     - after, 5% derate
   * - ``mreq`` input setup
     - 427.4
     - 130.6
     - 473.9
     - 473.9
     - 473.9
   * - ``mreq`` input hold
     - -71.9
     - 540.7
     - -24.2
     - -24.2
     - -24.2
   * - ``mreq`` output setup
     - 532.8
     - 1,050.5
     - 542.0
     - 541.1
     - 508.1
   * - ``mreq`` output hold
     - 156.0
     - -209.0
     - 164.6
     - 189.5
     - 156.9
   * - ``mrsp`` input setup
     - 163.1
     - -121.5
     - 221.7
     - 221.7
     - 221.7
   * - ``mrsp`` input hold
     - 5.6
     - 623.3
     - 58.4
     - 58.3
     - 58.3
   * - ``mrsp`` output setup
     - 501.9
     - 1,017.8
     - 512.6
     - 510.0
     - 475.4
   * - ``mrsp`` output hold
     - 78.0
     - -282.0
     - 82.6
     - 112.6
     - 83.9
   * - ``swb`` input setup
     - 39.2
     - -248.6
     - 94.7
     - 94.7
     - 94.7
   * - ``swb`` input hold
     - 73.5
     - 693.9
     - 129.0
     - 128.9
     - 128.9
   * - ``swb`` output setup
     - 373.6
     - 890.8
     - 387.4
     - 386.2
     - 348.5
   * - ``swb`` output hold
     - 60.1
     - -289.2
     - 63.7
     - 105.1
     - 76.7
   * - ``scmd`` input setup
     - 38.5
     - -232.2
     - 111.1
     - 111.1
     - 111.1
   * - ``scmd`` input hold
     - 71.8
     - 692.2
     - 127.2
     - 127.2
     - 127.2
   * - ``scmd`` output setup
     - 416.2
     - 928.2
     - 428.0
     - 421.9
     - 385.9
   * - ``scmd`` output hold
     - 105.4
     - -245.9
     - 111.4
     - 150.7
     - 120.0
   * - ``srb`` input setup
     - 311.0
     - 10.1
     - 353.4
     - 353.4
     - 353.4
   * - ``srb`` input hold
     - -40.5
     - 570.6
     - 5.7
     - 5.6
     - 5.6
   * - ``reg`` input setup
     - 5,358.2
     - 5,276.0
     - 5,372.3
     - 5,372.3
     - 5,372.3
   * - ``reg`` input hold
     - -15.7
     - 113.8
     - -4.3
     - -4.3
     - -4.3
   * - ``reg`` output setup
     - 5,307.6
     - 5,406.0
     - 5,315.5
     - 5,307.4
     - 5,293.7
   * - ``reg`` output hold
     - 87.4
     - -6.6
     - 92.4
     - 106.3
     - 95.5

``make handoff-readback`` now passes 17 of 22 checks at SS and 18 of 22 at FF
(``READBACK_CORNER=fast``). Every input agrees within 0.1 ps and every output
setup within 8.1 ps. Output hold fails:

.. list-table:: Output hold, top against block (ps)
   :header-rows: 1

   * - interface
     - SS, no derate
     - FF, no derate
     - FF, 5% derate
   * - ``mreq``
     - +24.9
     - +13.5
     - -1.7
   * - ``mrsp``
     - +30.0
     - +15.2
     - 0.0
   * - ``swb``
     - +41.4
     - +21.1
     - +5.5
   * - ``scmd``
     - +39.3
     - +19.6
     - +4.2
   * - ``reg``
     - +13.9
     - +6.1
     - +2.6

What remains
~~~~~~~~~~~~

Output hold is optimistic at the top because each clock-to-output arc holds
the late arrival alone. Every output is a flop at the pin, so the difference
is that between the early and late timing of one path at one corner. In this
kit it comes from the pin capacitance ranges of the Liberty, which make the
early analysis about 5% faster (454.2 against 476.8 ps at the reference
register at SS). With the ranges removed from a copy of the cell libraries,
the hand-built block's early and late arrivals were equal. At FF the chip's
own 5% early derate on the arcs covers the difference to within 5.5 ps.

The derate does not carry through the model. ``write_timing_model`` sets the
SDC's derates aside, and each check arc holds the data path less the clock
tree as one number, which a derate at the top does not reach. With the 5%
derate at both levels the top is optimistic on every input, by 42.4 to
72.6 ps on ``mclk`` and 11.4 to 14.1 ps on ``rclk`` at SS and by 27.0 to
41.8 ps on ``mclk`` at FF. It is pessimistic on output setup by 13.9 to
30.3 ps at SS, because it counts the budgets from the reference register
without derate and the block from its derated arrival.

A top with ideal clocks and bare budgets, as OpenSTA intends for a chip
before its clock tree, was 70 to 142 ps optimistic on ``mclk`` and up to
16.3 ps on ``rclk`` at SS, by the distance from the reference register to the
earliest or latest register.

Runs seen to fail
~~~~~~~~~~~~~~~~~

- The read-back as it stood (commit bfae996) failed on all 22 checks of the
  stand-in, by 82 to 620 ps (the ``before`` column).
- The corrected read-back on an SS model written with ideal clocks, by a
  scratch copy of the session, failed on all 22 checks by 97 to 496 ps.

The shift session at SS also ran once with the corrected script (3.0 min)
and wrote its model. Its figures were not compared, since the read-back
reads the functional models only. No SPEF, FF shift model or manifest was
written on this stand-in, and no routed database has been read back.

Clock-to-output arcs
--------------------

Output hold was the read-back's last failure. The read-back was run again on
the 32-entry stand-in and on a second stand-in from the current RTL, the
44-entry tree with its chains reordered by clock leaf (run record *Scan chains
reordered by clock leaf*, SHA-256 bbf8be8c...), with the ``cts_chains.txt``
written beside it. Both were timed on placement parasitics with one thread a
session, two sessions at a time. With the models as written, the read-back
failed 5 checks at SS and 4 at FF on the 32-entry stand-in, and 8 at SS and
4 at FF on the 44-entry one.

Cause
~~~~~

OpenSTA's model writer (``MakeTimingModel``) collects the early and the late
arrival at each output for each clock edge, but builds the clock-to-output
arc from the late one alone, for setup and hold alike. Its load table is that
arrival at no load plus the load dependence of the output's driving cell,
taken from the cell's table at its lumped load. On a port net with wire this
differs from the block's own timing of the same net. At 5 fF the written late
table of ``swb_data[585]`` gave 571.1 ps against the block's 555.4 ps on the
32-entry stand-in, and ``mreq_ready`` 660.7 against 659.8 ps.

Whether OpenSTA times one pin pair from two groups was first tried on a small
hand-written Liberty cell with two ``rising_edge`` groups between one clock
pin and one output (100 and 60 ps rising, 120 and 90 ps falling). OpenSTA
read both groups but timed both arcs from the first one, for setup and hold,
in either order, because it matches arc sets by their pins, type and
conditions. With an ``sdf_cond`` on
the second group it kept both and took 100 and 120 ps for setup and 60 and
90 ps for hold. A ``when`` condition did the same, but a case analysis at
the chip can disable a conditional arc.

Moving the written tables by the early-late difference at 5 fF, in a copy
with an ``sdf_cond``, fixed FF on the 32-entry stand-in but left ``swb`` and
``scmd`` output hold 13.5 and 12.1 ps optimistic at SS. Both arcs inherited
the written table's error, which output setup had so far hidden, because the
worst setup and hold ports of an interface differ.

Fix
~~~

After ``write_timing_model`` each model session now sources
``flow/scripts/output_arcs.tcl``. It sets every output's load in turn to
each value on the model's load axes, times the block, and records the early
and late arrival at every output for each clock edge. It then fills the
written clock-to-output group with the late arrivals and adds a copy, marked
``sdf_cond : "early"``, with the early ones. The transition tables are kept
as written. The session log gives the number of copies and, for each output,
how far both groups moved from the written table::

   output arc swb_data[585] mclk ^ late: -15.7 to -3.7 ps
   output arc swb_data[585] mclk ^ early: -43.7 to -31.4 ps
   output arcs: 733 early clock-to-output arcs added to .../ems_func_ss.lib

The 44-entry stand-in gets 734 copies at each corner. The sessions take
about 12 s longer (user time). The script stops when the model has an
input-to-output arc, which it does not copy and ``ems`` does not have.

.. list-table:: Output hold at no derate, worst slack by interface (ps)
   :header-rows: 1

   * - stand-in
     - interface
     - SS block
     - SS top, before
     - SS top, after
     - FF block
     - FF top, before
     - FF top, after
   * - 32-entry
     - ``mreq``
     - 164.6
     - 189.5
     - 164.6
     - 85.1
     - 98.6
     - 85.1
   * - 32-entry
     - ``mrsp``
     - 82.6
     - 112.6
     - 82.6
     - 36.8
     - 52.0
     - 37.0
   * - 32-entry
     - ``swb``
     - 63.7
     - 105.1
     - 63.9
     - 27.7
     - 48.8
     - 26.9
   * - 32-entry
     - ``scmd``
     - 111.4
     - 150.7
     - 111.5
     - 53.7
     - 73.3
     - 53.7
   * - 32-entry
     - ``reg``
     - 92.4
     - 106.3
     - 92.5
     - 41.4
     - 47.5
     - 41.4
   * - 44-entry
     - ``mreq``
     - 137.1
     - 163.8
     - 137.1
     - 74.3
     - 88.7
     - 74.3
   * - 44-entry
     - ``mrsp``
     - 70.3
     - 99.0
     - 70.3
     - 30.5
     - 44.7
     - 30.5
   * - 44-entry
     - ``swb``
     - 92.6
     - 131.9
     - 93.5
     - 43.3
     - 60.5
     - 43.4
   * - 44-entry
     - ``scmd``
     - 158.1
     - 198.6
     - 158.1
     - 85.4
     - 105.6
     - 85.4
   * - 44-entry
     - ``reg``
     - 96.7
     - 111.8
     - 96.7
     - 44.4
     - 51.2
     - 44.4

On the 44-entry stand-in at SS output setup had also failed, pessimistic by
15.5 ps on ``swb``, 12.1 ps on ``scmd`` and 10.8 ps on ``reg``. It now
agrees within 0.5 ps. ``make handoff-readback`` passes all 22 checks at SS
and FF on both stand-ins, every output within 0.9 ps and every input within
0.1 ps as before, so the 10 ps tolerance stays.

With the chip's 5% derate on the model's arcs, output hold at the top is now
pessimistic against the block's derated figure, by 18.7 to 22.7 ps on
``mclk`` at SS, 12.4 to 15.3 ps at FF and 3.2 to 5.1 ps on ``rclk``. The arcs
hold the block's clock tree, which the derate shortens, while the top counts
the budgets from the reference register at no derate.

Only the functional models were read back. The SS shift session ran once on
the 44-entry stand-in with the script (750 copies, the 16 ``scan_out`` among
them) and was not compared. No routed
database or extracted SPEF has been read back, and the load dependence of
the block's timing on extracted parasitics may differ from that on placement
parasitics.

Checks seen to fail
-------------------

Each of the hand-off's stops was run once on an input that must fail it:

- no database: ``handoff: build-handoff/none/final.odb is missing (the
  hand-off builds nothing: run make finish and make platform first)``
- the repair stand-in with extracted parasitics: ``ERROR:
  build-handoff/standin-repair/final.odb has no routed signal net, so it is
  not the final database``
- no GDS: ``handoff: build-handoff/standin-repair/final.gds is missing (run
  make gds first)``
- a chain file naming a flop that is not in the database (on the scan.odb
  stand-in): ``ERROR: 1 of 1 chain flops are not in the database, first
  u_nonexistent_flop``
- ``make handoff`` without ``HANDOFF_RUN``, and with placement parasitics:
  ``handoff: name the run of the database in HANDOFF_RUN`` and ``handoff:
  models timed on placement parasitics are no hand-off``

Edge-fed grid
-------------

``make ir-edge-feed`` on the repair stand-in (SS, default activity, 4.5 mW
for each macro, 139 mW in all, 253 s)::

  feed VDD over the whole M7 straps
  Average IR drop  : 2.83e-03 V
  Worstcase IR drop: 6.02e-02 V
  feed VDD at both ends of each M7 strap
  Average IR drop  : 4.91e-02 V
  Worstcase IR drop: 1.22e-01 V

VSS gave 2.6 and 51.3 mV against 50.3 and 115.6 mV. At the cell rails
the extra drop from feeding at the ends is about 22 mV (median) in the
southern 25 um of the block, 40 mV in the northern 25 um under the macros and
about 60 mV in between. The worst point fed over the whole straps
(60.2 mV, a cell row at x = 156.6 um, y = 106.1 um) is far above sign-off's
7.65 mV on the third full pass and was not explained.

Not run
-------

SPEF extraction, the GDS copy and its layer check, the manifest and the
comparison of the SDC and models with sign-off's own timing all need the
routed database and were not run. On the stand-in with a clock tree only the
layout, func and SS shift sessions ran. No typical-corner model is written.
