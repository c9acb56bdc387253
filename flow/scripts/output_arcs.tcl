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

# early and late clock-to-output arrival at each load
set arrivals [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  sta::find_timing
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
          set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
          set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
          set key [list $name $clock $edge $transition $load $side]
          if {[dict exists $arrivals $key]} {
            set arrival [tcl::mathfunc::$side $arrival [dict get $arrivals $key]]
          }
          dict set arrivals $key $arrival
        }
        $paths finish
      }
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

# write_timing_model fills each clock-to-output table from the late arrival
# at no load and the output driver's own load dependence, which on a port net
# with wire can differ from the block's timing by 15 ps at 5 fF. Both groups
# below therefore hold the block's arrival at each load of the axis: the
# written group the late one, for setup, and a copy of it the early one, for
# hold. The copy needs an sdf_cond of its own, because OpenSTA reads two
# groups of one pin pair and type as one arc set and times both from the
# first.
set patched {}
set group {}
set added 0
set combinational 0
set changes [dict create]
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

  set type combinational
  set related_pin ""
  regexp {timing_type : (\S+);} [join $group] -> type
  regexp {related_pin : "([^"]+)";} [join $group] -> related_pin
  if {$type eq "combinational"} {
    incr combinational
  }
  if {$type ni {rising_edge falling_edge} || ![dict exists $clocks $related_pin]} {
    lappend patched {*}$group
    set group {}
    continue
  }

  set clock [dict get $clocks $related_pin]
  set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
  set late_group {}
  set early_group {}
  set axis [list [format %.5f 0]]
  set complete 1
  foreach group_line $group {
    regexp {^\s*(\w+)\(\S*\) \{$} $group_line -> table
    if {[regexp {^\s*index_1\("([^"]*)"\);$} $group_line -> index]} {
      set axis [lmap load [split $index ,] {format %.5f $load}]
    }
    set late_line $group_line
    set early_line $group_line
    if {$table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $group_line -> head written tail]} {
      set transition [string range $table 5 end]
      set late_values {}
      set early_values {}
      foreach load $axis value [split $written ,] {
        set key [list $pin $clock $edge $transition $load]
        if {![dict exists $arrivals [list {*}$key max]] || ![dict exists $arrivals [list {*}$key min]]} {
          set complete 0
          break
        }
        set late [dict get $arrivals [list {*}$key max]]
        set early [dict get $arrivals [list {*}$key min]]
        lappend late_values [format %.5f $late]
        lappend early_values [format %.5f $early]
        dict lappend changes [list $pin $related_pin $edge late] [expr {$late - $value}]
        dict lappend changes [list $pin $related_pin $edge early] [expr {$early - $value}]
      }
      set late_line "$head[join $late_values ,]$tail"
      set early_line "$head[join $early_values ,]$tail"
      set axis [list [format %.5f 0]]
    }
    lappend late_group $late_line
    lappend early_group $early_line
    if {[regexp {^\s*timing_type : } $group_line]} {
      lappend early_group "$indent  sdf_cond : \"early\";"
    }
  }
  if {$complete} {
    lappend patched {*}$late_group {*}$early_group
    incr added
  } else {
    lappend patched {*}$group
    puts "output arc $pin $related_pin $edge: no arrival at every load, left as written"
  }
  set group {}
}

if {$combinational} {
  puts "ERROR: $model has $combinational input-to-output arcs, which output_arcs.tcl does not copy"
  exit 1
}
set sink [open $model w]
puts -nonewline $sink [join $patched "\n"]
close $sink

# both groups against the written table
set summary [dict create]
dict for {key differences} $changes {
  lassign $key name related_pin edge side
  set differences [lsort -real $differences]
  puts [format "output arc %s %s %s %s: %.1f to %.1f ps" $name $related_pin $edge $side \
    [lindex $differences 0] [lindex $differences end]]
  dict lappend summary "[lindex [split $name _] 0] $side" {*}$differences
}
puts "output arcs: $added early clock-to-output arcs added to $model"
dict for {key differences} $summary {
  set differences [lsort -real $differences]
  puts [format "output arcs %s: %s group %.1f to %.1f ps from the written table" {*}$key \
    [lindex $differences 0] [lindex $differences end]]
}
