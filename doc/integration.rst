Mawlamyine-EMS integration notes
================================

``ems`` is a hard block of 325.89 by 149.31 um in ASAP7 on the seven-metal
stack (M1 to M7), one for each DDR5 channel, so the die carries sixteen. Each
copy has its own mesh stop, channel scheduler and register port, and every
port that carries data is a flop at the pin. The behaviour at the ports is
specified in the interface document (*Mawlamyine-EMS interface*). These notes
give what the chip receives and what it must provide.

The block is not signed off, and its current RTL has no layout yet. The
figures here come from the fourth attempt at the run of record (RTL
de58c86, flow 40f288a, run record *Run of record, fourth attempt*), whose
routed database the hand-off views were built from. Sign-off found setup
met at every corner in both modes, and hold missed on a scan input at SS,
TT and FF (worst -16.9 ps at FF, 15 endpoints there) and 8 pins over the
slew limit at SS. The RTL has changed since (run record *RTL mends after
de58c86*) with no change to a port, so the views describe a block that will
still change in its layout and its last repairs.

Views
-----

``make handoff HANDOFF_RUN='NAME'`` writes the views into ``build/handoff/``
from the final routed database (``build/flow/ems/final.odb``) and the files of
the stages before it. It reads that database as it stands and builds nothing.
It stops with a message when the database, the GDS, the chain file or the
seven-metal technology is missing, when the database has no routed nets, or
when the GDS is older than the database. ``HANDOFF_RUN`` names the run that
built the database, for the manifest.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``ems.gds``
     - layout, standard cells merged, SRAM cells empty
     - the GDS stage, copied and checked for shapes above M7
   * - ``ems.lef``
     - abstract: outline, pins, power pins, blockages
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ems_func_ss.lib``, ``ems_func_ff.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C) and FF
     - ``write_timing_model``, one OpenROAD session a corner
   * - ``ems_shift_ss.lib``, ``ems_shift_ff.lib``
     - timing model of scan shift at SS and FF, ``scan_en`` free
     - as above
   * - ``ems.v``
     - netlist without filler cells and without supply connections
     - ``write_verilog``
   * - ``ems_ss.spef``, ``ems_ff.spef``
     - parasitics of every net
     - OpenRCX with the seven-metal extraction rules
   * - ``ems_func.sdc``, ``ems_shift.sdc``
     - the sign-off constraints of each mode, written out by the timer
     - ``write_sdc`` at SS
   * - ``ems.pins``
     - edge, order, layer, name and position of every signal pin
     - ``flow/scripts/pin_order.tcl``
   * - ``ems.chains``
     - scan chains: clock, length, inversion and flops from ``scan_in`` to
       ``scan_out``
     - the clock-tree stage's reordering of the stitched chains, checked
       against the database
   * - ``ems.odb``
     - the routed database
     - copy of ``final.odb``
   * - ``platform/build.py``, ``platform/check.py``
     - the seven-metal technology script and its check
     - copies from ``flow/platform``
   * - ``ems.manifest``
     - commit, run, database and the SHA-256 of every file above
     - ``make handoff``

No typical-corner model is written, because the chip is timed at SS for setup
and at FF for hold, as the block is. The typical corner serves only power and
IR drop, which the model does not carry.

Seven-metal technology
~~~~~~~~~~~~~~~~~~~~~~

Every view refers to the seven-metal technology, which is built from the
installed ASAP7 kit at build time and never stored. To build it::

   python3 platform/build.py $FLOW_HOME/platforms/asap7 OUT_DIR
   python3 platform/check.py OUT_DIR

In the repository ``make platform`` runs the same into
``build/platform/asap7_7m``. The script writes six files and removes only what
lies above M7. Everything else is copied unchanged, so the kit's DRC and LVS
decks still apply.

.. list-table:: What the stack reduction removes
   :header-rows: 1

   * - file
     - removed
   * - ``tech.lef``
     - layers V7, M8, V8, M9, V9 and Pad (reached only from V9), vias
       VIA78, VIA89, VIA9Pad, via rules M8_M7, M9_M8, Pad_M9
   * - ``setRC.tcl``
     - via resistances of V7 and V8 (the kit gives M8 and M9 no layer
       resistance)
   * - ``make_tracks.tcl``
     - tracks of M8, M9 and Pad
   * - ``rcx_patterns.rules``
     - extraction patterns of layers 8 and above, and every pattern over or
       under them; the layer count falls from 10 to 7
   * - ``asap7.lyt``
     - layer-map entries and connections of V7, M8, V8, M9, V9 and Pad
   * - ``asap7.lyp``
     - display entries of GDS layers 75, 80, 85, 90 and 95

The KLayout technology names the new ``tech.lef`` and ``asap7.lyp`` by
absolute path, so the folder must be built on the machine that uses it.
``check.py`` fails on any entry above M7 in these files or in a GDS.

Instantiation
-------------

The block is instantiated as module ``ems`` with no parameter. It is hardened
with ``TRACKER_ENTRIES`` at 44, and no port width depends on it. The supplies
``VDD`` and ``VSS`` are pins of the abstract only. Every functional input must
be driven, and ``scan_en`` and ``scan_mode`` must be held low in functional
operation.

Pins
----

Signal pins sit on the south and west edges only. South pins run west to east
and west pins south to north, least significant bit first, in the neighbours'
frozen order. The layers alternate pin by pin: M5 then M7 on the south edge,
M4 then M6 on the west edge. Positions are pin centres measured from the die's
south-west corner.

.. list-table:: Pins by edge and order
   :header-rows: 1

   * - edge
     - order
     - ports
     - pins
     - from (um)
     - to (um)
   * - south
     - 1 to 146
     - ``mreq_valid``, ``mreq_ready``, ``mreq_data[143:0]``
     - 146
     - 2.220
     - 31.888
   * - south
     - 147 to 244
     - ``mrsp_valid``, ``mrsp_ready``, ``mrsp_data[95:0]``
     - 98
     - 32.076
     - 51.920
   * - south
     - 245 to 886
     - ``swb_valid``, ``swb_ready``, ``swb_data[639:0]``
     - 642
     - 52.092
     - 183.248
   * - south
     - 887 to 926
     - ``scmd_valid``, ``scmd_ready``, ``scmd_write``, ``scmd_addr[30:0]``,
       ``scmd_id[5:0]``
     - 40
     - 183.420
     - 191.440
   * - south
     - 927 to 1,573
     - ``srb_valid``, ``srb_id[5:0]``, ``srb_data[639:0]``
     - 647
     - 191.580
     - 323.724
   * - west
     - 1 to 79
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 79
     - 6.492
     - 66.684
   * - west
     - 80 to 113
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 67.472
     - 92.940
   * - west
     - 114 to 117
     - ``mclk``, ``mrst_n``, ``rclk``, ``rrst_n``
     - 4
     - 93.712
     - 96.012

Each pin is 0.2 um deep from the edge and as wide as its layer's minimum wire
(0.024 um on M4 and M5, 0.032 um on M6 and M7). Neighbouring south pins are
0.196 um apart at the median, so pins of one layer are 0.384 um apart (eight
M5 tracks, six M7 tracks), with gaps of up to 1.9 um where a power strap
crosses the edge. West pins are 0.772 um apart at the median. The north and
east edges have no signal pin. ``ems.pins`` lists every pin.

Power
-----

The block's power pins are its M7 straps, which run the full height of the
block and are pins over their whole length. They come in pairs, VSS to the
west of VDD.

.. list-table:: Power pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first strap (x, um)
     - pitch (um)
   * - ``VSS``
     - M7
     - 30
     - 0.544
     - 6.208 to 6.752
     - 10.8
   * - ``VDD``
     - M7
     - 30
     - 0.544
     - 6.848 to 7.392
     - 10.8

Below them the grid has M6 straps (horizontal, 0.288 um at 10.8 um), M5
straps (vertical, 0.120 um at 10.8 um), the M1 and M2 rails, and M5 straps of
0.216 um at 2.7 um over each SRAM that join its M4 supply pins. M3 and M4
carry no straps. The chip grid must connect every M7 strap of both nets. Since
the stack ends at M7 and the abstract blocks M7 over the block, the chip can
reach the straps only where they meet the north and south edges, on the same
x positions, unless its supply reaches M7 from above through a layer that the
seven-metal kit does not have.

The static IR-drop limit of 2.5% per rail is shared between the block and the
chip grid, since their drops add.

.. list-table:: Static IR drop at TT (0.7 V), run of record, fourth attempt
   :header-rows: 1

   * - rail
     - block, from its M7 pins
     - limit
     - left for the chip grid
   * - ``VDD``
     - 7.65 mV (1.09%)
     - 17.5 mV (2.5%)
     - 9.85 mV (1.41%)
   * - ``VSS``
     - 7.97 mV (1.14%)
     - 17.5 mV (2.5%)
     - 9.53 mV (1.36%)

The block's figure is sign-off's, at 93.9 mW on the workload run with 2.0 mW
added for each 64x256 macro and 1.0 mW for each other macro, and with every M7
strap held at the supply over its whole length. The chip's share must cover
its own grid and any drop along the block's M7 straps that this assumption
leaves out.

The worst point of both rails is at the retry queue's first macro
(``u_retry_queue/u_ram_0``, near (131, 131.5) um) in both the first and the
fourth attempt, and that macro's power is the fixed estimate above; this
would explain why both read the same drop to the digit (7.65 and 7.97 mV) at
92.1 and 93.9 mW, which has not been checked further.

That assumption matters. ``make ir-edge-feed DB=...`` analyses a placed
database with the straps held at the supply over their length, and again fed
only at both ends of every strap, at SS with the timer's default activity and
4.5 mW for each macro. On the repair-stage database of the hand-off trial
(139 mW in all) it gave these drops at the cell and macro supply pins.

.. list-table:: Static drop at SS, fed over the straps or at their ends (estimate)
   :header-rows: 1

   * - rail
     - whole straps, average
     - whole straps, worst
     - strap ends, average
     - strap ends, worst
   * - ``VDD``
     - 2.8 mV
     - 60.2 mV
     - 49.1 mV
     - 121.9 mV
   * - ``VSS``
     - 2.6 mV
     - 51.3 mV
     - 50.3 mV
     - 115.6 mV

Scaled to sign-off's 88.7 mW, feeding the straps at the block's edges alone
adds about 30 mV on average, more than the whole limit, because an M7 strap of
0.544 um has about 110 ohm over the block's height. The chip must therefore
hold the straps at the supply along their length, which a seven-metal chip
grid cannot do from above. This is open. The worst point fed over the whole
straps (60.2 mV, one cell row at x = 156.6 um, y = 106.1 um) is far above
sign-off's figure and has not been explained, so only the averages are
compared here.

Clocks
------

.. list-table:: Clocks on the routed extraction, run of record, fourth attempt
   :header-rows: 1

   * - clock
     - period
     - insertion delay to the registers at SS, mean (range)
     - at FF, mean (range)
     - setup skew at SS / FF
   * - ``mclk``
     - 1.25 ns, 10 ns in shift
     - 454.3 ps (383.4 to 540.5)
     - 282.8 ps (242.7 to 334.3)
     - 291.7 / 179.6 ps
   * - ``rclk``
     - 10 ns
     - 102.6 ps (98.0 to 105.6)
     - 64.7 ps (62.0 to 67.4)
     - 99.5 / 69.9 ps

The registers behind the ports of one data interface spread by 21 to 100 ps
at SS (``scmd`` the widest, then ``srb`` with 86 ps) and 18 to 57 ps at FF;
the register port's spread by 6.4 ps. Each model session of ``make handoff``
prints these figures for its corner. The read-back top's reference register
of the SDC sees ``mclk`` at 443.1 ps early and 464.4 ps late at SS, 276.4
and 288.6 ps at FF.

``mclk`` must be the channel controller clock, shared with the scheduler, and
``rclk`` the register network's clock. They are asynchronous and may come from
unrelated sources. The port budgets below count from the mean arrival at the
block's registers, so the chip's tree must clock the mesh stop's and the
scheduler's registers at the arrival at which it clocks the block's, which is
the insertion delay after the block's ``mclk`` pin.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - resets
     - minimum low time, both clocks running
     - must also reset
   * - ``mrst_n``
     - the ``mclk`` domain
     - 40 ns (32 ``mclk`` cycles)
     - the channel scheduler and the mesh stop, with it and never apart
   * - ``rrst_n``
     - the ``rclk`` domain
     - 60 ns (6 ``rclk`` cycles)
     -

Both are active low, assert asynchronously and are released through a
two-flop synchronizer and two further flops in their own domain. The
constraints bound each reset's path from its pin to the synchronizers at
1,000 ps and give it no hold check, so the chip need only deliver a clean
edge. The interface document gives what a reset of one domain alone does to a
transfer in flight.

Scan
----

Scan is full scan with 16 chains, stitched by location after placement. No
chain crosses a clock domain or ends on a synchronizer's first stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length
   * - 0 to 14
     - ``mclk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 1,554 to 1,556 flops
   * - 15
     - ``rclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 86 flops

The lengths (23,406 flops in all) are from the stitch stage of flow a7d59f6,
whose repair-stage database served the hand-off trial, and will be taken
again from the routed run. ``ems.chains`` gives each chain's length, clock
and flops as built. A chain inverts once for every flop, since the scan flop
(SDFHx1) has only an inverted output, so ``scan_out`` shows the complement of
``scan_in`` on chains of odd length. Outside scan mode every ``scan_out`` is
held low by a gate with ``scan_mode``.

In shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high.
``scan_en`` selects the scan inputs, opens every clock gate and holds every
SRAM enable off. ``scan_mode`` bypasses the reset synchronizers, so the reset
pins drive the functional flops directly and must be held high through the
shift. Loading the longest chain takes 15.6 us.

Port budgets and timing models
------------------------------

Every port is constrained against the mean clock arrival at the block's
registers (the SDC names one register near the mean as the reference pin).
Each input and output is a flop at the pin, so these are the delays that the
neighbours may use outside the block. Sign-off drives every input through a
``BUFx2_ASAP7_75t_L`` and loads every output with 5 fF, with 25 ps of setup
and 8 ps of hold uncertainty and a 5% derate.

.. list-table:: Port budgets, maximum outside delay (the minimum is 0)
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``mreq_*``, ``mrsp_*``
     - ``mclk``
     - 500 ps
     - 560 ps
   * - ``swb_*``, ``scmd_*``, ``srb_*``
     - ``mclk``
     - 560 ps
     - 560 ps
   * - ``reg_*``
     - ``rclk``
     - 4,500 ps
     - 4,500 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``scan_mode``
     - ``mclk``
     - 625 ps
     - 5,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``rclk``
     - 5,000 ps
     - 5,000 ps

Each model is written in an OpenROAD session that loads one corner only, from
the final database with its extracted parasitics and propagated clocks, under
its mode's SDC with the ``set_driving_cell`` line removed. With several
corners loaded the fast model takes the slow corner's clock-to-output, which
hides hold misses at the top. ``write_timing_model`` counts an input's driving
cell into every arc from that input, the clock ports' too, so the driving
cells are left out and the chip's own drivers time the block's edge.

Every arc of a model holds the block's own clock tree up to the register,
as the block times it. The model also gives the earliest and latest arrival
at the block's registers as ``min_clock_tree_path`` and
``max_clock_tree_path``, which OpenROAD's clock tree synthesis takes as the
block's insertion delay when it balances the chip's tree. OpenSTA applies the
two groups to timing only where the chip's clock is ideal. It then treats the
block's tree as one still to be balanced, moves the block's setup checks
earlier by the min group and its hold checks by the max group, and takes the
groups off the clock-to-output arcs. Under propagated clocks it applies
neither. The chip must therefore count the budgets as follows.

.. list-table:: Timing ``ems`` from its model at the chip
   :header-rows: 1

   * - chip clocks
     - outside delay at the ``ems`` ports
     - agreement with the block's own timing
   * - propagated
     - the budget plus the reference register's arrival after the clock pin,
       late for setup and early for hold (printed by each model session)
     - within 0.1 ps on the inputs and 0.9 ps on the outputs, at no derate
       on two stand-ins with a clock tree
   * - ideal
     - the budget alone
     - optimistic by the distance from the reference register to the
       earliest or latest register, 70 to 142 ps on ``mclk`` at SS on a
       stand-in with a clock tree

OpenSTA sets the SDC's port delays, loads and derates aside while it writes a
model, so the arcs carry neither the 5% derate nor the clock uncertainty. The
chip applies its own derate and uncertainty to the ``ems`` cell as to any
other. Its derate reaches the clock-to-output arcs but not the setup and hold
arcs of the inputs, since each of these holds the block's data path less its
clock tree as one number. With 5% at both levels, timing from the model on
that stand-in was optimistic on every ``mclk`` input, by 42 to 73 ps at SS
and 27 to 42 ps at FF. The input budgets above are therefore the binding
figures, which the block's sign-off covers with its derate.

Each output has two clock-to-output groups for each clock pin: the one that
``write_timing_model`` writes, which holds the block's late arrival, and a
copy marked ``sdf_cond : "early"``, which holds the early one. OpenSTA times
setup from the larger and hold from the smaller. It keeps the two apart only
by the ``sdf_cond``, so a tool that merges groups of one pin pair and type
would lose one of them. ``write_timing_model`` itself builds the arc from the
late arrival alone, with a load table that does not follow the block's own
timing of a port net with wire (15.7 ps high at 5 fF on one output of a
stand-in). The model session therefore times the block again with each load
of the model's load axes on every output and writes the measured late and
early arrivals into the delay tables of the two groups. The transition tables
are kept as written. In this kit the early arrival is about 5% below the late
one because of the pin capacitance ranges of the cell libraries, 14 to 41 ps
at SS and 6 to 21 ps at FF on the stand-ins.

With the chip's 5% derate at both levels, output timing from the model is
pessimistic by up to 24 ps at SS, because the derate also scales the block's
clock tree inside each arc while the budgets count from the reference
register at no derate.

No port arc passes an SRAM, since every port is a flop at the pin, so the
SRAMs' typical-only timing does not reach the model.

In the functional models ``scan_en`` and ``scan_mode`` are held low, so they
have no arcs, and neither has ``scan_out``, which is held low outside scan
mode. The shift models leave
``scan_en`` free and hold ``scan_mode`` high. OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so with ``scan_en`` held
high every register behind a gate would drop out of the model, the ends of
most chains with them. The shift models therefore also hold the functional
arcs at the shift period, which the chip may ignore.

``make handoff-readback`` checks the model and the abstract together. A small
top places the abstract and times ``ems`` from ``ems_func_ss.lib`` (from
``ems_func_ff.lib`` with ``READBACK_CORNER=fast``) with propagated clocks and
the same budgets, counted from the reference register. It fails when the
worst slack at any interface differs from the block's own at no derate by more
than 10 ps, and prints the figures with the 5% derate beside them. On the
routed database of the run of record's fourth attempt it passed all 22 checks
at SS and at FF; the largest difference was on the hold of ``scmd``'s
outputs, where the top reads 4.1 ps (SS) and 4.0 ps (FF) less slack than the
block, so the model is pessimistic there. Every input agreed within 0.1 ps.
On the first attempt's database the same difference was 8.5 ps, and on the
stand-ins from before routing every output was within 0.9 ps.

Abstract
--------

The abstract blocks every layer that the block uses over the extent of its
shapes: M1 to M7 and the threshold-voltage layers, over the full height and
from the west edge to the east end of the core. The chip may therefore route
over the block on no layer, and reaches the pins from outside the south and
west edges on the pins' own layers. The north and east edges have no pins,
so neighbours and chip wiring may abut there.

What the views leave out
------------------------

- The SRAM views are typical only. Inside the block their delays carry a 10%
  derate at every corner, so the block's own timing through a macro is an
  estimate. A flat timing of the chip from the netlist and SPEF needs the
  same derate, which ``ems_func.sdc`` holds.
- The kit has one set of extraction rules, so the SS and FF SPEF are alike.
- The models carry no power, no internal paths and no crossing between
  ``mclk`` and ``rclk``. The crossings of the register port and the resets
  are inside the block and covered by its own sign-off.
- The abstract carries no antenna data. ASAP7 has no antenna rules.
- The GDS holds the SRAMs as empty cells, because the kit has no layout for
  them. LVS treats them as black boxes.
- The netlist has no supply connections and no filler cells.
- The database behind the views misses hold on one scan input at SS and TT
  and on 15 endpoints at FF (worst -16.9 ps), and has 8 pins over the slew
  limit at SS (README, Status). These stand with the block's open items.
