lassign $argv netlist_file chain_file damaged_file

set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set index [lindex $line 1]
  } else {
    lappend members($index) [string trim $line]
  }
}
close $file

set file [open $netlist_file]
set netlist [read $file]
close $file

# the SI connection of a flop, as the range of its net in the text
proc si_range {name} {
  global netlist
  set plain [string map {\\ {}} $name]
  set start [string first "\\$plain " $netlist]
  if {$start < 0} {
    set start [string first " $plain (" $netlist]
  }
  if {$start < 0} {
    error "flop $plain not found in the netlist"
  }
  set end [string first ";" $netlist $start]
  set pin [string first ".SI(" $netlist $start]
  if {$pin < 0 || $pin > $end} {
    error "flop $plain has no SI connection"
  }
  set first [expr {$pin + 4}]
  set last [expr {[string first ")" $netlist $first] - 1}]
  return [list $first $last]
}

# SI of flop 100 of chain 0 and flop 300 of chain 1 swapped, so both lengths change by 200
lassign [si_range [lindex $members(0) 100]] first_a last_a
lassign [si_range [lindex $members(1) 300]] first_b last_b
set net_a [string range $netlist $first_a $last_a]
set net_b [string range $netlist $first_b $last_b]
puts "swapping SI nets $net_a and $net_b"

# replace the later range first, so that the earlier one keeps its place
if {$first_a > $first_b} {
  set netlist [string replace $netlist $first_a $last_a $net_b]
  set netlist [string replace $netlist $first_b $last_b $net_a]
} else {
  set netlist [string replace $netlist $first_b $last_b $net_a]
  set netlist [string replace $netlist $first_a $last_a $net_b]
}

file mkdir [file dirname $damaged_file]
set file [open $damaged_file w]
puts -nonewline $file $netlist
close $file
