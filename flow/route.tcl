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
# lighter, which moves about a third of the M2 wiring up to M4 to M6. With
# 0.25 on M4 and 0.15 on M6, the eighth attempt's tree database ended its 50
# extra iterations with 284 overflow (140 on M4, 95 on M6, 42 on M2), at the
# mesh ports' corner (mreq_data, mrsp_data, the response queue's lanes) and on
# the line buffer's read data; with 0.15 and 0.05 it routed with none after
# 22 extra iterations, in 13 minutes, and 7% less wire.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
# A route that ends with overflow goes on to detailed route, which leaves
# the violations that the overflow causes for sign-off's routing and drc
# checks to count, so that make signoff gives its verdict with their
# figures rather than stopping here (GRT-0116). The overflow is in this log
# (GRT-0115 and the congestion report).
global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# No repair at global route. Slew and capacitance were repaired here on the
# global route's parasitics, inside an incremental global route, while the
# tree stage ended without an electrical repair. The tree stage now ends with
# repair_design, and in the third attempt this stage found 48 nets left for
# it; its incremental global route then ran for about 100 minutes in maze
# routing after the repair (the full route before it needed 18 extra
# iterations to clear overflow) and the run was stopped there. What the wires
# leave is repaired by the ECO's electrical repair on the extraction.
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
