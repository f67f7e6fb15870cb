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
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/logs/maze.log \
  -droute_end_iter $detail_route_iterations \
  -or_seed 42 \
  -verbose 1

write_db $build/route.odb
