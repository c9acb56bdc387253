Run of record, fifth attempt
============================

From a clean clone of 82f8b31 on 2026-12-26, with ``build/`` on a copy of
the fourth attempt's cache (runs/run_of_record_4.rst): RTL de58c86, every
stage up to the ECO's timing round reused by the hash of its inputs. Here
ran the ECO's second round (``ECO_SLEW=if-missed``, the default, which the
fourth attempt had skipped), its touch round, and the new port skew stage
(flow/port_skew.tcl; its run of record is that of 8d6c459, after three
runs of earlier versions described below, each pulled into the clone before
its run). ``make eco-slew THREADS=12``, ``make eco THREADS=8``, ``make
port-skew THREADS=12``, then ``make gds THREADS=12``.

Setup is at SS in func, hold at FF, on the flow's own figures unless the
line says sign-off.

ECO, second round
-----------------

The round read the timing round's routed database on its extraction:
setup -59.8 ps, hold -17.6 ps, 12 pins over the slew limit, worst register
clock pin slew 65.8 ps at SS. ``repair_design`` found 29 slew violations on
its estimate (14 buffers in 27 nets, 2 resized), three setup calls worked
on 221, 159 and 121 endpoints, and 88 hold buffers went in for 384 hold
endpoints. 636 nets had changed pins, and the whole block was routed again
(143,581 signal nets): 0 violations after the eighth iteration, 55 minutes,
37.6 GB peak.

The touch round read it at setup -46.8 ps, hold -2.6 ps and 17 slew
violations; 26 threshold swaps took setup to -1.5 ps (TNS -6.4 ns over 9
endpoints), with hold and slews unchanged. The round's repair left the slews
because its estimate puts those nets well inside the limit: the worst,
``_193729_/A`` at 360.6 ps, is on a 36 um net from ``swb_data[410]_reg/QN``
whose extracted wire is 24.8 fF, which a flop's QN drives at 338.8 ps.

Port skew stage
---------------

Sign-off's clocks check holds every register on a port path within 62.5 ps
(5% of the period) of the mean register clock arrival, at every corner. The
fourth attempt missed that by 22.4 ps at SS; tracing its sign-off sink
arrivals by the clock gate above each port register (scratch scripts on
that attempt's final database) showed that only six gated subtrees were
late, all in the same branch: ``_220558_copy_1..3`` (640
``u_fill_path/beat_data`` registers in all, 563 to 568 ps against a mean of
483.2) and ``_220557_copy_8/10/11`` (``swb_data``, 546 to 552 ps). Their
gates hung on two split buffers of the ECO's clock split below a delay
buffer (``delaybuf_72_mclk``), 18 levels from the clock port against 15 for
their neighbours. On the early side, ``scmd_write_reg`` was 63.1 ps before
the mean and most of ``scmd_addr`` 59 to 62 ps, below gate ``_220631_``.

The stage (flow/port_skew.tcl) judges each clock gate at SS on the
extraction. On this attempt's ECO database (flow extraction; 1,674 port
registers, 1,480 of them below 32 gates) it read a worst offset of 108.2 ps
and 296 registers beyond 62.5 ps (the ECO's second round had added one more
split level above the fill-path gates). It moved:

- ``_220558_copy_1``, ``_copy_2``, ``_copy_3``: two levels up, onto
  ``delaynet_72_mclk`` (predicted 29 to 35 ps from the mean);
- ``_220557_copy_8``, ``_copy_10``, ``_copy_11``: one level up, onto the
  same net (27 to 34 ps), which left ``clkbuf_split48382`` without a load,
  so it was removed;
- ``_220557_``: one level up onto ``clknet_leaf_150_mclk`` (-4 to +4 ps);
  its split buffer was removed likewise;
- ``_220631_``: one ``BUFx12f`` ahead of its clock pin (predicted -46 to
  +28 ps).

One delay cell on ``srb_data[155]``'s input path went from ``HB4xp67`` to
``HB3xp67`` for setup (-23.8 ps after the move, hold at 179.8 ps). Six nets
over the slew limit got a buffer each (three beside a weak driver, three
midway along a long wire), and 27 hold buffers went in. On the moved
database before its route the worst offset was -52.8 ps.

The first run of the stage (3261951, one routed round) ended its detailed
route with 800 violations that 60 further iterations did not reduce (428
shorts, 205 end-of-line keep-outs, most around new hold buffers near the
core's east edge, x 300 to 330 um), and on its extraction read setup
+6.0 ps, slews 0 and a worst port offset of 53.8 ps, but 70 hold misses at
FF down to -15.0 ps, all ``u_writeback_path/held_data`` below gate
``_220585_copy_6``: the six gates moved onto ``delaynet_72_mclk`` loaded
it, and the subtree that stayed below ``clkbuf_split48383`` came about
15 ps later. A scratch session that destroyed the wires of the 343 nets in
the router's report and routed again ended with 0 violations in six
iterations. Hence 0b2969e: every route in the stage must end clean (the
reported nets routed again, up to twice, else the stage stops), and a hold
round follows the move round on the moved database's own extraction.

The third run (9fa8545) crashed in the timer right after its first setup
swap (an assertion in the timing graph's edge table): the swap loop read
paths that had been found before a swap. 8d6c459 takes the endpoints'
names first and finds each path again after a swap; that fourth run is the
one of record.

Fourth run of the stage (8d6c459, ``make port-skew THREADS=12``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Move round: the same moves, swap and slew buffers as above, 27 hold
  buffers; 35 new or resized cells, 74 changed nets. Its detailed route (3
  restarts for pins without access points, each losing the wires of one
  scan-enable net) stopped at 25 iterations with 800 violations; the
  reroute session removed the wires of the 343 nets in the router's report
  and routed them again: 0 violations in six iterations.
- On the moved database's extraction: setup +6.0 ps, hold -14.0 ps (66
  endpoints), 0 slew violations, worst port register offset 52.9 ps from a
  mean of 488.9 ps, none beyond 62.5 ps.
- Hold round: 53 hold buffers for 87 endpoints; its route ended with 0
  violations in four iterations, so the reroute session had nothing to do.
- Report on the extraction of ``port_skew.odb``:

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - ECO database as read
     - ``port_skew.odb``
   * - setup at SS (ps)
     - -1.5 (9 endpoints, TNS -6.4 ns)
     - +6.0 (none failing)
   * - hold at FF (ps)
     - -2.6 (1 endpoint)
     - +8.2 (none failing)
   * - slew violations
     - 17
     - 0
   * - worst port register offset from the mean at SS (ps)
     - 108.2 (296 of 1,674 beyond 62.5)
     - 52.9 (none beyond)
   * - mclk setup skew at SS (ps)
     -
     - 294.5

Finish and GDS
--------------

``make gds THREADS=12`` in the clone then ran finish (473,796 fillers,
power grid connected, 0 antenna violations, 32,988 um2 at 69%) and the GDS
stage, and ``make picture`` redrew doc/img/routed.png from that GDS.

Partial sign-off
----------------

A full sign-off run takes about 1 h 45 min here and could not end within
the session, so two partial runs were made on the final database and GDS,
each with its own ``--out``:

- ``signoff run signoff/ems.toml --only timing --out build/signoff-timing
  -j 14``;
- ``signoff run signoff/ems.toml --only routing,antenna,drc,lvs --out
  build/signoff-layout -j 8``, which ended ``SIGNOFF PARTIAL ems (not signed
  off): 3 passed; not applicable: antenna``: routing 7 of 7 (1.7748 m of
  wire), DRC 3 of 3 (the deck on 99 of the die's 495 windows; 47,139 markers
  in 16 rules that stock blocks break too, not judged), LVS 7 of 7 (SRAMs as
  black boxes; no device extraction in this kit).

Timing group, from its reports (``timing/MODE/CORNER/sta.tsv`` and the
``*.rpt`` files):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +24.8
     - +218.4
     - +309.3
   * - setup, shift (ps)
     - +615.6
     - +733.6
     - +799.6
   * - hold, func and shift (ps)
     - +24.6
     - +12.6
     - +5.3
   * - worst slew (ps, limit 320)
     - 304.9
     - 285.9
     - 276.3

Its check lines: parasitics PASS (3 of 3), corners PASS (11 of 11), slack
FAIL (42 of 43) and electrical FAIL (13 of 14), each only with "nothing
fails under the pending row ...: remove the row"; both rows are removed.

The clocks, sdc, constrained and exceptions checks wait on the timing
audit, which took 70 minutes in the fourth attempt's sign-off; started at
05:21, it had not ended when the session had to close, and the run was
stopped (so the timing group has no verdict line). Read from the run's
``sta.tsv`` files (each register clock pin's arrival, and the ``reference``
mean) with the fourth attempt's sign-off list of 1,682 port registers (the
stage added no register), the worst port register is
``u_fill_path/beat_data[105]_reg`` at 51.9 / 39.6 / 33.1 ps from the mean
(484.0 / 363.1 / 295.3 ps) at SS / TT / FF, none beyond 62.5 ps, and the
worst register clock pin slew is 52.0 ps at TT (57.6 at SS). These are
readings of its reports for tracing, not sign-off's verdict: the
``ems:clocks`` row stays until a run judges it.

Hand-off
--------

``make handoff THREADS=4 HANDOFF_RUN="run of record, fifth attempt, flow
8d6c459"`` wrote the 16 views and the manifest from the final database (its
GDS copy passed the layer check: nothing on M8, M9, V7, V8, V9), and ``make
handoff-readback`` passed 22 of 22 checks at SS (the top's nominal figures
within 2.9 ps of the block's, on the ``mrsp`` outputs' max) and 22 of 22 at
FF (``READBACK_CORNER=fast``, within 3.7 ps, on the ``scmd`` outputs' min).
