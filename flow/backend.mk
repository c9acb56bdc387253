TIMED := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt

.PHONY: cts cts-tree route eco finish gds gds-check gds-check-bad gds-check-bad-fails

CTS_INPUTS = flow/cts.tcl flow/scripts/legalize.tcl flow/scripts/wire_rc.tcl flow/scripts/restitch.tcl flow/scripts/hold_mend.tcl flow/scripts/setup_repair.tcl flow/scan_en.tcl \
  $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(RESULTS)/repair.odb $(RESULTS)/chains.txt

cts: repair
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/cts.odb,$(TIMED) $(OPENROAD) flow/cts.tcl)

# the clock tree as built, before setup and hold repair, for make clock-spread
cts-tree: repair
	$(call stage,cts-tree,$(CTS_INPUTS),$(RESULTS)/tree.odb,CTS_TREE_ONLY=1 $(TIMED) $(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,route,flow/route.tcl flow/scan_en.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(RESULTS)/cts.odb,\
	  $(RESULTS)/route.odb,$(TIMED) $(OPENROAD) flow/route.tcl)

# repair on the extracted routed database, and a detailed route of what
# changed; a second round repairs what the new wires leave (slew, clock pin
# slew, hold, setup over 20 ps) and routes again only if something is left; a
# threshold swap for setup keeps the wires, and is made in a session of its
# own; the last session reports on the final extraction. Each routed round is
# a stage of its own, so that a run that is stopped resumes after the last
# round that finished.
ECO_RUN = EXTRACT_FROM=$(1) $(TIMED) $(OPENROAD) flow/extract.tcl && \
  ECO_ROUND=$(2) ECO_FROM=$(1) ECO_TO=$(3) ECO_SPEF=$(RESULTS)/$(1).spef $(TIMED) $(OPENROAD) flow/eco.tcl
ECO_INPUTS = flow/eco.tcl flow/scripts/legalize.tcl flow/extract.tcl flow/scripts/wire_rc.tcl flow/scripts/hold_mend.tcl \
  flow/scripts/useful_skew.tcl flow/scripts/apply_swaps.tcl flow/scan_en.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: eco-timing eco-slew eco-slew-setting eco-fix
eco-timing: route
	$(call stage,eco_timing,$(ECO_INPUTS) $(RESULTS)/route.odb,$(RESULTS)/eco_timing.odb,\
	  $(call ECO_RUN,route,timing,eco_timing))

# ECO_SLEW=skip leaves out the second round's repair and route, whatever the
# first round's wires left (flow/eco.tcl). The setting is written to a file
# among the stage's inputs, so that changing it redoes the stage.
ECO_SLEW ?= if-missed
export ECO_SLEW
ifeq ($(filter $(ECO_SLEW),if-missed skip),)
$(error ECO_SLEW is if-missed or skip, not $(ECO_SLEW))
endif
eco-slew-setting:
	@mkdir -p $(RESULTS)
	@echo "ECO_SLEW=$(ECO_SLEW)" | cmp -s - $(RESULTS)/eco_slew.setting \
	  || echo "ECO_SLEW=$(ECO_SLEW)" > $(RESULTS)/eco_slew.setting

eco-slew: eco-timing eco-slew-setting
	$(call stage,eco_slew,$(ECO_INPUTS) $(RESULTS)/eco_slew.setting $(RESULTS)/eco_timing.odb,$(RESULTS)/eco_slew.odb,\
	  $(call ECO_RUN,eco_timing,slew,eco_slew))

eco: eco-slew
	$(call stage,eco,$(ECO_INPUTS) $(RESULTS)/eco_slew.odb,$(RESULTS)/eco.odb,\
	  $(call ECO_RUN,eco_slew,touch,eco) && \
	  RESULTS=$(RESULTS) ECO_FROM=eco_slew ECO_TO=eco $(OPENROAD) flow/scripts/apply_swaps.tcl && \
	  $(call ECO_RUN,eco,report,eco))

# the last hold, slew and clock pin misses, repaired on the routed database
# with only the changed nets routed again (flow/eco_fix.tcl). Not in the
# chain to finish: its first run, on the fourth attempt's database, improved
# hold but left the slews it was written for and slowed one clock net
# (runs/run_of_record_4.rst), so eco_fix.odb is a trial database.
eco-fix: eco
	$(call stage,eco_fix,flow/eco_fix.tcl flow/scripts/legalize.tcl flow/extract.tcl flow/scripts/wire_rc.tcl flow/scripts/route_retry.tcl \
	  flow/scan_en.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(RESULTS)/eco.odb,\
	  $(RESULTS)/eco_fix.odb,\
	  EXTRACT_FROM=eco $(TIMED) $(OPENROAD) flow/extract.tcl && \
	  FIX_ROUND=repair $(TIMED) $(OPENROAD) flow/eco_fix.tcl && \
	  EXTRACT_FROM=eco_fix $(TIMED) $(OPENROAD) flow/extract.tcl && \
	  FIX_ROUND=report $(TIMED) $(OPENROAD) flow/eco_fix.tcl)

# port skew: clock gates whose port registers sit too far from the mean
# register clock arrival move up or down the tree on the routed database,
# slews and hold misses are repaired, and only the changed nets are routed
# again; a second round repairs what the first one's wires leave
# (flow/port_skew.tcl). The router's reports of an earlier run go first, so
# that flow/scripts/reroute_drc.tcl never reads one of them.
.PHONY: port-skew
port-skew: eco
	$(call stage,port_skew,flow/port_skew.tcl flow/scripts/legalize.tcl flow/extract.tcl flow/scripts/route_retry.tcl flow/scripts/reroute_drc.tcl \
	  flow/scan_en.tcl $(LIBERTY) flow/ems.sdc $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(RESULTS)/eco.odb,\
	  $(RESULTS)/port_skew.odb,\
	  rm -f $(RESULTS)/port_skew_moved_drc.rpt $(RESULTS)/port_skew_drc.rpt && \
	  EXTRACT_FROM=eco $(TIMED) $(OPENROAD) flow/extract.tcl && \
	  SKEW_ROUND=move $(TIMED) $(OPENROAD) flow/port_skew.tcl && \
	  ROUTED=port_skew_moved $(TIMED) $(OPENROAD) flow/scripts/reroute_drc.tcl && \
	  EXTRACT_FROM=port_skew_moved $(TIMED) $(OPENROAD) flow/extract.tcl && \
	  SKEW_ROUND=hold $(TIMED) $(OPENROAD) flow/port_skew.tcl && \
	  ROUTED=port_skew $(TIMED) $(OPENROAD) flow/scripts/reroute_drc.tcl && \
	  EXTRACT_FROM=port_skew $(TIMED) $(OPENROAD) flow/extract.tcl && \
	  SKEW_ROUND=report $(TIMED) $(OPENROAD) flow/port_skew.tcl)

# fill and the final database; the views are written by make handoff
finish: port-skew
	$(call stage,finish,flow/finish.tcl $(LIBERTY) flow/ems.sdc $(RESULTS)/port_skew.odb,$(RESULTS)/final.odb,\
	  $(TIMED) $(OPENROAD) flow/finish.tcl)

gds: finish
	$(call stage,gds,flow/gds.py $(PLATFORM_DIR)/asap7.lyt $(PLATFORM_DIR)/tech.lef $(RESULTS)/final.def,\
	  $(RESULTS)/final.gds,$(TIMED) $(PYTHON) flow/gds.py $(RESULTS)/final.def $(RESULTS)/final.gds)

gds-check: $(call flow_stage,gds)
	$(PYTHON) flow/scripts/gds_layers.py $(RESULTS)/final.gds $(KIT_LYT) $(PLATFORM_DIR)/asap7.lyt

# Expected to fail: a copy of the GDS with one shape added on M8. It reads the
# GDS as it stands, so that the sub-make never starts the flow.
gds-check-bad:
	@mkdir -p $(RESULTS)/bad
	$(PYTHON) flow/scripts/gds_layers.py --add-m8 $(RESULTS)/bad/final.gds $(RESULTS)/final.gds $(KIT_LYT) $(PLATFORM_DIR)/asap7.lyt
	$(PYTHON) flow/scripts/gds_layers.py $(RESULTS)/bad/final.gds $(KIT_LYT) $(PLATFORM_DIR)/asap7.lyt

gds-check-bad-fails:
	@if $(MAKE) --no-print-directory gds-check-bad > build/gds-check-bad.log 2>&1; then \
	  echo "gds-check passed a GDS with a shape on M8"; exit 1; \
	elif grep -q "^FAIL .*M8" build/gds-check-bad.log; then \
	  echo "gds-check-bad: failed on the added M8 shape as it must"; \
	else \
	  echo "gds-check-bad: failed without reaching the added shape"; cat build/gds-check-bad.log; exit 1; \
	fi
