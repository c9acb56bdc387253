Fifth full pass: restructured RTL to the routed block
=====================================================

The RTL restructured for setup (3a32a05, 44 tracker entries, 128,811 cells
after synthesis) through the closure flow of c5da79c, with the chain reorder
by clock leaf in the clock-tree stage. Each stage ran as ``make STAGE
THREADS=8`` in ``build/flow/ems``, which reused the earlier stages by the hash
of their inputs. Synthesis to repair ran on 2026-12-24 before the clock-tree
stage; the tree, routing and the ECO ran later that day on the same committed
flow files.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - synthesis
     - 5 min
     -
     -
     - 128,811 cells
   * - global placement
     - 47 min
     - -349.4 (TNS -535.2 ns)
     -
     - 30,483 um2 (64%)
   * - repair after placement
     - 25 min
     - -41.5, +0.2 after calls 1 and 2; -1.7 (TNS -27.1 ps) after
       legalization
     - -4.1 (ideal clocks)
     - 283 buffers in 157 nets for slew and fanout, 30,554 um2 (64%)
   * - clock trees
     - 42 min
     - -352.2 as built (TNS -229.9 ns); -56.4, +0.1 after calls 1 and 2;
       -23.1 (TNS -43.4 ps) after hold repair and legalization
     - -94.4 as built; +2.3 after repair
     - 4,384 hold endpoints, 4,518 hold buffers (+1.5% area), 3 mended;
       legalization placed every cell; 32,074 um2 (67%)
   * - global route
     - 6 min
     - -73.7 (TNS -20.1 ns); -186.6 (TNS -91.6 ns) after electrical repair
     - -32.1; -25.0
     - no overflow, 1.94 m of global wire; 208 buffers in 94 nets for 86
       slew, 9 fanout and 5 capacitance violations
   * - detailed route
     - 70 min
     - -246.6 (TNS -139.5 ns) on the extraction
     - -32.3
     - 0 violations after the eighth iteration (70,538 after the first),
       1.65 m of wire, 1.95 million vias, no antenna violation, 28.3 GB peak;
       669 pins over the slew limit at SS

The chain reorder in the tree stage put 22,295 of the 26,825 shift hops on
one clock leaf (4,418 before) and grew the scan wire from 36.6 to 108.0 mm.
Hold repair then needed 4,518 buffers for 4,384 endpoints, against 14,474 in
the fourth pass, and the detailed placement after it placed every cell. The
tree's mean ``mclk`` register latency was 427.1 ps at SS and 267.4 ps at FF.

Electrical repair at global route
---------------------------------

The route stage's electrical repair took setup at global route from -73.7 to
-186.6 ps. The worst path after it runs through ``fanout38049``, a BUFx2 that
the repair inserted for the fanout limit of 64 and that drives 64 loads
(52 fF, 345 ps slew, 150 ps)::

     64   52.1  330.4  150.2  808.5 ^ fanout38049/Y (BUFx2_ASAP7_75t_L)
     31   24.4  156.9  137.9  946.4 ^ place29090/Y (BUFx2_ASAP7_75t_L)

The stage repairs no setup after it, so the routed block starts the ECO at
-246.6 ps. The same electrical repair on the tree of the scan hop buffer trial
(runs/chain_leaf.rst) went from -82.1 to -137.0 ps with the same kind of
buffer on the same net. ``repair_design -buffer_gain 4`` is reported as
obsolete by the installed OpenROAD and crashed in ``resizeToCapRatio`` on that
database, so it is no way out. The stage is left as it is in this pass. The
ECO's electrical and setup repair mends these buffers on extracted wires.

ECO
---

The first ECO run repaired the routed block on its extraction in 65 minutes:
20 clock nets split, electrical repair of 123 slew violations (160 buffers),
one setup call from -246.6 to +2.9 ps, and 1,127 hold buffers (2 mended). It
then routed the 5,160 nets whose pins had changed and stopped six minutes into
the detailed route::

  [ERROR DRT-1231] Pin u_data_pipe\/d2_codeword\[244\]_reg/SE does not have access point

The net on that pin kept its wires, and a new cell beside the flop left its
pin no access point among them. The stage wrote nothing, so its repair was
lost. The ECO now captures the router's messages, removes the wires of each
net named in a DRT-1231 message, and routes again, up to five times, and it
writes the repaired database before the route (``eco_timing_unrouted.odb``).
The stage was started again from the routed database with that change. It
repeated the same repair to the same figures, stopped on the same pin, routed
again with that net's wires removed, and stopped twenty minutes later, in the
third iteration, on another scan-enable pin::

  ECO route attempt 1: u_data_pipe\/d2_codeword\[244\]_reg/SE without access point, wires of net32424 removed
  [ERROR DRT-1231] Pin u_fill_path\/beat_data\[558\]_reg/SE does not have access point
  ECO route attempt 2: u_fill_path\/beat_data\[558\]_reg/SE without access point, wires of net32584 removed

Both pins are SE pins of flops on scan-enable nets that kept their wires. The
incremental route of the 5,160 changed nets had 41,169 violations after its
first iteration, against 70,538 for the whole block in the route stage. The
third attempt got past both pins but did not converge. Its violations fell
from 43,093 after the first iteration to 17,072 after the sixth and stayed
there, to the 64th and last, mostly shorts and spacing on M2 to M6 (1,945
shorts on M2, 1,912 on M4). The router does not rip up the wires that the
unchanged nets kept, so a change of this size among kept wires cannot be
routed clean. This is also the likeliest cause of the 4.5 million violations
of the second pass's trial, which kept the other nets' wires in the same way.

The session then stopped with ``wrong # args`` after the route and wrote no
database. The ECO script had been edited in the working tree while the session
ran, and OpenROAD reads a script as it runs it, so it read the changed file
from the old offset. The route's figures above stand; nothing after them ran.

The ECO now removes the wires of every signal net but the clocks and routes
them all along their global routes, as the third pass did, and a pin still
without access point loses its net's wires before the route starts again. It
has not run. The slew round after it repairs what the new wires leave.

Electrical repair without the fanout limit
------------------------------------------

On the tree of the scan hop buffer trial, the route stage's global route and
electrical repair were run twice more in scratch sessions (3 threads, not
routed further). Without ``set_max_fanout 64`` the repair inserted 162
buffers in 80 nets for the 80 slew violations and no fanout buffer:

.. list-table:: Setup at SS at global route, electrical repair of the route stage
   :header-rows: 1

   * - figure
     - before the repair
     - repair with the fanout limit of 64 (the flow)
     - repair without a fanout limit
   * - WNS
     - -82.1 ps
     - -137.0 ps
     - -79.5 ps
   * - TNS
     - -12.6 ns
     - -30.7 ns
     - -19.0 ns

The flow keeps the limit at the route stage for this pass, since changing the
stage would discard the routed database that the ECO starts from. The ECO sets
the same limit and repairs setup after it.
