# Mawlamyine-EMS

Mawlamyine-EMS is the tagged-word memory-semantics controller for one DDR5-6400
channel. Every 64-bit word of memory carries a 4-bit tag (full, forward, trap,
waiters), and the block settles load, store, load-when-full, store-when-empty,
fetch-add and privileged operations against it, follows forwarding pointers,
keeps waiter chains in memory, and moves whole ECC-protected lines to and from
the channel scheduler. It is one flat block, `ems`, with 14 SRAM macros, in
ASAP7 on a seven-metal stack (M1 to M7) at 800 MHz.

![Routed block, M2 to M7](doc/img/routed.png)

The routed block of the run of record's fifth attempt (RTL de58c86, flow
8d6c459), drawn from its GDS by `make picture`: M7 straps and signal wires in
magenta, M6 in lilac, M5 in orange, M4 in green. `doc/img/placed.png` shows
the twelfth attempt's database after global placement (RTL a956f8c), cells
coloured by unit (the chain walker in crimson) and macros in grey, drawn by
`flow/scripts/dump_instances.tcl` and `flow/scripts/picture.py`.

**RTL:** commit a956f8c (44 tracker entries). It is 4c73d5c with the chain
walker's event and wake queues keeping their head item in a register, so
that neither select reaches the chain word or the walker's output register
in the cycle of a pop, and with a replay queue ahead of the tag pipe, so
that a refusal never waits for the walker's tokens: a mesh operation that
finds them out issues without them and waits in the six-place replay queue
only when its outcome would keep one. Since de58c86, the RTL of every
routed result below, it mends twelve faults, each with a directed run that
fails on the RTL before its mend (runs/rtl_mends.rst):

- Every operation that may bring a chain walker event holds a token from
  where it issues while it holds nothing else, so the walker's event and
  wake queues cannot overflow and nothing past those points is held back
  for the walker. A mesh operation that finds the tokens out is still
  decided when it needs none, so a refused request on a cached line is
  answered in 6 cycles while `TRACKER_ENTRIES` loads waiting 200 cycles for
  their reads hold every mesh token (176 cycles on 4c73d5c).
- A woken load's reissue and its response credit no longer wait in a circle
  with the walker's queues.
- Walker operations need room in the retry queue.
- A scrub waits for its line's actions in the retry queue's output register.
- The waiter pool offers no record in a pool line read with an
  uncorrectable error, and frees the record of an append answered with
  poison.
- An operation on a line whose read is out parks behind the fill, so
  nothing accepted after an operation answered with poison escapes it.
- A refusal or tag read on an evicting line is answered from its tags.
- A woken load parked in the retry queue gives its response credit back, so
  a chain walk never waits for credits that its own parked loads hold. The
  response queue grew from 48 to 51 entries, so that mesh operations keep
  47 credits.
- No operation past T0 is held back for the chain walker any longer, so none
  keeps a tracker entry, a retry-queue place or a credit that a walk needs.
  The walker's tokens replace its hold and busy flags (17800b1): the event
  queue holds `TRACKER_ENTRIES` + 4 forwards and appends and the wake queue
  72 wakes, and a walk's record read waits for that record's append. This
  mends the three waits of 5843688 and f3f6533 in which the walk stopped on
  entries or places that held operations kept (`walker_hold_credit` with
  118 to 127 waiters, `walker_hold_room`, `walker_hold_entries`). It costs
  about 17,700 cells and 2,900 um2 (151,750 cells and 31,106 um2 after
  synthesis, against 134,047 and 28,190 for f3f6533).

The head registers and the replay queue add 3,042 cells and 544 um2
(152,585 cells and 31,530 um2 after synthesis of a956f8c). On a956f8c the
bench passes as the targets table gives, and `signoff run
signoff/ems.toml --only lock,design,bench,coverage,mutants` (`-j 3`, on
6f2ff20) passes all five: bench 16 of 16 items, with the workload's rates
unchanged (995, 1000, 994 and 1000 per 1,000 cycles, refusal at most 6
cycles), coverage, and mutants.

**Layout:** no layout holds the current RTL yet. The twelfth attempt
(runs/run_of_record_12.rst) lays out a956f8c's RTL with the flow of
f319baf from an empty `build/` (`make cts THREADS=12`): 152,585 cells and
31,530 um2 after synthesis, 66.7% at the floorplan, and 75% after global
placement (-425.5 ps, TNS -2,026 ns at SS on the placement estimate, cells
at 93% of the free area, weighted congestion 1.28). Its repair stage was
running when this was written and was stopped unfinished.
The flow's legalizations fall back to no padding when the padded one
fails (flow/scripts/legalize.tcl), which is what a clean-checkout `make
signoff` of f31395d lacked when it stopped in the tree stage with
`DPL-0036`; on the eleventh attempt (RTL 4c73d5c,
runs/run_of_record_11.rst) both legalizations after the repair and tree
stages passed that way. That attempt's worst paths after the tree was
built ran through the chain walker's queue head selects, which the RTL now
ends at a register. No route, ECO, GDS or sign-off stage has run on the
RTL of the tokens, so `make signoff` has not been seen to reach its
verdict on the current commit, and the standard cells' density after
global placement (91% of the free area on the eleventh attempt) leaves its
route in doubt.

For f3f6533, the RTL before the tokens, the eighth attempt
(runs/run_of_record_8.rst) reached the tree stage at -95.2 ps at SS (TNS
-11.4 ns) and stopped in global route with 284 overflow, and the ninth
(runs/run_of_record_9.rst), from its stitched database with `scan_en`
given no input delay in the repair stage (7403848) and lighter M4 and M6
route adjustments (93d359e), routed globally with no overflow at -347.1 ps
on the global route's estimate and was stopped in detailed route. The
seventh attempt, on 5843688 (runs/run_of_record_7.rst), was also stopped in
detailed route. The last finished layout is the fifth attempt's GDS and the
last full sign-off the fourth attempt's, both of RTL de58c86. Every routed,
timing and layout figure below is of RTL de58c86.

The die is 325.89 x 149.31 um (core 323.73 x 147.15 um, 2.2:1, long edge
south), from the frozen netlist's area at 51.3% starting utilization
(doc/plan.rst, Outline and RTL freeze).

**Status: not signed off.** No sign-off has judged the current RTL.
`runs/signoff.csv` holds the figures that the fourth attempt's sign-off
recorded (`--record`), of RTL de58c86, and no others. On RTL de58c86, the fifth attempt at the run of
record (runs/run_of_record_5.rst) took the fourth attempt's cached database through
the ECO's second round, which the fourth had skipped, and a new port skew
stage (`make port-skew`, 8d6c459), to GDS. On the flow's extraction its
final database has setup +6.0 ps at SS, hold +8.2 ps at FF, no slew
violation and every port register within 52.9 ps of the mean clock arrival
(against 62.5). A full sign-off run could not end within its session, so
only parts of sign-off were run on it, each with its own `--out`:
`signoff run signoff/ems.toml --only timing` (`-j 14`) and `--only
routing,antenna,drc,lvs` (`-j 8`).

- Slack passes in every mode at every corner: setup +24.8 / +218.4 /
  +309.3 ps at SS / TT / FF in func (+615.6 / +733.6 / +799.6 in shift),
  hold +24.6 / +12.6 / +5.3 ps. Electrical passes (worst slew 304.9 ps at
  SS against 320). Both checks failed only on their pending rows, which had
  nothing left to cover; the rows are removed.
- Parasitics and corners pass; routing, DRC and LVS pass; antenna is not
  applicable (the kit has no antenna rules).
- The clocks check had not ended when the session closed: its audit, which
  lists the port registers, takes about 70 minutes here, and the run was
  stopped before landing. Read from the timing group's own reports (each
  register's clock arrival against the mean it reports, at each corner) with
  the fourth attempt's sign-off list of port registers, the worst port
  register lies 51.9 / 39.6 / 33.1 ps from the mean at SS / TT / FF
  (`u_fill_path/beat_data[105]_reg`), against 62.5 ps, and the worst
  register clock pin slew is 52.0 ps at TT against 60. That is a reading of
  its reports, not its verdict; the `ems:clocks` row stays until a sign-off
  run judges it.
- The other checks (function, equivalence, structure, placement, grid,
  power, IR and the rest) were not run on this database.

`make handoff THREADS=4` wrote its 16 views and manifest, and `make
handoff-readback` passed 22 of 22 checks at SS and at FF, the top's figures
within 3.7 ps of the block's own (nominal). Its cache went with the
replaced machine, so its database is kept nowhere. A new run of e7c095c
from an empty `build/` would run the ECO's two rounds in one stage, not
across two sessions as the fifth attempt did, and none was made.

The last full sign-off is the fourth attempt's (runs/run_of_record_4.rst:
`make gds THREADS=12 ECO_SLEW=skip` from a clean clone of 40f288a on the
cached front end, then `make signoff THREADS=12 ECO_SLEW=skip
SIGNOFF_ARGS="--record -j 12"`):

    SIGNOFF FAIL ems (not signed off): 24 passed; failed: rtl, electrical;
    open: slack, clocks

- Setup is met at every corner in both modes (+25.1 ps at SS in func).
- Hold misses on one scan input, `u_tracker/cached[39]_reg/SI`, whose
  register is clocked alone through a clock gate 47 ps after the launching
  leaf: -0.02, -11.0 and -16.9 ps at SS, TT and FF (15 endpoints at FF).
- 8 pins are over the 320 ps slew limit at SS (worst 350.7 ps) and 4 at FF.
  These and the hold miss are what the ECO's second round repairs; it was
  skipped (`ECO_SLEW=skip`) so that the run could reach sign-off within its
  session. A new stage after the ECO, `make eco-fix` (684679e), repairs such
  last misses with new buffers and routes only the changed nets. Its first run,
  on this attempt's database, took hold on the flow's extraction from -17.6
  to -4.9 ps with setup at +4.0 ps, but left the same slews (17 pins in all)
  and slowed one clock net to 78.0 ps at SS; it was not signed off, and the
  stage is kept out of the chain to finish until it mends what it is for.
- The clocks check failed on port skew: at SS a port register's `mclk`
  arrival may differ from the mean by 62.5 ps, and 281 of 1,682 differed by
  up to 84.9 ps (7 at TT, by up to 62.9 ps). The cause, traced this time:
  six gated subtrees of the fill path's and writeback path's data registers
  hung three levels deeper than their neighbours, below a delay buffer and
  split buffers of the ECO's clock split. The port skew stage moves such
  gates up or down the tree. The clock slew limit, which the first attempt
  missed, is met.
- The RTL proof now finds the final netlist equal to the RTL; the rtl check
  failed only because its pending row had nothing left to cover, and the row
  is removed.

Each open item, with its figure and cause, is in `signoff/pending`. The
earlier attempts, all on RTL 3a32a05 or de58c86:

- First (runs/run_of_record_1.rst, flow cc34e69): sign-off FAIL with setup
  -160.9 ps at SS and hold -30.9 ps at FF. Its ECO repaired against nets it
  had just created with no parasitics.
- Second (runs/run_of_record_2.rst, flow 33e1e60): -46.1 ps on the flow's
  extraction, no sign-off; its touch round lost the wires of 754 nets.
- Third (runs/run_of_record_3.rst, flow 3f9a293): stopped in the route
  stage's incremental global route; global placement had stranded cells at
  the block's edges.

All 12 of make signoff's own checks passed on the final database and
netlist (floorplan, chains, scan shift, four-state run, targets and GDS
layers, each with its damaged copy failing). The hand-off views were built
from the fourth attempt's database (`make handoff`) and read back within 4.1 ps at SS and FF (`make handoff-readback`,
22 of 22 checks each).

**Release 1.0** (tag `v1.0`) is this design as the fourth attempt built it,
**not signed off**, with the open items above. From a clean checkout of the
tag, with `build/` empty, `make signoff THREADS=12 ECO_SLEW=skip
SIGNOFF_ARGS="--record -j 12"` rebuilds the database stage by stage (the
tag's stage inputs hash to those of the run, checked on its cache) and signs
it off, and `make handoff HANDOFF_RUN=NAME` then writes the views. In the
run, the route stage took 50 minutes, the ECO about 75 minutes and
sign-off 1 hour 43 minutes; the stages before were reused from a cache built
across two sessions and were not timed as one run.
The release bars (`--release`) were not run, since items are open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| mclk setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | +24.8 ps in func in sign-off's timing group on the fifth attempt (+6.0 ps on the flow's extraction), met. Fourth attempt: +25.1 ps in func at sign-off, met; on the flow's extraction -83.6 ps routed before the ECO, -59.8 ps after its timing round, +5.6 ps after 34 threshold swaps. First attempt -160.9 ps at sign-off | signoff slack and runs/run_of_record_4.rst, run of record, fourth attempt, flow 40f288a; runs/run_of_record_1.rst, first attempt, flow cc34e69; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| hold at FF | slack >= 0 | +5.3 ps in sign-off's timing group on the fifth attempt (+8.2 ps on the flow's extraction), met. Fourth attempt: -16.9 ps at sign-off on `u_tracker/cached[39]_reg/SI` (15 endpoints), missed; -17.6 ps on the flow's extraction. First attempt -30.9 ps | run of record, fourth attempt, flow 40f288a; first attempt, flow cc34e69; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| clock skew and insertion delay | recorded | mclk 291.7 ps setup skew, 454.3 ps mean latency (383.4 to 540.5) at SS, 179.6 ps and 282.8 ps (242.7 to 334.3) at FF; rclk 99.5 ps and 102.6 ps at SS, on the routed extraction | hand-off model sessions, run of record, fourth attempt, flow 40f288a |
| cells | 100,000 planned (locked), 50,000 estimated | 128,464 after synthesis (sign-off's count) with the RTL restructured for setup, 147,419 placed instances | signoff size and placement, run of record, fourth attempt, flow 40f288a |
| `TRACKER_ENTRIES` | 16 to 48 | 44, for a load round trip of 39.8 cycles | bench workload run with `make probe`, 878f6bb |
| outline | 2.2:1, long edge south, 50%; die at most 48,659 um2 (goal) | die 325.89 x 149.31 um (48,659 um2), core 323.73 x 147.15 um; 51.3% at RTL freeze, 58.2% at floorplan, 69.2% routed | `make targets`, run of record, fourth attempt, flow 40f288a |
| SLVT share | at most 28% | 5.9% of instances (8,736 of 147,419) | `make targets` on the final database, run of record, fourth attempt, flow 40f288a |
| static IR drop | at most 2.5% per rail | 1.14% (7.97 mV) at 93.9 mW, the same to the digit as the first attempt's VSS figure | signoff ir, run of record, fourth attempt, flow 40f288a |
| power | recorded | 93.9 mW on the workload run at TT (macros 63.3 mW, an estimate from Liberty; leakage 2.1 mW) | signoff power, run of record, fourth attempt, flow 40f288a |
| grid share of M5 / M6 / M7 tracks | recorded | 8.2% / 7.7% / 12.5% | `make targets`, run of record, fourth attempt, flow 40f288a |
| `word_ops_per_kcycle` | >= 990 | 995 | bench workload run on 1881a23 (sign-off's bench figures, same run as coverage; `make sim` gives the same) |
| `same_word_ops_per_kcycle` | >= 990 | 1000 | same |
| `read_lines_per_kcycle` | >= 990 | 994 at 44 entries with fills held behind D0 reads (776 at 32 entries before; runs/line_rates.rst) | same |
| `channel_lines_per_kcycle` | >= 990 | 1000 | same |
| `refusal_latency_max_cycles` | <= 8 | 6 on the workload. With `TRACKER_ENTRIES` loads parked on 200-cycle reads (`refusal_parked_reads`): 6 at 44 and 16 entries (176 on 4c73d5c). With six more in the replay queue at 16 entries (`refusal_replay_full`): 176, missed, listed | workload as above; the two directed runs on a956f8c with the bench of 485bbb3 |
| bench runs | 12 of 12 pass | RTL a956f8c with the bench of 485bbb3: 37 of 37 at 44 entries (`make sim`'s 35 and the two refusal runs) and 29 of 29 of `make sim-16`'s set; the listed misses fail (`poisoned_waiters` at 44 entries, `refusal_replay_full` at 16). RTL de58c86: gatesim 24 of 24 on the synthesized and final netlists | the bench's runs built with Verilator as `make sim` and `make sim-16` build them, outside make; signoff gatesim, run of record, fourth attempt, flow 40f288a |
| coverage | 90% of lines and branches | RTL a956f8c: passes, with 7 points left uncovered by all benches (`coverage/uncovered.txt`) and 98.2% of lines and 97.1% of branches by the bench of record alone. RTL 4c73d5c: 99.4% of lines and 99.0% of branches with the extra benches, 99.1% and 98.6% alone | signoff coverage on 6f2ff20 (`--only lock,design,bench,coverage,mutants`, `-j 3`); on the files of a86c357 for 4c73d5c |
| mutants | 26 of 30 over all, 14 of 20 in control | RTL a956f8c: the same figures as on 4c73d5c (29 of 30 over all caught or hung, 2 proved equivalent, 20 of 20 in control; 93.3% and 85.0% by the bench of record alone; survivor 5 as below), signoff mutants on 6f2ff20, `-j 3`. On 4c73d5c with the extra benches, 29 of 30 drawn over all caught (2 more proved equivalent) and 20 of 20 in control; by the bench of record alone, which is what binds at a release, 28 of 30 (93.3%) over all and 17 of 20 (85.0%) in control: 21 (`d1_writes` stuck at 1) is caught only by `test=line_reads`, 101 (the walker's `cancelling` term) only by `test=scrub_cancel_gap`, 106 (entry 17's evicting bit) only by `test=evict_every_entry` and 108 (a node of the waiter pool's next-record finder) only by `test=pool_fill`. The one survivor, 5, is the reset value of the response queue's `three_free` flag, which is read only while the walker's credit take is set, so never in the first cycle after reset; it cannot be seen (an argument, which sign-off did not prove) | same run; all five checks pass |
| four-state simulation | no unknown control output after reset | passes on the final netlist, and fails on its damaged copy as it must | `make fourstate` in make signoff's own checks, run of record, fourth attempt, flow 40f288a |
| Murphi models | pass, with each fix seen to fail when off | 4 of 4 pass, 24 of 24 counterexamples (17 min 41 s in all); the models do not follow the ten RTL mends (see Known weaknesses). The credit count search: at most 51 of 51 credits, 52 without the cross count, as it must | `make model` (4 threads) on 0eb444c |
| routing | no violation | fifth attempt: 0 after the port skew stage's routes (router), 1.77 m of wire, signoff routing passes. Fourth attempt: 0 after the ECO's whole-block route, signoff routing passes | run of record, fourth attempt, flow 40f288a; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| DRC | no class beyond a stock block's | passes on the fifth attempt's GDS (99 of 495 windows drawn) and on the fourth's | signoff drc, run of record, fourth attempt, flow 40f288a; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| LVS | clean | passes on the fifth and fourth attempts (SRAMs as black boxes) | signoff lvs, run of record, fourth attempt, flow 40f288a; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| setup, SS / TT / FF | slack >= 0 | fifth attempt, timing group: +24.8 / +218.4 / +309.3 ps in func, +615.6 / +733.6 / +799.6 ps in shift, met. Fourth attempt: worst +25.1 / +216.6 / +302.3 ps in func; +620.0 / +736.8 / +801.7 ps in shift, met | signoff slack, run of record, fourth attempt, flow 40f288a; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| hold, func, SS / TT / FF | slack >= 0 | fifth attempt, timing group: +24.6 / +12.6 / +5.3 ps, met (the same in shift). Fourth attempt: worst -0.02 / -11.0 / -16.9 ps on `u_tracker/cached[39]_reg/SI`, missed | same; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| hold, shift, SS / TT / FF | slack >= 0 | the same path and figures as in func, missed | same |
| slew | at most 320 ps | fifth attempt, timing group: worst 304.9 ps at SS, met; worst port register 51.9 ps from the mean at SS read from its reports (the clocks check itself did not end in the session). Fourth attempt: 8 pins over at SS (350.7 ps), 4 at FF (324.3 ps), missed; the clock slew limit is met; mclk port register arrival 84.9 ps from the mean at SS against 62.5 ps, missed | signoff electrical and clocks, run of record, fourth attempt, flow 40f288a; runs/run_of_record_5.rst, fifth attempt, flow 8d6c459, partial sign-off runs |
| GDS | nothing above M7 | nothing on M8, M9, V7, V8 or V9 | `make gds-check`, run of record, fourth attempt, flow 40f288a |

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
| `make ci` | the test command: `make sim` (every bench run with the RTL assertions bound), a Yosys proof of the synthesis recipe on the response queue's write-phase logic (and of its failure without `-nofsm`), `signoff run signoff/ems.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan target check (also on a damaged copy, which must fail) |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement |
| `make gds` | everything after repair: clock trees, routing, ECO, port skew stage, fill, GDS; `ECO_SLEW=skip` leaves out the ECO's second round (the run of record's fourth attempt) |
| `make port-skew` | the stage after the ECO that finish reads: clock gates whose port registers sit beyond 40 ps of the mean register clock arrival at SS move up or down the tree, slews over the limit get a buffer each, hold misses hold buffers, and only the changed nets are routed again, in two rounds (the second on the first one's extraction), into `port_skew.odb` |
| `make eco-fix` | a trial stage after the ECO: the last hold, slew and clock pin misses repaired on the routed database and only the changed nets routed again, into `eco_fix.odb`, which finish does not read |
| `make signoff` | the level to GDS, `signoff run signoff/ems.toml`, then every own check and its damaged-input twin; on the current RTL (a956f8c) its stages have been run from an empty `build/` only as far as global placement (runs/run_of_record_12.rst) |
| `make picture` | the routed block's picture in `doc/img/routed.png` |
| `make repair` | scan stitching, timing repair and detailed placement after global placement |
| `make fourstate` | four-state Icarus simulation of the synthesized netlist from reset |
| `make targets` | utilization, SLVT share, grid share, clock skew and pin order of a database (`DB=`) |
| `make sim` | builds the bench with Verilator and the line-buffer read counter of the extra sign-off bench, binds the RTL assertions (`tb/ems_scrub_assert.sv`, and `tb/ems_walker_assert.sv`, which fails a run that ends with chain walker tokens out) into the RTL, runs every run of `design.json` and of the extra benches, and prints each run's verdict line; it fails when a run fails or an assertion stops it |
| `make sim-16` | the same bench built at 16 tracker entries, with the runs that pass there; `workload`, `review`, `ecc`, `recovery`, `evict_refusal`, `scrub_beats` and `walker_forward_hold` fail at 16 entries (on f3f6533 as on 17800b1) and are left out |
| `make sim-pending` | runs the bench's listed misses (the `tb:` rows of `signoff/pending`) on the bench that `make sim` built; each still fails |
| `make model` | runs both Murphi models and every counterexample variant (about 18 minutes with `THREADS=2`, outside CI), and the search of the response credit count over every order of takes (`model/credits.py`, also without the cross count, which must fail) |
| `make platform check-platform` | builds the seven-metal views and checks them for M8, M9 and their vias |
| `make handoff HANDOFF_RUN=NAME` | writes the hand-off views (GDS, abstract LEF, Liberty models, netlist, SPEF, SDC, pin order, scan chains, database) and their manifest into `build/handoff/` from the final database as it stands; it starts no flow stage |
| `make cts-tree` | the clock-tree stage up to the built tree, before setup and hold repair, written to `tree.odb` for `make clock-spread` |
| `make clock-spread DB= SPEF=` | the mclk arrival at every register, macro and clock-gate clock pin at SS and FF, by kind of sink and by clock gate, and the skew on the worst path into every register, on a database with its SPEF (or placement estimates without one) |
| `make probe` | the workload run with the tracker's entry-life and line-buffer port probes bound in (simulation only) |
| `make handoff-readback` | places the abstract in a small top and times `ems` from its SS model (FF with `READBACK_CORNER=fast`) against the block's own port slack at no derate |

`.ci/run` calls `make ci`. Set `THREADS` to pin the thread count.

## Known weaknesses

- The current RTL (a956f8c) has no routed layout (runs/run_of_record_12.rst).
  On the eleventh attempt (RTL 4c73d5c, runs/run_of_record_11.rst) the
  standard cells stood at 91% of the free area after global placement
  (weighted congestion 1.30), each padded legalization (repair stage and
  tree stage) failed, and the
  chain walker's queues are placed over the south band that the floorplan
  gives the fill and writeback paths, which is not mended. Whether it
  routes is not known; global route may now end with overflow, and the
  violations that follow would be sign-off's routing and drc misses. The three mends of the review that followed the sixth attempt add the
  next-state table's output to T2's park term and a gate ahead of the retry
  queue's pick. The retry queue's hold marks (`head_exempt`, removed in
  17800b1) ended the seventh attempt's repair after placement as its worst endpoint
  (-12.7 ps after legalization), and its free map (`free_map`) led the
  tree stage's second setup call for a while. The woken load's credit adds
  one more gate ahead of that pick (`credit_wait`). The ninth attempt's
  repair stage ends on that pick (-32.9 ps after legalization, from
  `event_busy` into `free_map[117]`); how much of it the credit gate adds
  was not measured.
- The seventh attempt's global placement, of a netlist 0.5% larger than the
  sixth's, ran 2.5 times as many routability iterations, ended with 12% more
  wire and left 3.5 times the negative slack after repair_design, spread
  over every unit. The median move mends only its stranded cells. The
  eighth attempt, with the same settings on a netlist 1.2% larger, came out
  close to the sixth again. Why the placer took either course was not
  traced, and no placement setting was changed for it.
- The tree stage's one pass of hold repair (3,282 buffers in the ninth
  attempt, 3,273 in the eighth) took the ninth attempt's setup from
  -35.7 ps to -142.5 ps, and the eighth's from -56.3 ps to -95.2 ps. Both read some 200 to 360 ps worse again on the global
  route's estimate (the ninth with 737 pins past their slew or capacitance
  limit), where the seventh attempt read about the same after the tree and
  at global route. Neither was traced. The worst path after the tree stage
  is the uncorrected-error counter's increment, 20 OR gates in a row.
- The ninth attempt reuses a placement made at 11 threads. The thread count
  is not among a stage's inputs, and global placement repeats exactly only
  at the count it ran at (runs/run_of_record_9.rst).
- A refusal still waits for the walker's tokens in two cases: behind an
  earlier operation on its line that waits for them in the replay queue,
  which per-line order asks for, and at T0 once six operations wait there
  (`tb:refusal_replay_full` in `signoff/pending`, 176 cycles at 16
  entries). No run holds a stream on one word through a token shortage, and
  no bench run checks per-line order with operations issued without tokens
  on one word (design review, Review of the replay queue).
- With the tokens, the three hold cases' runs no longer reach the state they
  were written for: in `walker_hold_entries` only 2 of 52 requests are
  accepted while the reads are held (35 of 44 entries in use), and in
  `walker_hold_room` the line is read only after the scrubbed lines' beats
  return, because mesh store-when-empty waits for wake tokens meanwhile. They
  show that every request is answered, not how a full tracker or a full retry
  queue is met.
- No directed run drops a cancel whose line has left the tracker and the tag
  cache, or drains a decided operation for poison after T2 gave its token
  back (design review, Review of the walker's tokens, finding 1). The RTL
  returns those tokens at T2 as the plan says; the walker's assertions and
  the end-of-run token check would show a miss only in a run that reaches
  those cases.
- A waiting load can still take a record in a pool line read bad in the
  cycle of the fill's report and the cycle after it, and a write of
  `POOL_BASE` forgets which pool lines were read bad. The interface states
  both.
- A scrub's zero fill waits for a cycle without a read beat, so its wait
  has no bound while read beats keep coming; the line's later items wait
  behind it. `scrub_beats` infers the pending zero fill from port timing,
  and did not see it inside the block.
- The directed runs of the ten mends are in the extra benches, which
  sign-off does not count at a release, since the bench of record already
  holds its twelve runs. `scrub_order` runs 8 batches of 96 scrubs (its
  seed fails in the second on de58c86), and `walker_fill_burst` shows the
  third input of the first fault as a stop of the block, not as the event
  queue's overflow.
- The review run's check on two store-when-empty one cycle apart now holds
  the second's refusal to 8 cycles after the first one's answer; the
  changed check has not been seen to fail on a bad input.
- Each bench run has its own `initial` block in `tb/ems_tb.sv` that waits
  for the start and calls its task (31 blocks of one shape). Folding them
  into one task that each block calls passed `make sim`, but sign-off's
  bench build (Verilator with `--output-split-cfuncs 1000`) did not compile
  it, so the blocks stay.
- The Murphi models do not follow the walker's tokens, the replay queue, the retry
  queue's room for walker operations, the fill wait, the answers on an
  evicting entry or the credit that a parked woken load gives back. They still pass and give their 24 counterexamples (`make
  model` on f48f4d1), which says nothing of those rules.
- A padded legalization that cannot fit still runs to its failure before
  the fallback: nearly half an hour after the tree in the eleventh
  attempt's trial, and about 50 minutes with the wider search. The flow
  does not test beforehand whether the padding fits.
- The port skew stage judges port registers on the flow's extraction at SS
  only, with its own list of port registers (1,674 where sign-off counted
  1,682 on the fourth attempt) and its own mean (488.1 ps against
  sign-off's 483.2 on the same database); the 40 ps target leaves room for
  that, for TT and FF and for the new wires, but only sign-off shows whether
  it was enough.
- Moving clock gates onto a buffer's input net loads that net: in the fifth
  attempt the six gates moved onto `delaynet_72_mclk` made the gated
  subtree left below it about 15 ps later at FF, and 66 to 87 hold misses
  were mended with hold buffers rather than in the tree.
- The port skew stage's first detailed route comes back to the same 800
  violations (shorts and end-of-line keep-outs around new hold buffers near
  the core's east edge) however long it runs, and a second route in the same
  session does too; only a fresh session (flow/scripts/reroute_drc.tcl)
  clears them. Why is not traced. The stage's hold round reported 0 of 106
  changed nets with wires to remove, where hold buffers split existing nets;
  its route still ended with 0 violations, and why no wire was found there is
  not traced either.
- The slew buffers of the port skew stage go where a fixed rule puts them
  (beside a driver whose own pin is within 20 ps of the limit, else midway),
  since `repair_design` sees none of these slews on its estimate and, in a
  dry run without the estimate, fixed none of them.
- The cell count (151,750 at 44 tracker entries after synthesis of 17800b1,
  134,047 for f3f6533) is 3.0 times the requirements' estimate and above the
  planned 100,000; the chain walker's event queue of 48 full operations and
  wake queue of 72, the 44 entries that the load round trip needs and the
  51-entry response queue are the largest flop stores after the 640-bit fill
  and writeback stages and the fill hold register. The outline is fixed, so
  the token change raises utilization by about 6 points (about 64% at
  floorplan against 59.7%).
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
- The bench reaches 99.4% of lines and 99.1% of branches (sign-off's
  coverage check on RTL c7eea17, the bench of record alone giving the same).
  No run reaches the T2 branch that answers a fresh operation on a poisoned
  tracker entry at once (such operations mostly park behind the line's
  pending re-decisions and get poison from the drain), a `SCRUB` whose
  request `rrst_n` takes away while it waits, three responses pushed in one
  cycle, a saturating counter, or the reset bypass in scan mode.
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
  the launching flops' outputs. The tree stage now buffers hops over 20 um at
  the driving flop, which ended that stage at -0.3 ps instead of -23.1 ps on
  the fifth pass's database. The run of record's first attempt was built
  without it.
- The fourth attempt ran the flow's changes since the second (signal wires
  at 1.27 times before the route, swaps without the router, stranded cells
  moved, repair_design around the tree stage's setup calls, no repair in the
  route stage, useful skew off port registers, the placement estimate under
  the ECO's extraction) but skipped the ECO's second round for time. The
  eco_fix trial stage (`make eco-fix`) has run once, outside a run of
  record, and missed its slews (runs/run_of_record_4.rst). The fifth attempt
  ran the second round and the new port skew stage, but only sign-off's
  timing group has judged it.
- The stranded-cell step moves a cell to the median of its neighbours, which
  may land on a macro; legalization in the repair stage then moves it to the
  nearest free row. Cells on nets of more than 24 pins are judged only by
  their smaller nets.
- The ECO's useful skew now leaves out registers on port paths, whose clock
  arrival sign-off's clocks check holds near the mean (3b23eb0, a netlist
  walk from the data ports). The second attempt ran without it; a scratch
  query on its database found none of its 771 moved registers on a timed
  port path in func.
- Loads waiting on a word whose line is written back and read again with an
  uncorrectable error that stays in memory get no response, and their records
  stay taken until `mrst_n`, as the interface states. The chain head may sit
  in the bad codeword and the block keeps no other copy of it, so answering
  them would take on-chip state such as the line address of every taken
  record. The case runs as `+test=poisoned_waiters`, a listed miss in
  `signoff/pending` (`make sim-pending`): none of its four loads is answered
  and `POOL_FREE` reads 12 instead of 16.
- The walker holds mesh operations out of T0 from a scrub's first cancel
  until the scrub has left it, so that no waiter is appended to a word that
  is already cancelled. An RTL assertion (`tb/ems_scrub_assert.sv`) checks
  that no mesh operation issues in between, but only in `make sim`, which
  binds it into the RTL; the bench of record and the netlist runs do not
  carry it. Of the 21 runs on RTL c7eea17, scrub_order reaches 768 cancel
  sequences (a mesh operation held back in 4,735 of their cycles), recovery
  248 (759), scrub_retry_room 18 (54), ecc 49 and review 1 (none held back);
  the others reach none.
- No bench test aims at the line buffer's order between a D0 read and a
  writeback read in one bank; the workload run's load window meets it once.
- The hand-off's read-back (`make handoff-readback`) passed 22 of 22 checks
  at SS and FF on the routed database of the run of record's first attempt,
  with the model pessimistic by 8.5 ps on the hold of `scmd`. OpenSTA writes
  each clock-to-output arc from the late arrival alone, so the model sessions
  rewrite those arcs from the block's own late timing and add an early copy
  for hold. The models carry no derate, and a chip's derate does not reach
  their input checks.
- The ECO's sizing is timed on estimates kinder than the wires. Its repair
  rounds put a placement estimate under the routed extraction, so that the
  nets its repairs create get an estimate (before, they had none and counted
  as zero wire, EST-0027). A resized cell's nets are then estimated again as
  well, and on the long nets of the failing paths that estimate is kinder
  than the extraction: in the fourth attempt a setup call read +10.6 ps
  where the extraction, read again after it, gave -49.2 ps. The ECO now reads
  the extraction again after each call and calls again while it gains, which
  reached -28.5 ps there in three calls; a net whose loads went to a new
  buffer then counts its whole old wire. A repair session that keeps the
  extraction on resized cells and estimates only new nets would remove both
  errors; OpenROAD offers no parasitics source for that (only placement,
  global_routing and detailed_routing), and it has not been tried.
- Fed only at the ends of its M7 straps, as a chip grid that reaches them only
  at the block's north and south edges would feed them, the block's average
  static drop rose from 2.8 to 49 mV in an own estimate at 139 mW (hand-off
  trial). Sign-off's 1.1% holds the straps at the supply over their length, as
  bumps placed on the straps would.
