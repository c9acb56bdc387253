read_db $::env(RESULTS)/repair.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
read_sdc $::env(FLOW_DIR)/ems.sdc

# Scan ports stay free in the flow, so that their nets are buffered and the
# shift paths repaired too; the modes hold them at sign-off.
unset_case_analysis [get_ports {scan_en scan_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# macro clock pins off the clock nets
# The builder would give the SRAMs a tree of their own, clocked well ahead of
# the registers that feed and read them. They are hung on the register tree
# once it is built instead.
set macro_clocks {}
foreach port {mclk rclk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clocks [list $iterm $port]
    }
  }
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}
puts "macro clock pins taken off the clock nets: [llength $macro_clocks]"

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Leaf nets of the register tree of a port: nets reached from the port through
# buffers alone, with a register on them. Clock gates hang on a tree of their
# own and are passed by. Returns {net x y} with the place of the net's driver.
proc leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        set is_leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# each macro clock pin to the nearest leaf of its own clock
foreach port {mclk rclk} {
  set leaves [leaf_nets $port]
  foreach entry $macro_clocks {
    lassign $entry iterm clock
    if {$clock ne $port} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
foreach clock {mclk rclk} {
  foreach corner {slow fast} {
    puts [format "mean register latency %s %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners
repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin 10
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/cts.odb
