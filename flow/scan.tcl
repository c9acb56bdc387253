read_db $::env(RESULTS)/pdn.odb
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins: DFFHQN to SDFH, DFFLQN to SDFL, same drive and threshold
set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+?)(x\d\w*_ASAP7_75t_\w+)$} $master -> family suffix]} {
    continue
  }
  if {![dict exists $twins $family]} {
    if {[string match DFFASRHQN* $master]} {
      lappend left_out [list [$inst getName] $master "asynchronous set and reset, and no scan flop has one"]
    } else {
      lappend left_out [list [$inst getName] $master "no scan twin"]
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $family]$suffix]
  if {$twin eq "NULL"} {
    lappend left_out [list [$inst getName] $master "no [dict get $twins $family]$suffix in the kit"]
    continue
  }

  # The twin has SE and SI as well, and swapMaster refuses a master with
  # other terminals (ODB-0045), so the flop is built again under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped for their scan twins"
puts "scan: [llength $left_out] flops left out"
foreach entry $left_out {
  lassign $entry name master reason
  puts "  left out: $name ($master): $reason"
}

write_db $::env(RESULTS)/scan.odb
