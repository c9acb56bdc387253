Run of record, sixth attempt
============================

``make gds`` from a clean clone of c7eea17 on 2026-12-26, with ``build/``
empty on a new machine (the fifth attempt's cache did not survive the
change of machine). RTL of c7eea17: the first six mends after de58c86
(runs/rtl_mends.rst), without the three of the review that followed, which
are in 5843688. Platform to scan ran with ``THREADS=8``; the run was
stopped early in placement and started again with ``THREADS=11``, which
reused platform to scan by the hash of their inputs. The run was stopped in
the clock-tree stage, a minute after its start to land within the session, so this attempt has no routed
database and no sign-off.

Setup is at SS in func on the flow's own estimate (placement parasitics,
signal wires at 1.27 times), as in the fifth full pass.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (ps)
     - notes
   * - synthesis
     - 6 min
     -
     - 131,747 cells (128,811 for the fifth full pass's RTL), 27,868 um2
   * - floorplan, grid, scan
     - 3 min
     -
     - 59.0% at floorplan (58.2% before); 4 reset synchronizer flops left
       out of the chains, as before
   * - global placement
     - 71 min (11 threads)
     - -416.4 (TNS -839.5 ns)
     - 31,362 um2 (66%); 979 routability iterations
   * - repair after placement
     - 108 min
     - -427.5 at its start, -66.7, -17.9, -1.6 and +0.1 after setup calls 1 to 4; -21.1 (TNS -247.8 ps) after legalization
     - 362 buffers in 188 nets for slew and fanout; hold -0.3 ps with ideal clocks; 114 pins up to 6 ps over the 320 ps slew limit, most of them on the scan enable's nets; 31,495 um2 (66%)

Global placement came out 67 ps worse than the fifth full pass's (-349.4
ps), on 2.3% more cells. Its worst paths end in the tracker's
``slot_owned`` registers, from ``lookup_hit`` through the T2 decision and
the slot claim. After the repair's first setup call the worst endpoints
were the retry queue's new hold marks (``free_map``, ``head_exempt``), and
after the second the tag cache's way registers.

The repair took 108 minutes against 25 in the fifth full pass, and four
setup calls where two had served: it started from 8,384 violating
endpoints. Legalization then lost 21 ps (the fifth full pass lost 2), on a
path from ``lb_read_cw_reg`` into a line-buffer macro:

::

   Startpoint: lb_read_cw_reg (rising edge-triggered flip-flop clocked by mclk)
   Endpoint: u_line_buffer/u_bank_0/u_cw_0/u_macro
                                -21.1   slack (VIOLATED)
   tns max -247.8
   wns max -21.1

The clock-tree stage repairs setup again after the tree, so these figures
are a start, not a verdict. Nothing after the repair stage ran: no tree, no
route, no ECO, no sign-off.
