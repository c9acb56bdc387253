read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set span [$die dy]
  } else {
    set tracks [$grid getGridY]
    set span [$die dx]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]

  # a track is lost wherever a wire of minimum width on it would come
  # closer to a strap than the wide-metal spacing
  set reach [expr {[$layer getWidth] / 2 + round(0.072 * [$tech getDbUnitsPerMicron])}]
  set blocked [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$vertical} {
          lassign [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] low high start end
        } else {
          lassign [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]] low high start end
        }
        set from [expr {max(0, int(ceil(double($low - $reach - $first) / $pitch)))}]
        set to [expr {min([llength $tracks] - 1, int(floor(double($high + $reach - $first) / $pitch)))}]
        for {set index $from} {$index <= $to} {incr index} {
          dict lappend blocked $index [list $start $end]
        }
      }
    }
  }

  set lost 0
  dict for {index pieces} $blocked {
    set reached -1
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece start end
      if {$end <= $reached} continue
      set lost [expr {$lost + $end - max($start, $reached)}]
      set reached $end
    }
  }
  puts [format "grid_track_share_%s_pct %.1f (%d tracks)" $layer_name \
    [expr {100.0 * $lost / ([llength $tracks] * double($span))}] [llength $tracks]]
}
