read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# edge, then position along it: west to east on south and north, south to north on west and east
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    lappend pins [list south $x $layer [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend pins [list north $x $layer [$bterm getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend pins [list west $y $layer [$bterm getName]]
  } else {
    lappend pins [list east $y $layer [$bterm getName]]
  }
}

set file [open $::env(RESULTS)/ems.pins w]
puts $file "# edge order layer name position_um"
foreach edge {south west north east} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position layer name
    puts $file [format "%s %d %s %s %.3f" $edge [incr order] $layer $name [expr {$position / double($dbu)}]]
  }
}
close $file
puts "[llength $pins] pins written to $::env(RESULTS)/ems.pins"
