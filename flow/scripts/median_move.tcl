# A cell whose pins' median lies more than limit_um away moves to that median
# (the point of least wire for it alone); legalization follows. destrand only
# looks at the nearest neighbour, so two or three stranded gates that sit
# together pass it: an OA211 and an AOI21 on a write data net of a line-buffer
# macro sat 4 um apart at (20, 19), 330 um from every other pin of their nets.
# Nets of more than max_pins pins and clock nets are left out, as in destrand.
proc median_move {limit_um max_pins passes} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set moves 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved 0
    set worst 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isCore] || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set others [$net getITerms]
        if {[llength $others] > $max_pins} continue
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[[$other_inst getMaster] isBlock]} {
            lassign [$other getAvgXY] found ox oy
            if {!$found} {
              error "median_move: no shape for [$other getName /]"
            }
          } else {
            lassign [$other_inst getLocation] ox oy
          }
          lappend xs $ox
          lappend ys $oy
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} continue
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set mid [expr {[llength $xs] / 2}]
      set median_x [lindex $xs $mid]
      set median_y [lindex $ys $mid]
      set distance [expr {abs($median_x - $x) + abs($median_y - $y)}]
      if {$distance <= $limit} continue
      $inst setLocation $median_x $median_y
      incr moved
      if {$distance > $worst} { set worst $distance }
    }
    puts [format "median_move pass %d: %d cells moved, the farthest %.1f um from its median" \
      $pass $moved [expr {$worst / double($dbu)}]]
    incr moves $moved
  }
  return $moves
}
