# Sourced by flow/handoff.tcl after write_timing_model has written $model.
# It changes the output loads, so it must come last in the session.

set source [open $model]
set lines [split [read $source] "\n"]
close $source

# loads of the model's tables, and zero for a scalar arc
set loads [list [format %.5f 0]]
foreach line $lines {
  if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> axis]} {
    foreach load [split $axis ,] {
      lappend loads [format %.5f $load]
    }
  }
}
set loads [lsort -unique $loads]

# early clock-to-output arrival at each load
set early [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  sta::find_timing
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v]min (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        set key [list $name $clock $edge $transition $load]
        if {[dict exists $early $key]} {
          set arrival [expr {min($arrival, [dict get $early $key])}]
        }
        dict set early $key $arrival
      }
      $paths finish
    }
  }
}

# clock of each related pin
set clocks [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1} {
    dict set clocks [get_full_name [lindex $sources 0]] [get_full_name $clock]
  }
}

# Each clock-to-output group is repeated with the early arrival in its delay
# tables, so the chip takes the copy for hold and the written group (the late
# arrival) for setup. The copy needs an sdf_cond of its own, because OpenSTA
# reads two groups of one pin pair and type as one arc set and times both
# from the first.
set patched {}
set group {}
set added 0
set combinational 0
set shifts [dict create]
foreach line $lines {
  if {![llength $group]} {
    regexp {^\s*pin\("(.*)"\) \{$} $line -> pin
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
    } else {
      lappend patched $line
    }
    continue
  }
  lappend group $line
  if {$line ne "$indent\}"} continue

  lappend patched {*}$group
  set type combinational
  set related_pin ""
  regexp {timing_type : (\S+);} [join $group] -> type
  regexp {related_pin : "([^"]+)";} [join $group] -> related_pin
  if {$type eq "combinational"} {
    incr combinational
  }
  if {$type ni {rising_edge falling_edge} || ![dict exists $clocks $related_pin]} {
    set group {}
    continue
  }

  set clock [dict get $clocks $related_pin]
  set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
  set copy {}
  set axis [list [format %.5f 0]]
  set complete 1
  foreach group_line $group {
    regexp {^\s*(\w+)\(\S*\) \{$} $group_line -> table
    if {[regexp {^\s*index_1\("([^"]*)"\);$} $group_line -> index]} {
      set axis [lmap load [split $index ,] {format %.5f $load}]
    }
    if {$table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $group_line -> head written tail]} {
      set transition [string range $table 5 end]
      set values {}
      foreach load $axis late [split $written ,] {
        set key [list $pin $clock $edge $transition $load]
        if {![dict exists $early $key]} {
          set complete 0
          break
        }
        lappend values [format %.5f [dict get $early $key]]
        dict lappend shifts [list $pin $related_pin $edge] [expr {[dict get $early $key] - $late}]
      }
      set group_line "$head[join $values ,]$tail"
      set axis [list [format %.5f 0]]
    }
    lappend copy $group_line
    if {[regexp {^\s*timing_type : } $group_line]} {
      lappend copy "$indent  sdf_cond : \"early\";"
    }
  }
  if {$complete} {
    lappend patched {*}$copy
    incr added
  } else {
    puts "hold arc $pin $related_pin $edge: no early arrival at every load, not added"
  }
  set group {}
}

if {$combinational} {
  puts "ERROR: $model has $combinational input-to-output arcs, which hold_arcs.tcl does not copy"
  exit 1
}
set sink [open $model w]
puts -nonewline $sink [join $patched "\n"]
close $sink

# early copy against the written table
set summary [dict create]
dict for {key differences} $shifts {
  lassign $key name related_pin edge
  set differences [lsort -real $differences]
  puts [format "hold arc %s %s %s: %.1f to %.1f ps" $name $related_pin $edge \
    [lindex $differences 0] [lindex $differences end]]
  dict lappend summary [lindex [split $name _] 0] {*}$differences
}
puts "hold arcs: $added early clock-to-output arcs added to $model"
dict for {interface differences} $summary {
  set differences [lsort -real $differences]
  puts [format "hold arcs %s: early copy %.1f to %.1f ps from the written table" $interface \
    [lindex $differences 0] [lindex $differences end]]
}
