# ECO on the routed database: repair on extracted parasitics, then a detailed
# route of every signal net along its global route, the clocks kept.
#
# Timing repair at global route did not converge on this block (the first
# full pass), so the repair that the routed block still needs is made here,
# on the extracted wires, as 'signoff help closing' describes for an ECO
# round. Extraction drops the router's patches from the database, so each
# round reads a SPEF written by a session of its own (flow/extract.tcl) and
# writes its database without extracting.
#
# ECO_ROUND is
#   timing: clock split, useful skew, electrical, setup and hold repair, and
#     a route;
#   slew: on the extraction of the first round's wires, the same repairs
#     again where a slew, clock pin slew or hold miss, or a setup miss over
#     20 ps, is left, and a route; with none it writes the database unchanged;
#   touch: threshold swap alone for setup, which keeps every cell's outline
#     and pins; it writes the swaps, which flow/scripts/apply_swaps.tcl makes
#     on the routed database, and no route follows;
#   report: the figures of the final extraction.
# ECO_FROM and ECO_TO name the databases, ECO_SPEF the parasitics.
set results $::env(RESULTS)
set round $::env(ECO_ROUND)
read_db $results/$::env(ECO_FROM).odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
source $::env(FLOW_DIR)/scan_en.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set block [ord::get_db_block]

# In the rounds that repair, every net is first estimated from placement, with
# signal wires at 1.27 times as in the stages before the route, and the
# extraction then replaces that estimate on every net. A net that a repair
# creates, or whose cells it changes, is then estimated from placement again;
# without the estimate it had no parasitics at all in this session (EST-0027,
# before each repair call in the second attempt's timing and slew rounds), so
# its wire counted as zero and each repair read better than it routed. On the
# third attempt's routed database (scratch sessions) the estimate under the
# extraction left setup at -118.1 ps and TNS at -16.2 ns, as the
# extraction alone. The touch round keeps the extraction alone: its threshold
# swaps keep every wire, and an estimate would replace the extraction on the
# nets of each swapped cell.
if {$round eq "timing" || $round eq "slew"} {
  source $::env(FLOW_DIR)/scripts/wire_rc.tcl
  estimate_parasitics -placement
}

# parasitics of the routed wires, the same for both corners (the kit has one
# set of extraction rules)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "ECO $round: the routed database as read"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew_violations [sta::max_slew_violation_count]
puts "slew violations: $slew_violations"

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
    foreach pass {1 2} {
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

# The second round runs only where the first round's wires left a miss.
if {$round eq "slew"} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set clock_worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_pin_slew $net]
    if {$slew > $clock_worst} { set clock_worst $slew }
  }
  puts [format "ECO slew: setup %.1f ps, hold %.1f ps, %d slew violations, worst clock pin slew %.1f ps at SS" \
    $setup_wns $hold_wns $slew_violations $clock_worst]
  # Hold needs 5 ps here: in the third full pass +4.0 ps on this extraction
  # was +0.05 ps at FF in sign-off. A setup miss within 20 ps is left to the
  # threshold swap of the touch round, which needs no route and took the
  # second attempt from -65.1 to -46.1 ps.
  if {$slew_violations == 0 && $hold_wns >= 5 && $setup_wns >= -20 && $clock_worst <= $clock_slew_split} {
    puts "ECO slew: no miss left, the database is written unchanged"
    write_db $results/$::env(ECO_TO).odb
    exit
  }
  # ECO_SLEW=skip (make's variable) leaves out this round's repair and route
  # whatever is left, for a run that must end within a given time: the round
  # costs about an hour, mostly its route. The touch round still follows.
  if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW) eq "skip"} {
    puts "ECO slew: skipped (ECO_SLEW=skip), the database is written unchanged with the misses above"
    write_db $results/$::env(ECO_TO).odb
    exit
  }
}

# Threshold swap alone: the kit's threshold flavours of a cell differ only in
# their implant layers, so outlines and pins stay, and so do the routed wires
# and this session's extracted parasitics. A session that swaps masters needs
# the incremental global route started, or it stops in the router's callback,
# and that router then drops the detailed wires of every net on a swapped cell
# (754 nets for 341 swaps in the second attempt, whose final database went to
# sign-off unrouted there). So this round only writes the swaps, and
# flow/scripts/apply_swaps.tcl makes them on the routed database in a session
# without the router.
if {$round eq "touch"} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence "vt_swap" -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_last_gasp \
    -max_iterations 1500 -verbose
  if {[dict size $masters] != [llength [$block getInsts]]} {
    error "ECO touch: the threshold swap added or removed cells"
  }
  set swaps [open $results/$::env(ECO_TO).swaps w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "ECO touch: $name was added by the threshold swap"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {} old_base
    regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {} new_base
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "ECO touch: $name changed from [$old getName] to [$new getName], not a threshold swap"
    }
    puts $swaps [list $name [$new getName]]
    incr swapped
  }
  close $swaps
  puts "ECO touch: $swapped cells to another threshold flavour"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
  exit
}

# after the last round, on its extraction
if {$round eq "report"} {
  report_design_area
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
  set worst 0.0
  set worst_net {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew [clock_pin_slew $net]
    if {$slew > $worst} { set worst $slew; set worst_net [$net getName] }
  }
  puts [format "worst register or macro clock pin slew at SS: %.1f ps on %s" $worst $worst_net]
  exit
}

set before [net_pins]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getMaster]
}

global_route -start_incremental
set_max_fanout 64 [current_design]
if {$round eq "timing" || $round eq "slew"} {
  split_clock_nets $clock_slew_split
  if {$round eq "timing"} {
    # A BUFx4 adds about 25 ps at SS, so 60 ps on the paths that a moved
    # register starts leaves them about 30 ps. On the first attempt's
    # database (trial, 4 threads) this moved 608 registers onto 230 buffers
    # and took setup from -195.9 to -172.5 ps before sizing (TNS -101.2 to
    # -90.6 ns); after 80 sizing moves it stood at -32.5 ps against
    # -50.6 ps without the buffers. Hold at their D pins keeps 35 ps.
    source $::env(FLOW_DIR)/scripts/useful_skew.tcl
    useful_skew BUFx4_ASAP7_75t_L 60 35
  }

  # electrical rules, then setup, then hold with the delay cells freed: the
  # HB cells give a hold fix in one cell where plain buffers take several.
  # Setup is repaired to 10 ps: in the second full pass, repaired to 5 ps, the
  # route that followed took 20 ps from the worst endpoint on the flow's own
  # extraction, and sign-off, 14.6 ps kinder on that path, still found -0.5 ps
  # there. Hold is repaired to 12 ps: in the third full pass a 5 ps margin
  # left +4.0 ps on the flow's extraction and +0.05 ps at FF in sign-off.
  # Slew is repaired 15% inside the limit, since the changed nets' wires will
  # differ from their global routes.
  repair_design -slew_margin 15

  # Setup is repaired by sizing, threshold swap and pin swap, without new
  # cells. Until the placement estimate was put under the extraction (see
  # the parasitics above), a net that a repair created, or whose cells
  # changed outline or pins, had no parasitics here (EST-0027), so its wire
  # counted as zero and the gain read too high. In the run of record's first
  # attempt a call with clones read +2.9 ps and routed -195.9 ps. In the
  # second attempt sizing read +10.1 ps and routed -104.6 ps (from -111.8 ps),
  # and on that extraction +10.3 ps and routed -65.1 ps. The route follows
  # anyway, and the threshold swap of the touch round, whose estimate holds,
  # comes after it.
  #
  # With the placement estimate under the extraction, a resized cell's nets
  # are estimated again from placement. In the fourth attempt's first try of
  # the timing round the call went from -61.6 to -19.6 ps in seven iterations
  # with 4 cells resized and 2 pins swapped, and ended at +10.6 ps after 27:
  # on the long nets of the failing paths the estimate is kinder than the
  # extraction. Each call is therefore followed by reading the extraction
  # again, which restores it on every net that it names (a net whose loads
  # went to a new buffer gets its whole extracted wire back, which errs on the
  # slow side), and the next call starts from that figure: up to three calls,
  # while a call gains 5 ps on the extraction.
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  for {set call 1} {$call <= 3} {incr call} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "vt_swap,sizeup,swap" \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_iterations 1500 -verbose
    set claimed [sta::time_sta_ui [sta::worst_slack_cmd max]]
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
    set read [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "setup sizing call %d: %.1f ps in the repair, %.1f ps with the extraction read again, %.1f ps gained" \
      $call $claimed $read [expr {$read - $wns}]]
    if {$read >= 0 || $read - $wns < 5} break
    set wns $read
  }
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 12 -max_passes 2 -verbose
  source $::env(FLOW_DIR)/scripts/hold_mend.tcl
  mend_hold 0 3 HB4xp67_ASAP7_75t_R 150 0
  set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
} else {
  error "ECO: unknown round $round"
}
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
# The reach is widened as in the tree stage: in the fourth attempt's timing
# round, 19 of 454 hold buffers found no site within the default reach of
# about 27 um among the locked cells (DPL-0036).
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net but the clocks loses its wires and is routed again along
# its global route. In the fifth full pass only the 5,160 nets whose pins had
# changed were routed again among the kept wires of the others, and the
# router stopped improving at 17,072 violations (shorts and spacing on M2 to
# M6) from its sixth to its 64th iteration: it does not rip up kept wires.
# Before that, with the changed nets alone, it also stopped twice on SE pins
# without an access point (DRT-1231) on nets that kept their wires.
set changed 0
dict for {name entry} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    incr changed
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "nets with changed pins: $changed, signal nets routed again: $removed"
global_route -end_incremental -congestion_report_file $results/congestion_eco_$round.rpt
write_db $results/$::env(ECO_TO)_unrouted.odb

# A pin that the router still finds no access point for, now only on a clock
# net, loses its net's wires, and the route starts again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $results/eco_${round}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || [incr attempts] > 5} {
    error "ECO route failed: $message"
  }
  foreach {match pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO route: no instance for $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route attempt $attempts: $pin without access point, wires of [$net getName] removed"
  }
}
check_antennas -report_file $results/eco_${round}_antennas.rpt
global_connect
report_design_area

# written before any extraction, which would drop the router's patches
write_db $results/$::env(ECO_TO).odb
