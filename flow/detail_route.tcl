source flow/common.tcl
set_thread_count $route_threads

read_db $build/5_1_grt.odb

# Fill goes in ahead of detailed routing, so that the router sees the decap cells' shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1

# violations left by the router, from its own report
set file [open $build/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
utl::report "$violations routing violations"
write_db $build/5_2_route.odb
