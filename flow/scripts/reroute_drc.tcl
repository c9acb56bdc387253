# A routed database whose detailed route left violations: the wires of
# every net that the router's report names are removed, and those nets are
# routed again, in a session of its own. The database is written back only
# when something was routed. A violation left after this route is reported
# and left for sign-off's routing and drc checks, so that make signoff
# reaches its verdict.
#
# ROUTED names the database ($RESULTS/$ROUTED.odb) and its report
# ($RESULTS/${ROUTED}_drc.rpt).
set results $::env(RESULTS)
set routed $::env(ROUTED)
set report $results/${routed}_drc.rpt

# the number of violations in a router's report, and the nets it names
proc drc_nets {report} {
  set names {}
  set count 0
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
    if {[regexp {srcs:(.*)} $line -> rest]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $rest] { dict set names $name 1 }
    }
  }
  close $f
  return [list $count [dict keys $names]]
}

if {![file exists $report]} {
  puts "reroute: $routed.odb was not routed here (no $report)"
  exit
}
lassign [drc_nets $report] count names
puts "reroute: $count violations in $report"
if {!$count} {
  exit
}

read_db $results/$routed.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
global_route -start_incremental
set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "reroute: wires of $removed of the [llength $names] nets named removed"
global_route -end_incremental

source $::env(FLOW_DIR)/scripts/route_retry.tcl
route_with_retry $report "reroute of $routed" {-droute_end_iter 25}
lassign [drc_nets $report] count names
puts "reroute: $count violations left"
if {$count} {
  puts "reroute: $count routing violations left in $routed.odb ($report); sign-off's routing and drc checks count them"
}
write_db $results/$routed.odb
