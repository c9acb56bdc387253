read_db $::env(RESULTS)/$::env(PLACE_FROM).odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
read_sdc $::env(FLOW_DIR)/ems.sdc

# Scan ports stay free in the flow, so that their nets are buffered and the
# shift paths repaired too; the modes hold them at sign-off.
unset_case_analysis [get_ports {scan_en scan_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree will run on M5.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# one tie cell per constant pin, since synthesis shares a single one
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# a buffer at every port
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_connect

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement

report_design_area
report_tns -digits 1
report_wns -digits 1

write_db $::env(RESULTS)/place.odb
