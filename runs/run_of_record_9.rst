Run of record, ninth attempt
============================

The RTL of f3f6533, from the eighth attempt's stitched database
(runs/run_of_record_8.rst): its platform, synthesis, floorplan, grid, scan,
placement and stitch stages, copied into an empty cache, where ``make`` found
their inputs unchanged. The repair stage and everything after it ran anew with
the flow of 7403848, in which the repair stage gives ``scan_en`` no input delay
(flow/scan_en.tcl), as the tree, route and ECO stages do; the eighth attempt's
repair stage had timed it at the func constraints' 625 ps. The route stage
runs with the global route adjustments of 93d359e (0.15 on M4, 0.05 on M6).

Commands, in a separate worktree with ``build/`` on the new cache: ``make
cts THREADS=4`` from 18:05 on 2026-12-27, with the repair change in the
working tree before it was committed (7403848 holds the same files), then
``make gds THREADS=8`` at 93d359e. The
placement that this attempt reuses ran at 11 threads (``make gds
THREADS=11``); the thread count is not among a stage's inputs, and a rebuild
repeats global placement exactly only at that count.

Setup is at SS in func on the flow's own estimate (placement parasitics,
signal wires at 1.27 times), as in the eighth attempt.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (ps)
     - notes
   * - repair after placement
     - 146 min (4 threads)
     - -77.3, -53.5, -39.8, -26.4 and -1.5 after setup calls 1 to 5;
       -32.9 (TNS -8.1 ns) after legalization
     - 4,965 violating endpoints at the start of setup repair (13,035 in the
       eighth attempt, most of the difference scan enable pins); the same
       559 buffers in 272 nets for slew and fanout; 31,880 um2 (67%)
   * - clock trees
     - 136 min (4 threads)
     - -335.1 as built (TNS -113.6 ns); -179.5 (TNS -103.2 ns) after
       electrical repair; -91.0, -82.7, -73.3 and -72.0 after setup calls 1
       to 4 (no reconvergence pessimism removal); -35.7 after the second
       electrical repair, pessimism removal on; -142.5 (TNS -17.0 ns) after
       hold repair, hold 0.0 ps
     - the eighth attempt: -348.8 (TNS -176.6 ns), -246.1 (TNS -164.0 ns),
       -126.1, -109.3, -94.5 and -93.0, then -56.3 (TNS -6.1 ns) and -95.2
       (TNS -11.4 ns); 3,378 hold endpoints, 3,282 hold buffers (3,365 and
       3,273); 33,355 um2 (70%)

The worst path after legalization in the repair stage runs from
``event_busy_reg`` into the retry queue's free map (``free_map[117]``),
through the pick that the walker's flags and the credit gate hold.

Hold repair took setup from -35.7 ps to -142.5 ps here, against -56.3 to
-95.2 ps in the eighth attempt, so the ninth attempt ends the tree stage
behind the eighth for all its better setup calls. Both end on the same path:
from ``fill_done_valid_reg`` through the uncorrected-error counter's
increment, 20 OR gates in a row, into
``u_registers/ecc_uncorrected_count[18]_reg``. Here the launching register's
output drives three loads at 90 ps of slew and the first OR3 of the chain
takes 144.5 ps (85.4 and 116.7 ps in the eighth attempt); that is a sizing
that the route stage's ECO can take up. Why hold repair cost this tree 60 ps
more than the eighth's was not traced.

The route stage (``make gds THREADS=8``, started at 22:47) routed globally
with no overflow after 18 extra iterations, in 17 minutes, with 2.22 m of
wire; the global route's estimate gives -347.1 ps (TNS -37.2 ns) and hold
-85.7 ps at FF, with 737 pins over their slew or capacitance limit, the worst
at 710 ps of slew, among them scan enable pins of the response queue at
487 ps. The stage repairs nothing at global route; the ECO's electrical
repair works on the extraction after detailed route. The same reading of the
eighth attempt's tree database, with the same adjustments, gave no overflow,
-452.9 ps (TNS -38.0 ns) and hold -50.7 ps (a global route and timing report
outside the flow, on 4 threads). The seventh attempt's global route read
-81.6 ps. Why these two read so much worse at global route than after their
tree stage was not traced.

Detailed route started at about 23:09. Its first iteration ended with 91,060
violations after 21 minutes at 28 GB (the seventh attempt's: 83,970), and
the run was stopped at 23:32, before landing. The stage had not written
``route.odb``, so the next run starts the route stage again from ``cts.odb``.
