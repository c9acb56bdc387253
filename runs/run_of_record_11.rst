Run of record, eleventh attempt
===============================

``make stitch THREADS=10``, then ``make cts THREADS=12``, in the main
checkout on 2026-12-29, with ``build/`` on an empty folder: the RTL of
4c73d5c (the chain walker's tokens, with the record address formed from a
registered index) and the flow of a86c357, with the tree stage of 81a665b from its second start. The attempt follows a run of
``make signoff`` from a clean checkout of f31395d, on two machines, that
exited with status 2 in the tree stage:

::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 197 DPL-0036
    elapsed 1179.81 s, peak memory 4038588 kB
    make: *** [flow/backend.mk:10: cts] Error 1

Line 197 of the tree stage was its legalization after the tree is built,
with a site of padding on each side of every cell. The repair stage already
fell back to legalization without padding when the padded one failed
(fb702d7); the tree stage had no such fallback. In a86c357 every
legalization of the flow (the repair stage, both of the tree stage, the
ECO, eco-fix and the port skew stage) goes through one procedure,
``legalize`` in flow/scripts/legalize.tcl, which tries the padding, falls
back to none, and stops the stage only when that fails too (seen to fail
so on a database without rows). The same commit lets global route end with
overflow (``-allow_congestion``, where the eighth attempt stopped with
GRT-0116) and has flow/scripts/reroute_drc.tcl report the violations that
its route leaves instead of stopping the port skew stage, so that the
flow reaches sign-off, whose routing and drc checks count what is left.

Setup is at SS in func on the flow's own estimate (placement parasitics,
signal wires at 1.27 times).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (ps)
     - notes
   * - synthesis
     - 8 min
     -
     - 149,543 cells, 30,986 um2 (17800b1: 151,750 and 31,106)
   * - floorplan, grid, scan
     - about 3 min
     -
     - 65.5% at floorplan; 34,467 flops in 16 chains after stitching
   * - global placement
     - 97 min (10 threads)
     - -424.6 (TNS -1,372.6 ns)
     - 35,040 um2 (74%); the standard cells at 90.4% of the free area,
       target density raised from 0.60 to 0.91; 1,237 iterations, 10 of
       them routability iterations, final weighted congestion 1.303 (tenth
       attempt 1.277); destrand moved 497 cells
   * - repair after placement
     - 2 h 39 min (12 threads; repair_timing used about 4 cores)
     - -482.0 at the first setup call (4,511 endpoints); -138.1, -89.3,
       -8.3 and 0.0 after calls 1 to 4; -19.7 (TNS -2.3 ns) after
       legalization
     - padded legalization failed on 316 cells (``DPL-0036``), and the
       stage legalized without padding (max displacement 27.3 um); hold
       +0.3 ps with ideal clocks; 607 pins over the slew limit (worst
       396.4 ps, the response queue's scan enable pins), none listed over
       capacitance or fanout; 35,240 um2 (74%)
   * - clock trees
     - started at 07:51, stopped at 08:00 (below) and started again
     -
     - legalized after the tree without padding (323 cells unplaced with
       it); -1,595.2 ps (TNS -825 ns) on the built tree; its repairs had
       not ended when this was written

The repair stage's own log shows the fallback:

::

    [INFO DPL-0034] Detailed placement failed on the following 316 instances:
    [INFO DPL-0035]  u_writeback_path\/order\[35\]\[0\]_reg
    [ERROR DPL-0036] Detailed placement failed.
    legalize: detailed placement with padding failed (DPL-0036), legalizing without it
    legalize: legalized without padding
    Design area 35240 um^2 74% utilization.
    tns max -2290.9
    wns max -19.7

With the record address formed from the registered index, the stage ends
at -19.7 ps, where the tenth attempt ended at -277.9 ps on the wake queue's
head select. The worst path now runs from ``lookup_hit[3]_reg`` to
``u_tracker/tags[38][0]_reg`` through 28 cells, 13 of them placement and
repair buffers, since the units that it crosses are spread over the block.

The placement (``doc/img/placed.png``, drawn from this stage's database by
``flow/scripts/dump_instances.tcl`` and ``flow/scripts/picture.py``) is
much as in the tenth attempt: the chain walker, in crimson, fills the
middle of the south half and a block by the east edge, and the fill path
is pressed into a strip along the south edge.

Trial of the tree stage's legalization
--------------------------------------

So that the tree stage's first legalization was seen before the stage of
record reached it, a trial ran in a folder of its own, with 4 threads:
the stitched database, repaired with ``repair_design`` alone (no setup
calls) and legalized by ``legalize`` (whose padded attempt failed on 318
cells), stood in for ``repair.odb``, and the tree stage of a86c357 ran on
it with ``CTS_TREE_ONLY=1`` (``make cts-tree``'s setting), which stops after
the legalization that failed at line 197. The tree, the clock gate copies
and the chain order took the legalizer's count from 157,181 to 162,597
cells. With the legalizer's default search (about 27 um each way) both
attempts failed:

::

    Total Placement Failures:       1714
    [ERROR DPL-0036] Detailed placement failed.
    legalize: detailed placement with padding failed (DPL-0036), legalizing without it
    Total Placement Failures:         72
    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 197 legalize: detailed placement failed without padding too (DPL-0036)

The padded attempt took nearly half an hour to fail, the one without padding
at most 5. The fallback alone therefore does not carry the tree stage. The
stage of record, which had reached the same legalization, was stopped, and
the legalization after the tree now searches 100 um across and 50 um up or
down, as the stage's last legalization already did (where the fourth
attempt's front end had failed on three cells by a corner). The stage of
record was started again on that, at 08:00, and the trial too.

With the wider search both legalized after the tree without padding, the
padded attempt failing first (after about 50 minutes) on 323 cells in the
stage of record and 322 in the trial:

::

    Total Placement Failures:        323
    [ERROR DPL-0036] Detailed placement failed.
    legalize: detailed placement with padding failed (DPL-0036), legalizing without it
    Total Placement Failures:          0
    max displacement           32.8 u
    legalize: legalized without padding
    mean register latency mclk slow: 477.6 ps
    mean register latency mclk fast: 289.4 ps
    tns max -825056.8
    wns max -1595.2
    worst slack min -69.8

The stage of record then went on to its electrical, setup and hold
repairs. Its setup on the built tree before them, -1,595.2 ps at SS (TNS
-825 ns), is far beyond the repair stage's -19.7 ps; its path was not read
before this record was written, and the stage had not ended. Its
electrical repair (1,239 slew and 6 fanout violations found, 2,669 buffers
inserted in 1,241 nets) took it to -983.6 ps (TNS -606 ns), and at 09:03,
when the session was landed, its first setup call stood at -294.8 ps in
iteration 550 with 7,531 violating endpoints, the worst on
``u_chain_walker/chain_word[7]_reg``. The session's end stops the stage
there; its hold repair, its last legalization and the later stages did not
run. On the
trial's tree database (no setup calls before the tree, read with placement
parasitics at SS in a session of its own) the worst path runs from the wake
queue's ``read_pointer[0]_reg`` through its 72-entry head select into
``u_chain_walker/chain_word[7]_reg``, at -1,435.5 ps, with x1 cells driving
20 to 30 fF at slews of 300 to 480 ps: the head select still feeds the
chain word in one cycle, as it fed the record address before 4c73d5c.

What was not run: the end of the tree stage, route, ECO, port skew, finish, GDS and sign-off of the
layout. The function checks of sign-off (lock, design, bench, coverage and
mutants) ran on the files of a86c357 (RTL 4c73d5c, `-j 4`) and passed:
bench 16 of 16, lines 99.1% and branches 98.6% by the bench of record,
mutants 93.3% over all and 85.0% in control by the bench of record, the
survivor the response queue's ``three_free`` reset value as before.
