# Trial of the ECO's detailed route, in a session of its own
#
# eco_route.tcl writes the database as it stands before its detailed route
# and runs this session on it, once for each trial. The session removes the
# wires of the listed nets, routes as the ECO does, and ends with an error
# where the route stops or leaves a net unrouted. eco_route.tcl reads the
# router's message from the log.
#
# ECO_DATABASE  the database before the ECO's detailed route
# ECO_NETS      nets whose wires are removed before the route
# ECO_ARGUMENTS the detailed route's arguments

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO trial: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  puts "ECO trial: removed the wires of $name"
}
detailed_route {*}$::env(ECO_ARGUMENTS)
if {![design_is_routed]} {
  error "ECO trial: the design has unrouted nets after the route"
}
puts "ECO trial: routed"
