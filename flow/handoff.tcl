set results $::env(RESULTS)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set view $::env(HANDOFF_VIEW)

read_db $results/final.odb
set block [ord::get_db_block]

# A stand-in database from before routing has no wires to extract. Its
# models are then timed on placement estimates and no SPEF is written.
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "extracted"}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$parasitics eq "extracted" && $routed == 0} {
  puts "ERROR: $results/final.odb has no routed signal net, so it is not the final database"
  exit 1
}
puts "$routed routed signal nets, parasitics $parasitics"

# layout views
if {$view eq "layout"} {
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $fillers $handoff/ems.v

  # Every layer that the block uses is blocked over its whole outline, which
  # is M1 to M7, so the chip routes around the block.
  write_abstract_lef -bloat_occupied_layers $handoff/ems.lef

  # The chains were last ordered by the clock-tree stage, so every flop that
  # they name must still be in the database.
  set chains [open $results/cts_chains.txt]
  set flops 0
  set missing {}
  foreach line [split [read $chains] "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      incr flops
      if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
      }
    }
  }
  close $chains
  if {[llength $missing]} {
    puts "ERROR: [llength $missing] of $flops chain flops are not in the database, first [lindex $missing 0]"
    exit 1
  }
  puts "$flops chain flops found in the database"
  exit
}

# timing sessions, one corner each
# With both corners loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top. The mode SDCs are
# written at the slow corner, where the port budgets bind.
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
  set corner slow
  set write_constraints 1
} else {
  lassign [split $view _] mode corner
  set write_constraints 0
}
set ::liberty_corners $corner
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set suffix [dict get {slow ss fast ff} $corner]

# parasitics
# The kit has one set of extraction rules, so both corners' SPEF are alike.
# The func session of each corner extracts, the others read its SPEF.
set spef $handoff/ems_$suffix.spef
if {$parasitics ne "extracted"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$mode eq "func" && !$write_constraints} {
  define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  read_spef $spef
}

# constraints of the mode
set sdc_file [dict get {func ems.sdc shift ems_shift.sdc} $mode]
set ::clock_tree_built 1
if {$write_constraints} {
  read_sdc $::env(FLOW_DIR)/$sdc_file
  write_sdc -no_timestamp -digits 3 $handoff/ems_$mode.sdc
  exit
}

# The model is timed without the SDC's driving cells, since write_timing_model
# counts an input's driver into every arc from that input, the clock ports'
# too. The top's own drivers time the block's edge.
set source [open $::env(FLOW_DIR)/$sdc_file]
set constraints [read $source]
close $source
set removed [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$removed != 1} {
  puts "ERROR: expected one set_driving_cell in $sdc_file, found $removed"
  exit 1
}
# The shift model leaves scan_en free. OpenSTA passes no clock edge through
# an ICG whose SE is held at 1, so at its case value every register behind a
# clock gate, and with them most chain heads and tails, would be left out.
if {$mode eq "shift"} {
  set freed [regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $constraints {} constraints]
  if {$freed != 1} {
    puts "ERROR: expected one case analysis on scan_en in $sdc_file, found $freed"
    exit 1
  }
}
set model_sdc $work/ems_${mode}_model.sdc
set sink [open $model_sdc w]
puts $sink $constraints
close $sink
read_sdc $model_sdc

# figures for the integration notes
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock {mclk rclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies {}
  dict for {pin corners} $pins {
    lappend latencies [expr {1e12 * [dict get $corners $corner]}]
  }
  if {![llength $latencies]} {
    puts "clock $clock: no register latency"
    continue
  }
  set latencies [lsort -real $latencies]
  puts [format "clock %s %s: %d register clock pins, latency %.1f min, %.1f mean, %.1f max ps" \
    $clock $corner [llength $latencies] [lindex $latencies 0] \
    [expr {1e12 * [dict get $means $corner]}] [lindex $latencies end]]
}

# clock arrival at the registers behind the ports of each interface
set register_latency [dict create]
foreach clock {mclk rclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict set register_latency [get_full_name [$pin instance]] [expr {1e12 * [dict get $corners $corner]}]
  }
}
foreach interface {mreq mrsp swb scmd srb reg scan} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  set instances {}
  if {[llength $inputs]} {
    set instances [concat $instances [sta::get_fanout -from $inputs -endpoints_only -flat -only_cells]]
  }
  if {[llength $outputs]} {
    set instances [concat $instances [sta::get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  }
  set latencies {}
  foreach instance [lsort -unique [lmap instance $instances {get_full_name $instance}]] {
    if {[dict exists $register_latency $instance]} {
      lappend latencies [dict get $register_latency $instance]
    }
  }
  if {![llength $latencies]} {
    puts "port registers $interface: none clocked"
    continue
  }
  set latencies [lsort -real $latencies]
  puts [format "port registers %s: %d, latency %.1f to %.1f ps, spread %.1f ps" $interface [llength $latencies] \
    [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

# worst slack at the ports of each interface, for the read-back of the model
proc port_slacks {label} {
  foreach interface {mreq mrsp swb scmd srb reg scan} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" ${interface}_*]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach check {max min} {
        set path [lindex [find_timing_paths $side $ports -path_delay $check -group_path_count 1] 0]
        set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
        puts "$label slack $interface $direction $check $slack"
      }
    }
  }
}
port_slacks derated

# write_timing_model sets the SDC's derates aside, so the read-back compares
# the model with the block at no derate, counting the budgets from the
# early and late arrival at the SDC's reference registers.
set references {}
foreach clock {mclk rclk} {
  lappend references $clock [lindex [at_mean_arrival $clock] end]
}
unset_timing_derate
foreach {clock pin} $references {
  puts [format "reference %s %s early %.1f late %.1f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
port_slacks nominal

# The arcs are written with propagated clocks, so each holds the block's own
# tree up to its register. The clock-tree-path groups repeat the insertion
# delay for the chip's clock tree synthesis, and OpenSTA applies them only
# where the chip's clocks are ideal.
set_propagated_clock [all_clocks]
set model $handoff/ems_${mode}_$suffix.lib
write_timing_model -library_name ems_${mode}_$suffix -cell_name ems $model

# write_timing_model builds each clock-to-output arc from the late arrival
# alone, which makes hold at the outputs optimistic at the chip
source $::env(FLOW_DIR)/scripts/output_arcs.tcl
