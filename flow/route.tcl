read_db $::env(RESULTS)/cts.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc

# scan_mode stays held, as in both modes, to keep out a false path into the
# rclk synchronizers.
source $::env(FLOW_DIR)/scan_en.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# global route
# The routing layers (M2 to M7, clocks M4 to M7) were set at the floorplan. At
# the platform's 0.25 on every layer, M2 carried 52% of its tracks and M7 5%,
# with no overflow. M2 is the cells' pin access layer, so it and M3 are kept
# lighter, which moves about a third of the M2 wiring up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# repair on routed parasitics
# Slew and capacitance only. With the fanout limit of 64 here, repair_design
# split the nets that had grown past it since placement (a BUFx5 of about 95
# loads, for one) with BUFx2 cells of 64 loads and 330 to 345 ps of slew, and
# this stage repairs no setup after them: the fifth full pass went from -73.7
# to -186.6 ps at global route and reached -246.6 ps routed. On the scan hop
# trial's tree the same repair left -79.5 ps without the limit and -137.0 ps
# with it (-82.1 ps before). The repair stage and the ECO keep the limit, and
# the ECO repairs setup after its own electrical repair.
global_route -start_incremental
repair_design

# Timing repair waits for the ECO on the routed database. At global route on
# the scanned database, setup repair took 15 minutes to move WNS from -64.2 to
# -55.7 ps, and hold repair, facing 4,391 endpoints (TNS -25.1 ns), stopped
# improving at -1.07 ns after 1,850 iterations and went on adding a buffer an
# iteration; both runs were stopped.
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS)/route.guide
write_db $::env(RESULTS)/global_route.odb

# antennas
if {[check_antennas]} {
  repair_antennas
  check_placement -verbose
}

detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/antennas.rpt

write_db $::env(RESULTS)/route.odb
