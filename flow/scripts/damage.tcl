read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# unmirror the west line-buffer macro of bank 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *bank_0*u_cw_0* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# move mreq_valid just east of mreq_ready
set box [lindex [[lindex [[$block findBTerm mreq_ready] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
place_pin -pin_name mreq_valid -layer $layer -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] \
  -location [list [expr {([$box xMax] + 0.128 * $dbu) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

file mkdir $::env(RESULTS)/bad
write_db $::env(RESULTS)/bad/repair.odb
