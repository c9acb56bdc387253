# The last misses on the routed database, after the ECO's rounds: hold, slew
# and slow register clock pins. Only the nets that the repair changes lose
# their wires and are routed again among the kept wires of all others.
#
# The fourth attempt at the run of record left, at sign-off, 15 hold
# endpoints at FF (worst -16.9 ps, a scan input behind a clock gate), 8 pins
# over the slew limit at SS (worst 350.7 ps against 320) and setup met at
# every corner. A whole-block route for those would move every wire again
# (the ECO's timing round lost 31 ps of setup through its route), so this
# stage repairs them with new buffers and sizing only, and routes only what
# changed, as 'signoff help closing' describes for hold buffers on a routed
# block.
#
# FIX_ROUND is
#   repair: the repairs and the route of the changed nets, eco.odb to
#     eco_fix.odb (or eco.odb unchanged when nothing is missed);
#   report: the figures of eco_fix.odb on its own extraction.
set results $::env(RESULTS)
set round $::env(FIX_ROUND)
set from [dict get {repair eco report eco_fix} $round]
read_db $results/$from.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
source $::env(FLOW_DIR)/scan_en.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]

# Nets that a repair creates get a placement estimate, and every other net
# its extraction (the ECO's repair rounds do the same).
if {$round eq "repair"} {
  source $::env(FLOW_DIR)/scripts/wire_rc.tcl
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/$from.spef
}

# register and macro clock pins: slowest slew at SS and its net
proc clock_pins_over {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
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
    if {$worst > $limit} { lappend nets [list $net $worst] }
  }
  return $nets
}

proc figures {label} {
  puts "ECO fix $label:"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  puts "slew violations: [sta::max_slew_violation_count]"
  foreach entry [clock_pins_over 60.0] {
    lassign $entry net slew
    puts [format "clock net %s: %.1f ps at a register or macro clock pin at SS" [$net getName] $slew]
  }
}

if {$round eq "report"} {
  figures "report, on the extraction of eco_fix.odb"
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
  report_design_area
  exit
}

figures "the routed database as read"
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
# 60 ps at SS stands for about 53 ps at TT (the ECO's clock split limit)
set clocks [clock_pins_over 60.0]
# The stage repairs when hold is under 5 ps, and then to 8 ps, so that the
# new wires keep some margin: in the fourth attempt the flow's -17.6 ps at FF
# was -16.9 ps in sign-off on the same path.
if {$hold >= 5 && $slews == 0 && ![llength $clocks]} {
  puts "ECO fix: no miss left, eco.odb is written unchanged"
  write_db $results/eco_fix.odb
  exit
}

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getMaster]
}
global_route -start_incremental

set_max_fanout 64 [current_design]
repair_design -slew_margin 15
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8 -max_passes 2 -verbose
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# A slow register clock pin: the net's driver one size up, which keeps the
# tree's shape and adds no net. It comes after the repairs, since a cell
# replaced outside a repair leaves the estimator's state inconsistent for the
# next repair (EST-0104, seen in a dry run on the fourth attempt).
# each clock buffer and the next size up
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach entry $clocks {
  lassign $entry net slew
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $sizes $master]} {
    puts [format "clock net %s, %.1f ps at SS: driver %s (%s) has no larger size here" [$net getName] $slew [$inst getName] $master]
    continue
  }
  set next [dict get $sizes $master]
  replace_cell [$inst getName] $next
  puts [format "clock net %s, %.1f ps at SS: %s from %s to %s" [$net getName] $slew [$inst getName] $master $next]
}

global_connect

# Only new and resized cells move in legalization.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on new and resized cells lose their wires; all others keep theirs.
set nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set removed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO fix: [llength $changed_insts] new or resized cells, [dict size $nets] nets on them, $removed with wires removed"
global_route -end_incremental -congestion_report_file $results/congestion_eco_fix.rpt

source $::env(FLOW_DIR)/scripts/route_retry.tcl
route_with_retry $results/eco_fix_drc.rpt "ECO fix route"
check_antennas -report_file $results/eco_fix_antennas.rpt
global_connect
report_design_area

# Every signal net of two or more pins must have wires.
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr bare }
}
if {$bare} {
  error "ECO fix: $bare signal nets without wires after the route"
}

# written before any extraction, which would drop the router's patches
write_db $results/eco_fix.odb
