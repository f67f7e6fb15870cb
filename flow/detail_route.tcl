source flow/common.tcl
set_thread_count $route_threads
read_db $build/global_route.odb
set reports $build/reports

# FILL
# Decaps and fillers go in before detailed routing, so the router sees every
# M1 shape that they carry.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set message [route_detailed route]
if {$message ne ""} {
  fail "detailed route: $message"
}

write_db $build/route.odb
