# Chains reordered by clock leaf once the tree is built. Every chain keeps
# its flops, its scan_in net and its scan_out gate, so lengths and ports stay
# as stitched. Neighbours on different leaves were the shift hold paths that
# the hold repair filled with buffers.

set restitch_block [ord::get_db_block]
set restitch_dbu [$restitch_block getDbUnitsPerMicron]
set restitch_synchronizers {u_request_sync u_ack_sync u_mreset_sync}

proc restitch_center {inst} {
  global restitch_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $restitch_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $restitch_dbu}]]
}

proc restitch_pin {iterm} {
  global restitch_dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($restitch_dbu)}] [expr {$y / double($restitch_dbu)}]]
}

proc restitch_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# scan wire and neighbours on one leaf
proc restitch_measure {members} {
  set wire 0.0
  set shared 0
  set previous ""
  foreach inst $members {
    set here [restitch_center $inst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      set wire [expr {$wire + [restitch_distance [lindex $previous 0] $here]}]
      if {$leaf eq [lindex $previous 1]} {
        incr shared
      }
    }
    set previous [list $here $leaf]
  }
  return [list $wire $shared]
}

# old chains
set chains_in [open $::env(RESULTS)/chains.txt]
set restitch_chains {}
while {[gets $chains_in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    lappend restitch_chains [lrange $line 1 2]
    set chain_names([lindex $line 1]) {}
  } else {
    lappend chain_names([lindex $restitch_chains end 0]) [string trim $line]
  }
}
close $chains_in

set chains_out [open $::env(RESULTS)/cts_chains.txt w]
puts $chains_out "# chain index, clock, length, inversion parity (1: scan_out shows the complement of scan_in), then flops from scan_in to scan_out"
set totals {0.0 0 0.0 0 0}
set buffers_removed 0

# Hops longer than 20 um get a buffer: the longest 1.4% after the reorder,
# every last hop to a scan_out gate (32 to 341 um) among them. Twenty um of
# wire is 3.5 fF, about 12 ps on the QN of an x1 scan flop at SS. A 10 um
# limit took five times the buffers for 0.5 ns more TNS before repair, and at
# 5 um the detailed placement failed. The buffer is RVT, since its delay adds
# to the shift hold margin.
set restitch_hop_limit 20.0
set restitch_hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hop_buffers 0

foreach chain $restitch_chains {
  lassign $chain index clock
  set old {}
  foreach name $chain_names($index) {
    set inst [$restitch_block findInst $name]
    if {$inst eq "NULL"} {
      error "restitch: chain $index names $name, which is not in the database"
    }
    lappend old $inst
  }

  # A synchronizer's first stage and the flop after it move as one unit, so
  # the first stage still feeds its second stage alone.
  set units {}
  for {set position 0} {$position < [llength $old]} {incr position} {
    set inst [lindex $old $position]
    set unit [list $inst]
    foreach name $restitch_synchronizers {
      if {[string first $name [$inst getName]] >= 0} {
        if {$position == [llength $old] - 1} {
          error "restitch: chain $index ends on the synchronizer stage [$inst getName]"
        }
        lappend unit [lindex $old [incr position]]
        break
      }
    }
    lappend units $unit
  }

  # groups by leaf net
  set groups [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getId] $unit
  }

  # Groups follow a boustrophedon through their centres, as the stitch
  # orders flops. Taken in the order of their mean position in the old chain,
  # the leaves that straddle two stripes made the scan wire four times as long.
  set centres {}
  dict for {leaf group} $groups {
    set xs {}
    set ys {}
    foreach unit $group {
      lassign [restitch_center [lindex $unit 0]] x y
      lappend xs $x
      lappend ys $y
    }
    lappend centres [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set xs [lmap centre $centres {lindex $centre 1}]
  set ys [lmap centre $centres {lindex $centre 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0)}]
  set stripe [expr {sqrt(3.0 * $width * $height / [llength $centres])}]
  set stripes [expr {max(2, 2 * int(ceil($height / $stripe / 2.0)))}]
  set stripe [expr {$height / $stripes}]
  set keyed {}
  foreach centre $centres {
    lassign $centre group x y
    set row [expr {min($stripes - 1, int(($y - $y_low) / $stripe))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # within a group, nearest neighbour from where the chain stands
  set members {}
  set here [restitch_center [lindex $old 0]]
  foreach entry $keyed {
    set left [lindex $entry 2]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set candidate 0} {$candidate < [llength $left]} {incr candidate} {
        set distance [restitch_distance $here [restitch_center [lindex $left $candidate 0]]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend members {*}$unit
      set here [restitch_center [lindex $unit end]]
    }
  }
  if {[lsort $members] ne [lsort $old]} {
    error "restitch: chain $index lost or repeated flops"
  }

  # reconnect from the scan_in net to the scan_out gate
  set gate [$restitch_block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "restitch: chain $index has no scan_out_gate_$index"
  }
  set previous [[[lindex $old 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [$gate findITerm A]
  lappend old_nets [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous

  # Buffers that repair put on a shift path alone now drive nothing.
  foreach net [lsort -unique $old_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr buffers_removed
  }

  # scan branch buffers
  # A hop longer than the limit gets a buffer beside the flop that drives it,
  # so that the functional net on QN carries one buffer pin, not the scan wire.
  set sinks [lmap inst [lrange $members 1 end] {$inst findITerm SI}]
  lappend sinks $gate_input
  foreach inst $members sink $sinks {
    set qn [$inst findITerm QN]
    if {[restitch_distance [restitch_pin $qn] [restitch_pin $sink]] <= $restitch_hop_limit} continue
    set name "scan_hop_buffer_[incr hop_buffers]"
    set buffer [odb::dbInst_create $restitch_block $restitch_hop_master $name]
    set net [odb::dbNet_create $restitch_block "${name}_out"]
    $sink disconnect
    $sink connect $net
    [$buffer findITerm A] connect [$qn getNet]
    [$buffer findITerm Y] connect $net
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  set length [llength $members]
  puts $chains_out "chain $index $clock $length [expr {$length % 2}]"
  foreach inst $members {
    puts $chains_out "  [$inst getName]"
  }

  lassign [restitch_measure $old] old_wire old_shared
  lassign [restitch_measure $members] new_wire new_shared
  puts [format "restitch: chain %2d, %d flops on %d leaves, scan wire %.0f to %.0f um, neighbours on one leaf %d to %d" \
    $index $length [dict size $groups] $old_wire $new_wire $old_shared $new_shared]
  set totals [lmap total $totals value [list $old_wire $old_shared $new_wire $new_shared [expr {$length - 1}]] {
    expr {$total + $value}
  }]
}
close $chains_out
lassign $totals old_wire old_shared new_wire new_shared hops
puts [format "restitch: %d shift hops, on one leaf %d before and %d after, scan wire %.0f um before and %.0f um after" \
  $hops $old_shared $new_shared $old_wire $new_wire]
puts "restitch: $buffers_removed buffers left without load removed"
puts [format "restitch: %d hops longer than %.0f um buffered" $hop_buffers $restitch_hop_limit]
