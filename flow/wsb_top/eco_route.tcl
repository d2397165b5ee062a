# wsb_top timing ECO: detailed route in a session of its own
# eco.tcl writes the globally routed ECO database and runs this script once
# for each attempt, each time on that same database, so that no attempt
# starts from another's wires. ECO_ROUTE_DB names that database,
# ECO_ROUTE_PINS the pins that earlier attempts left without an access point
# (DRT-1231), ECO_ROUTE_DRC the router's violation report and ECO_ROUTE_OUT
# the database that a clean route writes.
#
# A pin can lose every access point to the new cells' wires, in a row above
# or below as well, and the router then stops with DRT-1231 (run
# clean-1.1b-eco2, at a scan input 18 minutes in). The wires of every net
# within 2 um of each such pin's cell are destroyed here before the route.
# An earlier form of this ECO did that in the session that had stopped, and
# routed again on what the first attempt had left: on run top-1.1c-eco4 that
# second route stayed at 441 violations for all of its 64 passes.

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

proc eco_free_pin {pin} {
  set block [ord::get_db_block]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 982 "DRT-1231 named $pin, which is not an instance pin."
  }
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set count 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
        [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  utl::info FLW 983 "DRT-1231 at $pin in an earlier attempt: wires of $count nets around it destroyed."
}
foreach pin $::env(ECO_ROUTE_PINS) {
  eco_free_pin $pin
}

detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTE_OUT)
