# Mawlamyine-EMS

Mawlamyine-EMS is the tagged-word memory-semantics controller for one DDR5-6400
channel. Every 64-bit word of memory carries a 4-bit tag (full, forward, trap,
waiters), and the block settles load, store, load-when-full, store-when-empty,
fetch-add and privileged operations against it, follows forwarding pointers,
keeps waiter chains in memory, and moves whole ECC-protected lines to and from
the channel scheduler. It is one flat block, `ems`, with 14 SRAM macros, in
ASAP7 on a seven-metal stack (M1 to M7) at 800 MHz.

![Routed block, M2 to M7](doc/img/routed.png)

The routed block of the third full pass (RTL 9b686db, flow 9cc82ce), drawn
from its GDS by `make picture`: M7 straps and signal wires in magenta over the
line-buffer macros at the north-east, M6 in lilac, M5 in orange, M4 in green.
The placed picture with flops coloured by unit is in `doc/img/placed.png`.

**RTL freeze:** commit 9b686db. The die is 325.89 x 149.31 um (core 323.73 x
147.15 um, 2.2:1, long edge south), from the frozen netlist's area at 51.3%
starting utilization (doc/plan.rst, Outline and RTL freeze).

**Status: not signed off.** The last full pass, the third (`make signoff`
from a clean checkout, flow 9cc82ce, runs/third_full_pass.rst), reached GDS
and gave `SIGNOFF OPEN ems (not signed off): 25 passed; open: rtl,
electrical, goals`. Setup and hold were met in both modes at every corner. It
missed the slew limit on 34 to 42 pins, the RTL proof and the two line rates,
and the own four-state run failed on its final netlist. The open items are
listed in `signoff/pending`.

Since that pass the design has changed, with a reason named in each commit:

- RTL: line-buffer slots allocated apart from tracker entries, fills held a
  cycle behind D0 reads, and 44 tracker entries. The bench meets all five
  throughput goals (runs/line_rates.rst). Four faults found by the new
  recovery run are fixed (a `SCRUB` on a poisoned line, a poisoned waiter
  record, a `SCRUB` behind a `SCRUB`, and a stale waiters bit). The command
  picker, tracker allocation, retry queue, chain walker and data-pipe adder
  were then restructured for setup at 44 entries, cycle for cycle and proven
  equal to the older modules (3a32a05); synthesis gives 128,811 cells. On that
  RTL sign-off's lock, design, bench (16 of 16), coverage and mutants checks
  pass. The one mutant of the restructured logic that survived, in the tracker's
  allocation prefix, is now caught by a directed case of the review run. The
  data pipe's survivor is caught only by an extra bench that counts the
  line-buffer macro reads, which does not count at a release (Known
  weaknesses).
- Flow: each `scan_out` is held low outside scan mode, fanout is limited to
  64 from repair on, setup repair is called again while a call gains 5 ps,
  the clock-tree stage clones every clock gate of more than 64 registers per
  placement group (runs/clock_tree.rst), hold repair runs one pass and mends
  what it leaves with delay cells at the endpoint pins, the ECO routes every
  signal net but the clocks again after its repair and repairs the slew of
  the new wires in a second round, and make signoff's own checks start no
  flow stage.

The fourth full pass (runs/fourth_full_pass.rst) took the 44-entry RTL before
the restructuring to the tree stage, where hold repair inserted 14,474
buffers, mostly on shift hops between chain neighbours on different clock
leaves, and legalization failed on 772 cells. The tree stage now reorders
each chain by clock leaf once the tree is built (runs/chain_leaf.rst). The
fifth full pass (runs/fifth_full_pass.rst) took the restructured RTL through
that stage with 4,518 hold buffers and a clean legalization (-23.1 ps at SS
on placement parasitics, hold +2.3 ps at FF), and routed it with no
violation. The route stage's electrical repair left -246.6 ps on the routed
extraction, through BUFx2 fanout buffers of 64 loads that it inserted. The
ECO repaired that to +2.9 ps with 1,127 hold buffers (on the flow's
extraction, before its route), but its route of the 5,160 changed nets among
the kept wires of the others stopped twice on pins without access point
(`DRT-1231`) and then stalled at 17,072 violations. The ECO now routes every
signal net but the clocks again; that has not run. A bound on the scan load
of the reordered chains (hops over 20 um buffered at the driving flop) ends
the tree stage at -0.3 ps instead of -23.1 ps on the same database
(runs/chain_leaf.rst); it waits outside the flow (commit 1d2f844) so that
this pass's routed database stays valid. The ECO, the final database,
sign-off on it and the run of record are the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| mclk setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | restructured RTL, fifth pass: -1.7 ps (TNS -0.03 ns) after placement and repair, -23.1 ps after the tree, -246.6 ps routed before the ECO, +2.9 ps after the ECO's repair (flow extraction, not routed after it); fourth pass (44 entries): -6.2 ps after five setup calls at placement, 0.0 after the tree, not routed; third pass: -25.2 ps (TNS -4.6 ns) after repair, ideal clocks; 0.0 after the tree (placement parasitics); -31.3 ps at global route; -66.5 ps routed before the ECO, +1.1 ps after it (flow extraction) | third full pass, flow 9cc82ce |
| hold at FF | slack >= 0 | -37.9 ps after the tree, -33.9 ps at global route, -38.4 ps routed, +4.0 ps after the ECO (flow extraction) | third full pass, flow 9cc82ce |
| clock skew and insertion delay | recorded | mclk 261.9 ps skew, 477.1 ps mean latency (418.4 to 526.0); rclk 86.6 ps and 147.2 ps, at SS on placement parasitics | `make targets` on the final database, third full pass, flow 9cc82ce |
| cells | 100,000 planned (locked), 50,000 estimated | 128,811 after synthesis with the RTL restructured for setup (127,171 before, 64% placed); third pass 102,670 at 32 entries, 127,648 instances routed | placement check of 8855d50; fourth full pass, ef923bc; third full pass, flow 9cc82ce |
| `TRACKER_ENTRIES` | 16 to 48 | 44, for a load round trip of 39.8 cycles | bench workload run with `make probe`, 878f6bb |
| outline | 2.2:1, long edge south, 50%; die at most 48,659 um2 (goal) | die 325.89 x 149.31 um (48,659 um2), core 323.73 x 147.15 um; 51.3% at floorplan, 62.4% routed in the third pass; the 44-entry RTL places at 64% | `make targets`, third full pass, flow 9cc82ce; closure flow trial, 2979a18 |
| SLVT share | at most 28% | 3.8% of instances | `make targets` on the final database, third full pass, flow 9cc82ce |
| static IR drop | at most 2.5% per rail | 1.09% VDD (7.65 mV), 1.14% VSS (7.97 mV); first pass 2.99% and 2.98% on the old grid | signoff ir, third full pass, flow 9cc82ce |
| power | recorded | 88.7 mW on the workload run (macros 63.2, clock 9.7, leakage 2.0 at TT); macro power is an estimate from Liberty | signoff power, third full pass, flow 9cc82ce |
| grid share of M5 / M6 / M7 tracks | recorded | 8.2% / 7.7% / 12.5% | `make targets`, third full pass, flow 9cc82ce |
| `word_ops_per_kcycle` | >= 990 | 995 | bench workload run, 878f6bb |
| `same_word_ops_per_kcycle` | >= 990 | 1000 | same |
| `read_lines_per_kcycle` | >= 990 | 994 at 44 entries with fills held behind D0 reads (776 at 32 entries before; runs/line_rates.rst) | same |
| `channel_lines_per_kcycle` | >= 990 | 1000 | same |
| `refusal_latency_max_cycles` | <= 8 | 6 | same |
| bench runs | 12 of 12 pass | 12 of 12 on the RTL, and the extra bench's `test=line_reads` (`make sim`, 13 of 13; sign-off bench 16 of 16 on the bench of 5796afa, also on that of 65d7bff); gatesim 12 of 12 on the synthesized netlist of the restructured RTL (128,811 cells) from three random starts and all ones, its final-netlist item in error since no final database exists; no final netlist since the third pass | signoff bench, 8855d50; signoff gatesim on the synthesis of 9663f5e |
| coverage | 90% of lines and branches | 99.3% lines (1,347 of 1,356), 98.9% branches (644 of 651), the same by the bench of record alone | signoff coverage on the bench of 5796afa (restructured RTL) |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30 caught over all ("2 others proved equivalent" in sign-off's words), 20 of 20 in control; 21 (`d1_writes` stuck at 1) is caught only by the extra bench's `test=line_reads`, so the bench of record alone, which is what binds at a release, catches 29 of 30 (96.7%); 105 is caught by `test=review,seed=1` | signoff mutants on the bench of 5796afa (restructured RTL; the mutants differ from those of 5b4f326) |
| four-state simulation | no unknown control output after reset | none in 417 cycles on the stitched netlist with the `scan_out` gates; the third pass's final netlist had `scan_out[0]` unknown from mclk cycle 4, and no final netlist has been run since | `make fourstate`, closure flow trial; third full pass, flow 9cc82ce |
| Murphi models | pass, with each fix seen to fail when off | 4 of 4 pass (longest 196 s), 24 of 24 counterexamples | `make model THREADS=2` on 4052b19 |
| routing | no violation | 0 after the ECO's route (router), 1.30 m of wire; signoff routing passes | third full pass, flow 9cc82ce |
| DRC | no class beyond a stock block's | passes | signoff drc, third full pass, flow 9cc82ce |
| LVS | clean | passes (SRAMs as black boxes) | signoff lvs, third full pass, flow 9cc82ce |
| setup, func, SS / TT / FF | slack >= 0 | worst 8.8 / 199.4 / 291.0 ps in func, 740.5 / 829.8 / 876.1 ps in shift (second pass -0.5 ps at SS in func) | signoff slack, third full pass, flow 9cc82ce |
| hold, func, SS / TT / FF | slack >= 0 | worst 10.1 / 7.9 / 0.05 ps, the same in shift | same |
| hold, shift, SS / TT / FF | slack >= 0 | met at every corner | same |
| slew | at most 320 ps | 37 / 34 / 42 pins over at SS / TT / FF in each mode, worst 349.6 ps at FF (`_144299_/B`), missed | signoff electrical, third full pass, flow 9cc82ce |
| GDS | nothing above M7 | nothing on M8, M9, V7, V8 or V9 | `make gds-check`, third full pass, flow 9cc82ce |

The run records are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ems` |
| `tb/` | self-checking top-level bench and its reference model |
| `model/` | Murphi models of the protocol, and behavioural models of the three macros |
| `flow/` | seven-metal platform build, Yosys and OpenROAD scripts, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for this project (model counterexamples) |

## Tools

The project needs the `signoff` command (the sign-off of record: only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout, Python 3, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. The
model checks need rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: a Yosys proof of the synthesis recipe on the response queue's write-phase logic (and of its failure without `-nofsm`), `signoff run signoff/ems.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan target check (also on a damaged copy, which must fail) |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement |
| `make gds` | everything after repair: clock trees, routing, ECO, fill, GDS |
| `make signoff` | the level to GDS, `signoff run signoff/ems.toml`, then every own check and its damaged-input twin |
| `make picture` | the routed block's picture in `doc/img/routed.png` |
| `make repair` | scan stitching, timing repair and detailed placement after global placement |
| `make fourstate` | four-state Icarus simulation of the synthesized netlist from reset |
| `make targets` | utilization, SLVT share, grid share, clock skew and pin order of a database (`DB=`) |
| `make sim` | builds the bench with Verilator and the line-buffer read counter of the extra sign-off bench, runs every run of `design.json` and that bench's run, and prints each run's verdict line; it fails when a run fails |
| `make model` | runs both Murphi models and every counterexample variant (about 18 minutes with `THREADS=2`, outside CI) |
| `make platform check-platform` | builds the seven-metal views and checks them for M8, M9 and their vias |
| `make handoff HANDOFF_RUN=NAME` | writes the hand-off views (GDS, abstract LEF, Liberty models, netlist, SPEF, SDC, pin order, scan chains, database) and their manifest into `build/handoff/` from the final database as it stands; it starts no flow stage |
| `make cts-tree` | the clock-tree stage up to the built tree, before setup and hold repair, written to `tree.odb` for `make clock-spread` |
| `make clock-spread DB= SPEF=` | the mclk arrival at every register, macro and clock-gate clock pin at SS and FF, by kind of sink and by clock gate, and the skew on the worst path into every register, on a database with its SPEF (or placement estimates without one) |
| `make probe` | the workload run with the tracker's entry-life and line-buffer port probes bound in (simulation only) |
| `make handoff-readback` | places the abstract in a small top and times `ems` from its SS model (FF with `READBACK_CORNER=fast`) against the block's own port slack at no derate |

`.ci/run` calls `make ci`. Set `THREADS` to pin the thread count.

## Known weaknesses

- The cell count (128,811 at 44 tracker entries) is 2.5 times the
  requirements' estimate and above the planned 100,000; the 44 entries that
  the load round trip needs, the 48-entry response queue and the chain
  walker's event and wake queues are the largest flop stores after the 640-bit
  fill and writeback stages and the fill hold register.
- The pipeline model has one macro a bank and two lines, so it does not reach
  a fill that arrives while the held fill of its bank writes, nor the cycle in
  which a fill, a D0 read and a waiting writeback read want one bank.
- ECC errors are counted per codeword, so one beat with errors in both
  codewords adds two.
- The tag-pipe and tracker RTL was drafted before the pipeline model had
  finished; the model's findings were applied afterwards.
- Hot lines are not kept resident as well as the plan's least-recently-used
  rule suggests: in one bench experiment a line touched every 8 operations
  among stores to new lines was read again 15 to 19 times in 75 touches. The
  interface promises no residency, so no test checks it.
- The bench flags every write beat that follows no write of its line since
  the line's last read or beat, but it matches beats to the model by content,
  so a repeated write still goes unseen when a write of an equal value races an
  early writeback of the line, or while woken loads on the line are unsettled.
- The bench reaches 99.3% of lines and 98.9% of branches. No run reaches the
  T2 branch that answers a fresh operation on a poisoned tracker entry at once
  (such operations now mostly park behind the line's pending re-decisions and
  get poison from the drain), nor a `SCRUB` whose request `rrst_n` takes away
  while it waits.
- With `d1_writes` stuck at 1 in the data pipe, a read forwards a codeword
  that already holds every write ahead of it, so no value changes, although
  the D0 read then skips its macro access and later grants move by cycles.
  The interface states no cycle timing that the moved grants would break, so
  the mutant is caught only by counting reads at the pins of the 64x256
  macros: 16 back-to-back loads of one codeword of a clean resident line must
  read its macro 16 times (1 with the mutant). The counter is bound into the
  macro model, and sign-off allows no bind in the bench of record, so the
  case runs as an extra bench (`test=line_reads` in `signoff/ems.toml`),
  which sign-off does not count at a release. There the mutant survives.
- The interface fixes that a counter clear wins over an event in its own
  cycle, but the ports do not show that cycle. The regport run's clears in
  traffic check only what the ports bound: no event from before the write's
  request and every event after its acknowledge. A counter that also counted
  the event of the clear's cycle would pass them.
- The allocation-prefix mutant (the level-4 merge at bit 42 of
  `u_second_below` stuck at 0, which ORs the offers of entry 43 and of an
  entry among 27 to 42 into one allocation) is caught only by the review
  run's allocation-behind-poison case. That case reaches the state because an
  uncorrectable error in the line of entry 0 holds back its allocation while
  the 24 loads parked on it drain, about 50 cycles, and the fills of entries
  32 and 43 land inside that time. The case fails when the lines take other
  entries, but the bench cannot see the allocation, so an RTL change that
  shortens the drain can leave the case short of its state without a
  failure. On a local copy of the mutant the case reached the state with 24
  parked loads for every gap from 1 to 40 cycles between the poisoned fill
  and the two others (the case uses 4), and with 4 parked loads only up to a
  gap of 4.
- The chains reordered by clock leaf carry three times the scan wire of the
  stitched order (a leaf spans about 21 um for nine flops), and long hops load
  the launching flops' outputs. In the fifth pass the tree stage ended at
  -23.1 ps after its repairs for that reason; with hops over 20 um buffered
  (commit 1d2f844, not yet in the flow) it ended at -0.3 ps on the same
  database.
- The route stage's electrical repair inserts BUFx2 buffers of 64 loads for
  the fanout limit and repairs no setup after them, so the routed block
  starts the ECO far behind (-246.6 ps in the fifth pass), and the ECO's setup
  call takes about 40 minutes. Without the limit the same repair left -79.5 ps
  at global route instead of -137.0 ps on the scan hop trial's tree.
- A `SCRUB` of a word that has waiters is not refused, and the loads that
  wait on that word then get no response and keep their waiter records until
  `mrst_n`; the same holds when the waited-on word's line returns poisoned.
  The interface states this from the RTL, and no bench run reaches it.
- No bench test aims at the line buffer's order between a D0 read and a
  writeback read in one bank; the workload run's load window meets it once.
- The hand-off's read-back (`make handoff-readback`) has run only on
  stand-ins with a clock tree and placement parasitics, where it passes at SS
  and FF. OpenSTA writes each clock-to-output arc from the late arrival
  alone, so the model sessions rewrite those arcs from the block's own late
  timing and add an early copy for hold. The models carry no derate, and a
  chip's derate does not reach their input checks.
- Fed only at the ends of its M7 straps, as a chip grid that reaches them only
  at the block's north and south edges would feed them, the block's average
  static drop rose from 2.8 to 49 mV in an own estimate at 139 mW (hand-off
  trial). Sign-off's 1.1% holds the straps at the supply over their length, as
  bumps placed on the straps would.
