source flow/common.tcl

read_db $build/2_3_pdn.odb
open_placement

# pins follow the logic that a first placement puts behind them
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 -min_distance 0.5

# continuous integration leaves out the timing-driven passes, whose repair_design takes most of the stage
set drivers [expr {$quick_placement ? {-routability_driven} : {-timing_driven -routability_driven}}]
global_placement {*}$drivers -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# continuous integration legalises here, so that its checks see cells on rows and outside the keep-outs
if {$quick_placement} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  check_placement -verbose
}

global_connect
check_supplies 0
estimate_parasitics -placement
report_stage 3_1_global
write_db $build/3_1_global.odb
