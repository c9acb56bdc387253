# ECO on the routed database: electrical, setup and hold repair on extracted
# parasitics, then a detailed route of the nets that changed.
#
# Timing repair at global route did not converge on this block (the first
# full pass), so the repair that the routed block still needs is made here,
# on the extracted wires, as 'signoff help closing' describes for an ECO
# round: extract, repair, legalize only what is new or resized, take the
# wires off the nets whose pins changed or moved, route incrementally.
set results $::env(RESULTS)
read_db $results/route.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
source $::env(FLOW_DIR)/scan_en.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set block [ord::get_db_block]

# parasitics of the routed wires, the same for both corners (the kit has one
# set of extraction rules)
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_routed_parasitics $results/eco_routed.spef

puts "before the ECO"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# What each signal net connects to, and where: the nets whose entry differs
# after the repair lose their wires and are routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [$inst getName] [[$iterm getMTerm] getName] [$inst getMaster] \
        [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set before [net_pins]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getMaster]
}

global_route -start_incremental

# Clock nets with a slow edge at registers
# The builder's subtrees under clock gates can leave a branch buffer with
# loads 100 um or more apart: in the second full pass sign-off found 72.1 ps
# at TT against its 60 ps on the 6 registers of one such net
# (clknet_2_0_0__096530_, loads at (226, 84) and (284 to 302, 18 to 38)).
# Register and macro clock pins whose slew at SS is above the limit below are
# fed through buffers placed among them. That net had 81.6 ps at SS for its
# 72.1 at TT (1.13 to 1), so 60 ps at SS stands for about 53 ps at TT. On the
# second pass's routed database this split 7 nets with 12 buffers, and the
# worst clock pin left was 55.9 ps at SS on placement estimates.
set clock_slew_split 60.0

# Slowest slew, in ps at the current corner, at the register and macro clock
# pins of a net; 0 when it has none.
proc clock_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Clock nets over the limit lose their loads to one or two new buffers, one at
# the middle of each group of loads (two groups by nearest of two seeds, the
# loads farthest apart). A buffer by its loads drives a short wire; the long
# wire is left between the old driver and the new buffers' inputs.
proc split_clock_nets {limit} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_pin_slew $net]
    if {$slew > $limit} { lappend nets [list $net $slew] }
  }
  foreach entry $nets {
    lassign $entry net slew
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName /] $x $y]
    }
    # seeds: the load farthest from the first, and the load farthest from that
    set far [lindex $loads 0]
    foreach round {1 2} {
      set seed $far
      set best -1
      foreach load $loads {
        set d [expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}]
        if {$d > $best} { set best $d; set far $load }
      }
    }
    set groups [dict create]
    if {[llength $loads] == 1 || $best < 10 * $dbu} {
      dict set groups 0 $loads
    } else {
      foreach load $loads {
        set da [expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}]
        set db [expr {abs([lindex $load 1] - [lindex $far 1]) + abs([lindex $load 2] - [lindex $far 2])}]
        dict lappend groups [expr {$da <= $db ? 0 : 1}] $load
      }
    }
    set text {}
    dict for {group members} $groups {
      set sx 0; set sy 0; set pins {}
      foreach load $members {
        lassign $load pin x y
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        lappend pins $pin
      }
      set n [llength $members]
      set location [list [expr {$sx / double($n) / $dbu}] [expr {$sy / double($n) / $dbu}]]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins \
        -location $location -buffer_name clkbuf_split -net_name clknet_split
      lappend text [format "%d loads at (%.1f, %.1f)" $n {*}$location]
    }
    puts [format "clock net %s, %.1f ps at SS: %s" [$net getName] $slew [join $text {; }]]
  }
  puts "clock nets split: [llength $nets]"
}
split_clock_nets $clock_slew_split

# electrical rules, then setup, then hold with the delay cells freed: the
# HB cells give a hold fix in one cell where plain buffers take several.
# Setup is repaired to 10 ps: in the second full pass, repaired to 5 ps, the
# route that follows took 20 ps from the worst endpoint on the flow's own
# extraction (+5.0 to -15.1 ps, lookup_word[1] to u_tracker/recent[2][0]),
# and sign-off, 14.6 ps kinder on that path, still found -0.5 ps there.
# Slew is repaired to 25% inside the limit, because the route after the
# repair changes the wires: in the third full pass it took net21362 (BUFx10,
# 111 loads, the same 23 fF of wire) from 292 to 357 ps against 320.
repair_design -slew_margin 25
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -verbose
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_connect

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set changed 0
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    incr changed
  }
}
puts "nets with changed pins: $changed"

# Every signal wire is taken off and the block is routed again on the global
# routes, which the incremental global route renews for the changed nets. A
# detailed route that kept the other nets' wires (a trial on the first full
# pass's database, 6,282 changed nets) reported 4.5 million violations and
# 30 GB at 90% of its first iteration, and was stopped.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "signal wires taken off: $destroyed"
global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt

detailed_route -output_drc $results/eco_drc.rpt -verbose 1
check_antennas -report_file $results/eco_antennas.rpt
global_connect

# Written before extraction, which drops the router's patches ('signoff help
# routing'). In the second full pass the ECO wrote its database after
# extraction, and sign-off's lvs found 29 M2 shapes of the final database
# missing from the GDS streamed from its DEF.
write_db $results/eco.odb

# the result on the new wires
read_routed_parasitics $results/eco_final.spef
puts "after the ECO"
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set worst 0.0
set worst_net {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew [clock_pin_slew $net]
  if {$slew > $worst} { set worst $slew; set worst_net [$net getName] }
}
puts [format "worst register or macro clock pin slew at SS: %.1f ps on %s" $worst $worst_net]
