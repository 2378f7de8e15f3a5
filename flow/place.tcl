source flow/common.tcl

read_db $build/3_1_global.odb
read_constraints constraints/func.sdc
check_constrained
set_rc
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
