# Port skew on the routed database: a clock gate whose port registers sit too
# far from the mean register clock arrival moves up the tree (its clock pin
# joins the input net of the buffer that drives it) or down (a buffer goes in
# ahead of its clock pin). Only the nets whose pins change lose their wires
# and are routed again among the kept wires of all others.
#
# Sign-off holds every register on a port path within 5% of the period of
# mclk (62.5 ps) of the mean register clock arrival, at every corner. Gated
# subtrees hung below the ECO's split buffers sit more levels from the clock
# port than their neighbours and can miss that.
#
# Each clock gate with port registers below it is judged at SS on the
# extraction. If a register lies more than TARGET from the mean, the gate
# moves by the fewest levels whose predicted arrivals (the arrival at the
# new net's driver input against the gate's clock pin now) put all its port
# registers within TARGET, or else that minimise the worst of them; down
# the tree, each inserted buffer is counted at BUFFER_PS. Registers on port
# paths without a gate above them are listed, not moved. Paths into
# registers that now capture earlier get setup back from their delay cells;
# slews over the limit get a buffer each, and hold misses hold buffers.
#
# SKEW_ROUND is
#   move: the moves, the slew buffers and the hold repair, and the route of
#     the changed nets, eco.odb to port_skew_moved.odb (eco.odb written
#     unchanged when no gate is moved);
#   hold: on the moved database's own extraction, the slews and hold misses
#     that the new clock wires leave (gates moved onto a buffer's net load it
#     and make the other subtrees below it later), port_skew_moved.odb to
#     port_skew.odb;
#   report: the figures of port_skew.odb on its own extraction.
# After each round, flow/scripts/reroute_drc.tcl routes the nets named in
# the router's report again, since a route in the same session can stop
# with violations around new hold buffers; what it leaves is reported and
# counted by sign-off's routing and drc checks.
set results $::env(RESULTS)
set round $::env(SKEW_ROUND)
set from [dict get {move eco hold port_skew_moved report port_skew} $round]
set to [dict get {move port_skew_moved hold port_skew report {}} $round]
read_db $results/$from.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
source $::env(FLOW_DIR)/scan_en.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Every net keeps its extraction; nets that the stage changes or creates
# have none until the report round's extraction. (With a placement estimate
# under the extraction, as in the ECO's repair rounds, the hold repair after
# the moves by odb stops with EST-0104.)
foreach corner {slow fast} {
  read_spef -corner $corner $results/$from.spef
}

# 5% of 1,250 ps is the limit; the target leaves room for the new wires,
# for TT and FF, and for the mean moving with the gates.
set limit_ps 62.5
set target_ps 40.0
set buffer_ps 20.0
set buffer_cell BUFx12f_ASAP7_75t_L
set clock mclk

# Registers on port paths of mclk: endpoints reached from an input, and
# startpoints that reach an output, scan ports and clock ports left out
# (scan is held off in functional operation, and the scan ports' own
# registers are the chains' ends).
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    lappend outputs $port
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    dict set found [$inst getName] $inst
  }
  return $found
}

# the clock gate above a register's clock pin, or "" when a port or an
# open net comes first
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set up [$driver getInst]
    if {[string match ICG* [[$up getMaster] getName]]} { return $up }
    set net [[$up findITerm A] getNet]
  }
  return ""
}

# arrival of mclk's rising edge at an odb pin, at SS, in ps (midway between
# early and late, as the port budgets count it)
proc arrival_ps {iterm} {
  set pin [get_pins [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $times $::clock slow]}]
}

# {mean_ps {register ps}} for every register clock pin of mclk at SS
proc register_arrivals {} {
  lassign [::clock_arrival::measure $::clock] name pins means
  set by_inst {}
  dict for {pin corners} $pins {
    dict set by_inst [[sta::sta_to_db_pin $pin] getInst] [expr {1e12 * [dict get $corners slow]}]
  }
  return [list [expr {1e12 * [dict get $means slow]}] $by_inst]
}

# port registers below each gate, and their offsets from the mean at SS
proc gate_offsets {ports} {
  lassign [register_arrivals] mean arrivals
  set gates {}
  set free {}
  dict for {name inst} $ports {
    if {![dict exists $arrivals $inst]} continue
    set offset [expr {[dict get $arrivals $inst] - $mean}]
    set gate [gate_above $inst]
    if {$gate eq ""} {
      lappend free [list $name $offset]
    } else {
      dict lappend gates $gate $offset
    }
  }
  return [list $mean $gates $free]
}

proc report_offsets {label ports} {
  lassign [gate_offsets $ports] mean gates free
  set worst 0.0
  set over 0
  set count 0
  dict for {gate offsets} $gates {
    foreach offset $offsets {
      incr count
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) > $::limit_ps} { incr over }
    }
  }
  foreach entry $free {
    incr count
    set offset [lindex $entry 1]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > $::limit_ps} { incr over }
  }
  puts [format "port skew %s: mean register arrival %.1f ps at SS, %d port registers (%d below %d clock gates), worst offset %.1f ps, %d beyond %.1f ps" \
    $label $mean $count [expr {$count - [llength $free]}] [dict size $gates] $worst $over $::limit_ps]
  return [list $mean $gates $free]
}

proc figures {label} {
  puts "port skew stage, $label:"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew violations: [sta::max_slew_violation_count]"
  puts "setup violating endpoints: [sta::endpoint_violation_count max], hold: [sta::endpoint_violation_count min]"
}

set ports [port_registers]
if {$round eq "report"} {
  figures "report, on the extraction of port_skew.odb"
  report_check_types -max_slew -max_capacitance -violators
  report_offsets "on the extraction of port_skew.odb" $ports
  report_clock_skew -setup -corner slow -digits 1
  report_clock_skew -hold -corner fast -digits 1
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
  exit
}

figures "the routed database as read"
lassign [report_offsets "as read" $ports] mean gates free
if {$round eq "hold"} { set gates {} }
foreach entry $free {
  lassign $entry name offset
  if {abs($offset) > $target_ps} {
    puts [format "port register %s, %.1f ps from the mean, has no clock gate above it: not moved" $name $offset]
  }
}

# the nets above a gate's clock pin, through buffers only: {net arrival_ps}
# where the arrival is at the input pin of the buffer that the net feeds
proc nets_above {gate} {
  set it [$gate findITerm CLK]
  set levels [list [list [$it getNet] [arrival_ps $it]]]
  set net [$it getNet]
  for {set level 0} {$level < 3} {incr level} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    if {![string match BUF* [[$up getMaster] getName]]} break
    set input [$up findITerm A]
    set net [$input getNet]
    lappend levels [list $net [arrival_ps $input]]
  }
  return $levels
}

set moves {}
dict for {gate offsets} $gates {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  if {$high <= $target_ps && $low >= -$target_ps} continue
  set name [$gate getName]
  if {$high > $target_ps && $low < -$target_ps} {
    puts [format "clock gate %s: port registers from %.1f to %.1f ps, wider than the target both ways: not moved" $name $low $high]
    continue
  }
  if {$high > $target_ps} {
    # up the tree: the level whose predicted worst offset is least
    set levels [nets_above $gate]
    set now [lindex $levels 0 1]
    set best 0
    set best_worst $high
    for {set level 1} {$level < [llength $levels]} {incr level} {
      set shift [expr {$now - [lindex $levels $level 1]}]
      set worst [expr {max($high - $shift, -($low - $shift))}]
      if {$worst < $best_worst} {
        set best $level
        set best_worst $worst
      }
      if {$worst <= $target_ps} break
    }
    if {$best == 0} {
      puts [format "clock gate %s: port registers from %.1f to %.1f ps, no level above helps: not moved" $name $low $high]
      continue
    }
    set shift [expr {$now - [lindex $levels $best 1]}]
    lappend moves [list up $gate $best [lindex $levels $best 0]]
    puts [format "clock gate %s: port registers from %.1f to %.1f ps; %d level(s) up to %s, predicted %.1f to %.1f ps" \
      $name $low $high $best [[lindex $levels $best 0] getName] [expr {$low - $shift}] [expr {$high - $shift}]]
  } else {
    # down the tree: the fewest buffers that bring the earliest within the
    # target without pushing the latest beyond it, at most two
    set count [expr {min(2, int(ceil((-$target_ps - $low) / $buffer_ps)))}]
    while {$count > 1 && $high + $count * $buffer_ps > $target_ps} { incr count -1 }
    lappend moves [list down $gate $count {}]
    puts [format "clock gate %s: port registers from %.1f to %.1f ps; %d buffer(s) ahead of its clock pin, predicted %.1f to %.1f ps" \
      $name $low $high $count [expr {$low + $count * $buffer_ps}] [expr {$high + $count * $buffer_ps}]]
  }
}

if {$round eq "move" && ![llength $moves]} {
  puts "port skew stage: no clock gate to move, eco.odb is written unchanged"
  write_db $results/$to.odb
  exit
}

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getMaster]
}
global_route -start_incremental
set changed_nets {}
set serial 0
foreach move $moves {
  lassign $move way gate levels net
  set it [$gate findITerm CLK]
  set old [$it getNet]
  dict set changed_nets [$old getName] 1
  if {$way eq "up"} {
    $it disconnect
    $it connect $net
    dict set changed_nets [$net getName] 1
    # a buffer left without loads goes, with its net
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {!$loads} {
      set driver [[$old getFirstOutput] getInst]
      puts "buffer [$driver getName] has no load left and is removed"
      dict unset changed_nets [$old getName]
      dict set changed_nets [[[$driver findITerm A] getNet] getName] 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  } else {
    # by odb, since insert_buffer after the pin moves stops with EST-0104
    lassign [$gate getLocation] x y
    set master [[ord::get_db] findMaster $buffer_cell]
    for {set i 0} {$i < $levels} {incr i} {
      incr serial
      set feed [$it getNet]
      set buffer [odb::dbInst_create $block $master port_skew_buf_$serial]
      set fed [odb::dbNet_create $block port_skew_net_$serial]
      $fed setSigType CLOCK
      $it disconnect
      $it connect $fed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $fed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set changed_nets [$feed getName] 1
      dict set changed_nets [$fed getName] 1
    }
  }
}
# Registers below a gate moved up the tree capture earlier, so paths into
# them lose setup and gain hold; input paths there carry hold delay cells
# placed when that clock was late. An endpoint below a moved gate whose setup
# slack is under SETUP_MARGIN has the largest delay cell of its worst path
# that drives one load swapped one size down, one swap at a time, while its
# hold slack stays at HOLD_MARGIN or more (worst of both corners).
set setup_margin 5.0
set hold_margin 8.0
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
proc below_gate {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}
set earlier {}
foreach move $moves {
  lassign $move way gate
  if {$way eq "up"} { set earlier [dict merge $earlier [below_gate $gate]] }
}
set swapped {}
# endpoint names first: a path found before a swap refers to timing graph
# edges that the swap replaces (reading one after a swap crashed the timer)
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set end [get_property $path endpoint]
  set end_inst [[sta::sta_to_db_pin $end] getInst]
  if {[dict exists $earlier [$end_inst getName]]} { lappend ends [get_full_name $end] }
}
foreach end_name $ends {
  set end [get_pins $end_name]
  for {set swap 0} {$swap < 6} {incr swap} {
    set setup [get_property $end slack_max]
    if {$setup >= $setup_margin} break
    # the slowest single-load delay cell on the endpoint's worst path now
    set worst_path [lindex [find_timing_paths -path_delay max -to $end] 0]
    set best ""
    set best_delay 0.0
    set last 0.0
    foreach point [get_property $worst_path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(HB[2-4]xp67)(_ASAP7_75t_.*)$} $master -> kind vt]
            && [llength [[$iterm getNet] getITerms]] == 2
            && $arrival - $last > $best_delay} {
          set best $inst
          set best_delay [expr {$arrival - $last}]
          set best_to "[dict get $smaller $kind]$vt"
        }
      }
      set last $arrival
    }
    if {$best eq ""} break
    set was [$best getMaster]
    $best swapMaster [[ord::get_db] findMaster $best_to]
    set hold [get_property $end slack_min]
    if {$hold < $hold_margin} {
      $best swapMaster $was
      puts [format "%s: %s to %s would leave hold at %.1f ps: kept" $end_name [$best getName] $best_to $hold]
      break
    }
    dict set swapped [$best getName] $best
    puts [format "%s: setup %.1f ps; %s from %s to %s, hold %.1f ps" $end_name $setup [$best getName] [$was getName] $best_to $hold]
  }
}
puts "port skew stage: [dict size $swapped] delay cells swapped one size down for setup"
foreach inst [dict values $swapped] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
}

figures "after the moves"
report_offsets "after the moves" $ports

# Slews over the limit on the extraction, which the ECO's repair_design
# leaves since its placement estimate puts these nets well inside it (a
# dry run on the fourth attempt: repair_design without the estimate fixed
# none of them either). Each such net gets a buffer that drives its loads
# over LIMIT less SLEW_MARGIN: beside the driver when the driver's own pin
# is over that (a weak driver, as a flop's QN on a 36 um net), else midway
# between the driver and those loads (a long wire on a resistive layer).
set slew_limit 320.0
set slew_margin 20.0
set slew_cell BUFx4f_ASAP7_75t_L
set slew_master [[ord::get_db] findMaster $slew_cell]
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  dict set slew_nets [$net getName] $net
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_slew [get_property [get_pins [$driver getName /]] slew_max]
  set moved {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [get_pins [$iterm getName /]] slew_max] <= $slew_limit - $slew_margin} continue
    lappend moved $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  if {![llength $moved]} continue
  lassign [[$driver getInst] getLocation] dx dy
  if {$driver_slew > $slew_limit - $slew_margin} {
    set bx $dx
    set by $dy
    set where "beside the driver"
  } else {
    set bx [expr {($dx + $sx / [llength $moved]) / 2}]
    set by [expr {($dy + $sy / [llength $moved]) / 2}]
    set where "midway"
  }
  incr slew_buffers
  set buffer [odb::dbInst_create $block $slew_master port_skew_slew_buf_$slew_buffers]
  set fed [odb::dbNet_create $block port_skew_slew_net_$slew_buffers]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $fed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fed
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  dict set changed_nets $name 1
  dict set changed_nets [$fed getName] 1
  puts [format "slew: net %s (driver %s at %.1f ps), %d loads on a buffer %s" $name [$driver getName /] $driver_slew [llength $moved] $where]
}
puts "port skew stage: $slew_buffers buffers for slew"

# Registers below a gate moved up launch earlier, those below a gate moved
# down capture later: hold misses that this makes (and any left by the ECO)
# get hold buffers, as in the ECO's rounds. Changed nets have no
# parasitics here, so these figures are a first look; the report round's
# extraction gives the stage's result.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -max_passes 2 -verbose
global_connect
figures "after the hold repair"
report_offsets "after the hold repair" $ports
# SKEW_DRY set: stop before legalization and routing (a look at the edits)
if {[info exists ::env(SKEW_DRY)]} {
  report_check_types -max_slew -violators
  report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -slack_max 0 -digits 1
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -slack_max 10 -digits 1
  lassign [gate_offsets $ports] mean gates free
  dict for {gate offsets} $gates {
    puts [format "clock gate %s: %.1f to %.1f ps" [$gate getName] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  exit
}

# Only new and resized cells move in legalization.
set locked {}
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $inst
  }
}
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
}

set removed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "port skew stage: [llength $moves] clock gates moved, $serial clock buffers inserted, [dict size $swapped] delay cells swapped, [llength $new_insts] new or resized cells in all, [dict size $changed_nets] nets changed, $removed with wires removed"
global_route -end_incremental -congestion_report_file $results/congestion_$to.rpt

source $::env(FLOW_DIR)/scripts/route_retry.tcl
# A route that leaves violations is written as it is, and
# flow/scripts/reroute_drc.tcl routes the nets in the router's report again
# in a session of its own (in this session a second route of those nets came
# back to the same 800 violations, where a fresh session cleared them). 25
# iterations: clean routes here ended within 8, stuck ones stayed stuck.
route_with_retry $results/${to}_drc.rpt "port skew route, $round round" {-droute_end_iter 25}
check_antennas -report_file $results/${to}_antennas.rpt
global_connect

# Every signal and clock net of two or more pins must have wires.
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr bare }
}
if {$bare} {
  error "port skew stage: $bare nets without wires after the route"
}

# written before any extraction, which would drop the router's patches
write_db $results/$to.odb
