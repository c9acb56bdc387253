# Detailed route of a database whose changed nets have lost their wires. A
# pin that the router finds no access point for (DRT-1231, seen on nets that
# kept their wires) loses its net's wires, and the route starts again, up to
# five times. The ECO (flow/eco.tcl) still carries its own copy of this loop,
# since changing it there redoes every ECO round of a cached run.
# OPTIONS go to detailed_route as they are.
proc route_with_retry {drc_report label {options {}}} {
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || [incr attempts] > 5} {
      error "$label failed: $message"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$label: no instance for $pin"
      }
      set net [[$inst findITerm $term_name] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$label attempt $attempts: $pin without access point, wires of [$net getName] removed"
    }
  }
}
