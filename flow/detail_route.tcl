source flow/common.tcl
set_thread_count $route_threads

read_db $build/5_1_grt.odb

# Fill goes in ahead of detailed routing, so that the router sees the decap cells' shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $build/5_2_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -droute_end_iter $route_iterations -save_guide_updates -verbose 1

# The unrouted violations are counted from the router's own report, so that a dirty route fails here.
set file [open $build/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
utl::report "$violations routing violations"
write_db $build/5_2_route.odb
