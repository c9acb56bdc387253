read_db $::env(RESULTS)/$::env(REPAIR_FROM).odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
read_sdc $::env(FLOW_DIR)/ems.sdc

# scan_en stays free in the flow, so that its tree is buffered and the shift
# paths are repaired too, with no input delay, as in the later stages
# (flow/scan_en.tcl). With the func constraints' 625 ps the tree's scan
# enable pins were 30 of the 41 ns of negative slack left at the end of this
# stage on the eighth attempt, and every setup call worked on them. scan_mode
# stays held, as in both modes: left free, it reaches every reset flop
# through the reset bypass and, since the scan_out gates, the ports, on paths
# that never switch in use (the first repair with the gates found -4.7 ns on
# scan_mode to scan_out[15] and gave up on 8,906 endpoints).
source $::env(FLOW_DIR)/scan_en.tcl

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree will run on M5.
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# cells far from the median of their pins, before any buffer is sized for
# their wires (flow/scripts/destrand.tcl)
source $::env(FLOW_DIR)/scripts/destrand.tcl
destrand median 100 24 3
estimate_parasitics -placement

# electrical rules, then setup; hold waits for the clock tree
# Fanout is held to 64 from here on. In the third full pass a BUFx10 with 111
# loads met the slew limit at placement (292 ps) and missed it once routed
# (357 ps against 320), so long nets are split before their wires exist. A
# limit of 32 took 1,067 nets and added 1,551 buffers that repair_design
# places without regard to timing: the violating endpoints rose from 3,809
# to 14,398 and setup repair gave up at -95.7 ps. At 64, 86 nets are split.
set_max_fanout 64 [current_design]
repair_design
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/setup_repair.tcl
repair_setup_calls 5 -repair_tns 100
global_connect

source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

report_design_area
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/repair.odb
