source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc
check_constrained

# Each flop is counted at its scan twin's size, because the swap follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    continue
  }
  regexp {^([^_]+)(_.*)$} [$master getName] -> function flavour
  if {[dict exists $scan_twins $function]} {
    set master [$db findMaster [dict get $scan_twins $function]$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# outline
# Heights are whole multiples of 2.16 um, so the core edges sit on both the rows (0.27) and the M4 pin tracks of the macros (0.048).
# The outline was computed this way from the frozen RTL and is now kept, so a later netlist only checks it.
set step 2.16
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set computed_width [expr {ceil(sqrt($core_area * $aspect) / 0.054) * 0.054}]
set computed_height [expr {ceil($core_area / $computed_width / $step) * $step}]
lassign $frozen_core core_width core_height
if {abs($computed_width - $core_width) > 0.001 || abs($computed_height - $core_height) > 0.001} {
  utl::warn FLW 1 "the netlist asks for a core of [format %.3f $computed_width] x [format %.3f $computed_height] um; the frozen one is kept"
}
utl::report "utilisation [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% in the frozen core"
set margin $step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::report "standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
utl::report "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# bank row
# Pairs stand back to back, each pair's pin edges facing across its own channel, and the channels take the rest of the width.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $banks] != 8} {
  error "expected eight fakeram_256x64 banks, found [llength $banks]"
}
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
# whole 10 nm steps, so that abutting banks land on the same database unit after rounding
set channel [expr {floor(($core_width - 8 * $bank_width) / 4 / 0.01) * 0.01}]
if {$channel < $min_bank_channel} {
  error "core of [format %.2f $core_width] um leaves [format %.2f $channel] um pin channels in the bank row"
}
set bank_bottom [expr {$core_top - $bank_height}]
foreach {west east} $banks pair {0 1 2 3} {
  set x [expr {$core_left + $pair * (2 * $bank_width + $channel)}]
  place_macro -macro_name $west -location [list $x $bank_bottom] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel}] $bank_bottom] -orientation R0 -exact
}
utl::report "bank pin channels [format %.2f $channel] um"

# south macros
set buffer [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue; $inst getName }]
set queue [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue; $inst getName }]
if {[llength $buffer] != 1 || [llength $queue] != 1} {
  error "expected one fakeregfile_64x64 and one fakeregfile_32x46"
}
place_macro -macro_name $buffer -location [list $core_left $core_bottom] -orientation MY -exact
set queue_width [expr {[[$db findMaster fakeregfile_32x46] getWidth] / double($micron)}]
place_macro -macro_name $queue -location [list [expr {$core_right - $queue_width}] $core_bottom] -orientation R0 -exact

# macro legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# channels
# The bank channels are kept for the macros' own drivers and hold buffers, so global placement stays out of them.
foreach pair {0 1 2 3} {
  set x [expr {$core_left + $pair * (2 * $bank_width + $channel) + $bank_width}]
  set blockage [odb::dbBlockage_create $block [expr {round($x * $micron)}] [expr {round($bank_bottom * $micron)}] \
    [expr {round(($x + $channel) * $micron)}] [expr {round($core_top * $micron)}]]
  $blockage setSoft
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 -min_distance 0.5

write_db $build/2_1_floorplan.odb
