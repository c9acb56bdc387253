THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform/asap7_7m
RESULTS := build/flow/ems
FLOW_DIR := flow

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/ems_pkg.sv $(filter-out rtl/ems_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export KIT_DIR PLATFORM_DIR RESULTS FLOW_DIR THREADS RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit

# With FLOW empty, a check reads the database as it stands and starts no
# stage of the flow, whatever the build folder holds (make signoff's own
# checks run so).
FLOW ?= yes
flow_stage = $(if $(FLOW),$(1))

# A stage runs again only when the content of its inputs has changed: the
# hash of the inputs is kept beside the output.
#   $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(RESULTS) $(dir $(3))
	@hash=$$({ cat $(2); echo "$(2)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(3).inputs 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running, log in $(RESULTS)/$(1).log"; \
	  rm -f $(3).inputs; \
	  if ! ( $(4) ) > $(RESULTS)/$(1).log 2>&1; then tail -30 $(RESULTS)/$(1).log; exit 1; fi; \
	  echo "$$hash" > $(3).inputs; \
	fi
endef

PLATFORM_INPUTS := flow/platform/build.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
  $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/KLayout/asap7.lyt \
  $(KIT_DIR)/KLayout/asap7.lyp
PLATFORM_VIEWS := $(addprefix $(PLATFORM_DIR)/,tech.lef setRC.tcl make_tracks.tcl \
  rcx_patterns.rules asap7.lyt asap7.lyp)
LIBERTY := flow/platform/liberty.tcl

.PHONY: all platform check-platform synth floorplan pdn place repair flow-ci \
  check-floorplan check-floorplan-bad grid-share slvt-share pin-order clean-flow

all: repair

# technology

platform:
	$(call stage,platform,$(PLATFORM_INPUTS),$(PLATFORM_DIR)/tech.lef,\
	  $(PYTHON) flow/platform/build.py $(KIT_DIR) $(PLATFORM_DIR) && $(PYTHON) flow/platform/check.py $(PLATFORM_DIR))

check-platform: platform
	$(PYTHON) flow/platform/check.py $(PLATFORM_VIEWS)

# implementation

synth: platform
	$(call stage,synth,flow/synth.tcl $(RTL_FILES),$(RESULTS)/synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl flow/platform/lef.tcl $(RESULTS)/synth.v \
	  $(PLATFORM_DIR)/tech.lef $(PLATFORM_DIR)/make_tracks.tcl,$(RESULTS)/floorplan.odb,\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,flow/pdn.tcl $(RESULTS)/floorplan.odb,$(RESULTS)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

# scan and the back end add their stages and set these inputs
PLACE_FROM ?= pdn
REPAIR_FROM ?= place
-include $(sort $(wildcard flow/*.mk))
export PLACE_FROM REPAIR_FROM

place: $(PLACE_FROM)
	$(call stage,place,flow/place.tcl flow/scripts/wire_rc.tcl flow/scripts/destrand.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(RESULTS)/$(PLACE_FROM).odb,\
	  $(RESULTS)/place.odb,$(OPENROAD) flow/place.tcl)

repair: $(REPAIR_FROM)
	$(call stage,repair,flow/repair.tcl flow/scripts/legalize.tcl flow/scan_en.tcl flow/scripts/wire_rc.tcl flow/scripts/setup_repair.tcl flow/scripts/destrand.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(RESULTS)/$(REPAIR_FROM).odb,\
	  $(RESULTS)/repair.odb,$(OPENROAD) flow/repair.tcl)

# checks

# on the stitched database, since scan inputs have no driver before stitching
flow-ci: $(REPAIR_FROM)
	PLACED_DB=$(RESULTS)/$(REPAIR_FROM).odb $(OPENROAD) flow/scripts/placed_check.tcl

# held to the plan at global placement, the stage that CI reaches
CHECK_STAGE ?= place

check-floorplan: $(call flow_stage,$(CHECK_STAGE))
	FLOORPLAN_DB=$(RESULTS)/floorplan.odb PLACED_DB=$(RESULTS)/$(CHECK_STAGE).odb \
	  $(OPENROAD) flow/scripts/floorplan_check.tcl

# Expected to fail: a copy of the placed database with the west line-buffer
# macro of bank 0 unmirrored and mreq_valid moved out of order.
check-floorplan-bad: $(call flow_stage,$(CHECK_STAGE))
	CHECK_DB=$(RESULTS)/$(CHECK_STAGE).odb $(OPENROAD) flow/scripts/damage.tcl
	FLOORPLAN_DB=$(RESULTS)/floorplan.odb PLACED_DB=$(RESULTS)/bad/repair.odb \
	  $(OPENROAD) flow/scripts/floorplan_check.tcl

grid-share: repair
	PLACED_DB=$(RESULTS)/repair.odb $(OPENROAD) flow/scripts/grid_share.tcl

slvt-share: repair
	PLACED_DB=$(RESULTS)/repair.odb $(OPENROAD) flow/scripts/slvt_share.tcl

pin-order: repair
	PLACED_DB=$(RESULTS)/repair.odb $(OPENROAD) flow/scripts/pin_order.tcl

clean-flow:
	rm -rf $(RESULTS) $(PLATFORM_DIR)

# simulation

BENCH_DIR := build/bench
BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]).replace(" ", ","))')
# the sign-off configuration's extra benches add their own files and runs
EXTRA_BENCH_FILES = $(filter-out $(BENCH_FILES),$(shell $(PYTHON) -c 'import tomllib; c = tomllib.load(open("signoff/ems.toml", "rb")); print(" ".join(dict.fromkeys(f for b in c.get("extra_bench", []) for f in b["files"])))'))
EXTRA_RUNS = $(shell $(PYTHON) -c 'import tomllib; c = tomllib.load(open("signoff/ems.toml", "rb")); print("\n".join(p for b in c.get("extra_bench", []) for p in b["plusargs"]).replace(" ", ","))')

# RTL assertions, bound into the RTL by make sim only (they read signals that
# a netlist does not keep)
ASSERT_FILES = tb/ems_scrub_assert.sv tb/ems_walker_assert.sv

.PHONY: sim sim-16 sim-pending probe model lint ci ci-signoff ci-early signoff

VERILATE_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module ems_tb -Irtl

#   $(call run_bench,DIR,RUNS)
define run_bench
	@status=0; for run in $(2); do \
	  log=$(1)/$$run.log; \
	  $(1)/Vems_tb $$(echo $$run | tr ',' ' ') +period_ns=1.25 > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-40s %s\n' "$$run" "$${verdict:-no verdict (exit $$code)}"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE '^BENCH (FAIL|ERROR)|%Error|Assertion failed' $$log; then \
	    grep -E '^BENCH ERROR|%Error|Assertion failed' $$log | head -5 | sed 's/^/    /'; status=1; \
	  fi; \
	done; exit $$status
endef

sim:
	@mkdir -p $(BENCH_DIR)
	$(VERILATE_BENCH) -Mdir $(BENCH_DIR) model/macros/*.sv $(BENCH_FILES) $(EXTRA_BENCH_FILES) $(ASSERT_FILES) > $(BENCH_DIR)/build.log 2>&1
	$(call run_bench,$(BENCH_DIR),$(BENCH_RUNS) $(EXTRA_RUNS))

# The same bench at the smallest tracker that the architecture allows, outside CI. It takes every
# listed run of these tests. The runs of workload, review, ecc, recovery, evict_refusal, scrub_beats
# and walker_forward_hold fail at 16 entries and are left out.
BENCH_16_DIR := build/bench-16
comma := ,
BENCH_16_TESTS := walker_hold_credit walker_hold_room walker_hold_entries ops random chain regport reset \
  line_reads walker_wait_burst walker_forward_burst walker_fill_burst wake_pairs scrub_retry_room scrub_order \
  bad_pool_line poison_order woken_credit_wait scrub_cancel_gap append_poison evict_every_entry pool_fill \
  refusal_parked_reads
BENCH_16_RUNS = $(foreach test,$(BENCH_16_TESTS),$(filter +test=$(test)$(comma)%,$(BENCH_RUNS) $(EXTRA_RUNS)))

sim-16:
	@mkdir -p $(BENCH_16_DIR)
	$(VERILATE_BENCH) -GTRACKER_ENTRIES=16 +define+EMS_TB_RESIZED -Mdir $(BENCH_16_DIR) \
	  model/macros/*.sv $(BENCH_FILES) $(EXTRA_BENCH_FILES) $(ASSERT_FILES) > $(BENCH_16_DIR)/build.log 2>&1
	$(call run_bench,$(BENCH_16_DIR),$(BENCH_16_RUNS))

# the bench's listed misses, on the benches that make sim and make sim-16 built
sim-pending:
	@test -x $(BENCH_DIR)/Vems_tb || { echo "sim-pending: no bench in $(BENCH_DIR), run make sim first"; exit 1; }
	@for dir in $(BENCH_DIR) $(BENCH_16_DIR); do \
	  test -x $$dir/Vems_tb || { echo "sim-pending: no bench in $$dir"; continue; }; \
	  for test in $$(grep '^tb:' signoff/pending | cut -d' ' -f1 | cut -d: -f2); do \
	    log=$$dir/pending-$$test.log; \
	    $$dir/Vems_tb +test=$$test +seed=1 +period_ns=1.25 > $$log 2>&1; \
	    printf '%-16s %-32s %s\n' "$$dir" "+test=$$test" "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	  done; \
	done

# tracker entry lives and line-buffer ports on the workload's line streams, outside CI
probe:
	@mkdir -p $(BENCH_DIR)-probe
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module ems_tb \
	  -Irtl -Mdir $(BENCH_DIR)-probe model/macros/*.sv $(BENCH_FILES) tb/ems_entry_probe.sv tb/ems_port_probe.sv > $(BENCH_DIR)-probe/build.log 2>&1
	$(BENCH_DIR)-probe/Vems_tb +test=workload +seed=1 +probe +period_ns=1.25 > $(BENCH_DIR)-probe/workload.log 2>&1
	@grep -E "^(PROBE|FIGURE)|BENCH" $(BENCH_DIR)-probe/workload.log

# model checking, outside CI

model:
	$(MAKE) -C model all counterexamples

# sign-off

ci: lint sim synth-recipe-check synth-recipe-bad-fails ci-signoff flow-ci ci-early check-floorplan check-floorplan-bad-fails check-chains check-chains-bad-fails

# an unconnected or unknown port of a unit stops here
lint:
	verilator --lint-only -Wno-fatal -Werror-PINMISSING -Werror-PINNOTFOUND -Werror-WIDTH -Irtl --top-module ems \
	  $(RTL_FILES) model/macros/*.sv

ci-signoff:
	signoff run signoff/ems.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early: place
	signoff run signoff/ems.toml --early $(RESULTS)/place.odb --out build/signoff/early

# full sign-off: the level from its sources to GDS, signoff in both modes at
# every corner, then the project's own checks on the final database and netlist
SIGNOFF_OUT := build/signoff/full
# SIGNOFF_ARGS=--record renews runs/signoff.csv
OWN_CHECKS := check-floorplan check-floorplan-bad-fails check-chains check-chains-bad-fails scan-sim scan-sim-bad-fails \
  fourstate fourstate-bad-fails targets targets-bad-fails gds-check gds-check-bad-fails

.PHONY: final signoff own-checks picture
final: finish

# the README's picture of the routed block, generated from the GDS
picture: gds
	$(PYTHON) flow/scripts/layout_png.py $(RESULTS)/final.gds doc/img/routed.png

signoff: gds
	@signoff run signoff/ems.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); echo $$? > build/signoff-status
	@$(MAKE) --no-print-directory own-checks
	@test "$$(cat build/signoff-status)" = 0

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check FLOW= CHECK_STAGE=final CHAIN_STAGE=final \
	      FOURSTATE_NETLIST=$(RESULTS)/final.v NETLIST=$(RESULTS)/final.v DB=$(RESULTS)/final.odb \
	      > build/own-$$check.log 2>&1; then \
	    echo "PASS $$check"; \
	  else \
	    echo "FAIL $$check (build/own-$$check.log)"; status=1; \
	  fi; \
	done; exit $$status

# the damaged copy must fail the floorplan check
check-floorplan-bad-fails:
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/check-floorplan-bad.log 2>&1; then \
	  echo "check-floorplan passed a damaged database"; exit 1; \
	elif grep -q "^FAIL .*orientation" build/check-floorplan-bad.log; then \
	  echo "check-floorplan-bad: failed on the damaged macro as it must"; \
	else \
	  echo "check-floorplan-bad: failed without reaching the damaged macro"; exit 1; \
	fi
