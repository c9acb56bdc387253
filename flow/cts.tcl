read_db $::env(RESULTS)/repair.odb
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
read_sdc $::env(FLOW_DIR)/ems.sdc

# scan_mode stays held, as in both modes. Left free, it only adds a false
# path into the rclk synchronizers (its 625 ps input delay plus the reference
# register's 500 ps latency, against the 1000 ps bound) that no repair mends.
source $::env(FLOW_DIR)/scan_en.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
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

# clock gates cloned per placement cluster
# Synthesis gives each enable one gate, and the largest drive 476 to 646
# flops across the south band through a subtree of their own, so that their
# flops spread over 100 ps and the gate pins arrive 185 ps ahead of them.
# A gate with more than 64 registers is split into copies on the same CLK,
# ENA and SE nets, one per group of about 48 registers, each at its group's
# centre and one leaf level above it.

# groups of equal size by recursive bisection across the longer side
proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set low [expr {$count / 2}]
  set cut [expr {round([llength $points] * double($low) / $count)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [bisect [lrange $sorted $cut end] [expr {$count - $low}]]]
}

set gate_limit 64
set gate_group 48
set gates_cloned 0
set gate_copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set registers {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $iterm $x $y]
  }
  if {[llength $registers] <= $gate_limit} continue

  set name [string trimright [$gate getName] _]
  set index 0
  foreach group [bisect $registers [expr {int(ceil([llength $registers] / double($gate_group)))}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master ${name}_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_copy_${index}_gclk]
      [$copy findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr gates_cloned
}
puts "clock gates cloned: $gates_cloned, copies added: $gate_copies"
global_connect
detailed_placement

# clock trees
# The builder counts clock gates as macro sinks and by default hangs them four
# to a leaf within 98 um, so that gated subtrees landed from 395 to 482 ps. At
# ten within 50 um, as it chose for the registers, they land from 389 to 466 ps.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Nets that feed clock gates: reached from the port through buffers alone, with
# a clock gate on them. Returns {net x y} with the place of the net's driver.
proc gate_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set feeds_gate 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match ICG* [$master getName]]} {
        set feeds_gate 1
      }
    }
    set driver [$net getFirstOutput]
    if {$feeds_gate && $driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend found [list $net $x $y]
    }
  }
  return $found
}

# Each macro hangs on the net of the nearest clock gate, through a buffer of
# its own beside its clock pins. The gate nets arrive a gate and a subtree
# ahead of the registers, which the buffer and its wire make up for: routed,
# the macros came within 100 ps of the registers' mean of 450 ps at SS.
# Straight on a register leaf, 50 to 115 um away, they came 60 to 400 ps
# behind it.
set macro_pins {}
set port_gate_nets {}
foreach port {mclk rclk} {
  dict set port_gate_nets $port [gate_nets $port]
}
foreach entry $macro_clocks {
  lassign $entry iterm port
  dict lappend macro_pins [list [$iterm getInst] $port] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key inst port
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach candidate [dict get $port_gate_nets $port] {
    lassign $candidate net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock gate on $port to hang [$inst getName] on"
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$best getName] -load_pins $pins \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts [format "%s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# chains reordered by clock leaf
source $::env(FLOW_DIR)/scripts/restitch.tcl
global_connect

# The search reaches 100 um across and 50 um up or down, as in the last
# legalization below. At the default (about 27 um each way) a trial on the
# token RTL's stitched database failed here with the padding on 1,714 cells
# and without it on 72, among the 5,109 clock and scan buffers that the
# tree and the chain order add to cells already at 91% of the free area.
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize -max_displacement {100 50}
estimate_parasitics -placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/ems.sdc
source $::env(FLOW_DIR)/scan_en.tcl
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

# The tree alone, before the repairs, for make cts-tree.
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $::env(RESULTS)/tree.odb
  exit
}

# electrical rules first
# The repair stage's setup calls remove buffers that repair_design put on
# long nets when that helps the path they time: with signal wires at 1.27
# times, the third attempt's removed 199 (13 in the second attempt) and left
# 41 pins over the 320 ps slew limit, up to 922 ps, among them the macro
# write data paths that ended it at -124.7 ps (wd_in[213] of bank 1, 370.9 ps
# of wire delay and 839.8 ps of slew at the pin). Those slews would stand
# until the route stage's repair_design, so the setup repair here would work
# on delays that the route does not keep. The same repair runs again after
# the setup calls, so that hold is repaired on buffered nets.
set_max_fanout 64 [current_design]
repair_design
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1

# setup, then hold at both corners
# Setup repair runs without clock reconvergence pessimism removal. With it,
# each move took about 5 s on the built tree (40 times longer), and the
# repair would not end in hours. The slack it works to is up to 60 ps
# pessimistic, so it repairs a little more than it needs to.
sta::set_crpr_enabled 0
source $::env(FLOW_DIR)/scripts/setup_repair.tcl
repair_setup_calls 5 -repair_tns 100 -setup_margin 0 -verbose
sta::set_crpr_enabled 1
repair_design
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Hold repair may use the kit's delay cells (HB*), which the platform's *xp*
# bar keeps out elsewhere: in the first full pass, plain buffers took 14,167
# cells and most of the stage's 46 minutes, and left -98.7 ps.
# It runs one pass. In the closure trial the first pass took TNS from -102.8
# to -1.6 ns in 8,280 iterations, and a second added 2,234 buffers with TNS
# unchanged and the worst endpoint held at -48.5 ps, until it was stopped.
# The endpoints left get delay cells at their own pins.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_passes 1 -verbose
source $::env(FLOW_DIR)/scripts/hold_mend.tcl
mend_hold 0 4 HB4xp67_ASAP7_75t_R 150
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_connect

# The search reaches 100 um across and 50 um up or down. At the default
# (about 27 um each way) the fourth attempt's front end failed here on three
# cells by the block's south-west corner, u_ingress/pin_data[5]_reg at
# (4.1, 3.0) um and two hold buffers, where a corner leaves a quarter of the
# search area.
legalize -max_displacement {100 50}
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
