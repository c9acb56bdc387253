read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/platform/liberty.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set failures 0

proc verdict {ok item {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS $item $detail"
  } else {
    puts "FAIL $item $detail"
    incr failures
  }
}

# A name in the SDC that matches nothing is an error here, not a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::sdc_COMMAND -quiet {*}$flags $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::sdc_COMMAND {*}$args]
  }]
}
read_sdc $::env(FLOW_DIR)/ems.sdc
verdict [expr {![llength $unmatched]}] "sdc: every name matches" [join $unmatched "; "]

# endpoints, clocks and loops
verdict [check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks] \
  "timing: no unconstrained endpoint, unclocked register, loop or clock clash"

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed" [$inst getPlacementStatus]
  verdict [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "macro $name inside the die"
  lassign [$inst getLocation] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "macro $name on the manufacturing grid"
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      verdict 0 "macro $name overlaps" [$other getName]
    }
  }
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {![llength $unconnected]}] "supply: every supply pin on VDD or VSS" \
  "[llength $unconnected] unconnected [lrange $unconnected 0 4]"
# cells are not on their rails before legalization, so only the grid itself is traced
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net -floorplanning}]}] "supply: $net grid in one piece"
}

puts "$failures failures"
exit [expr {$failures > 0}]
