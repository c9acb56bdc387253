read_db $::env(PLACED_DB)

set limit 28.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "slvt_share_pct %.1f (%d of %d instances, limit %.0f%%)" $share $slvt $cells $limit]
exit [expr {$cells == 0 || $share > $limit}]
