set results $::env(RESULTS)

read_db $results/port_skew.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc

# fill
# Plain fillers only, since decaps added after routing can break spacing to
# the wires around them. Each gap takes the filler of its neighbours' Vt.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas
report_design_area

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fillers $results/final.v
