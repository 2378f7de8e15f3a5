set both_corners 1
source flow/common.tcl

read_db $build/3_3_stitch.odb
open_placement
free_scan_enable
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net for the build and are hung on the nearest register leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match -nocase *clk [[$iterm getMTerm] getName]]} continue
    dict set macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::report "[dict size $macro_clocks] macro clock pins held out of the tree"

# flops on the free branches, which may take a macro
set free_flops {}
foreach net_name [lsort -unique [dict values $macro_clocks]] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set free_flops [[$iterm getInst] getName] $net_name
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# macro clock pins onto the leaf nearest each
foreach iterm [dict keys $macro_clocks] {
  set root [dict get $macro_clocks $iterm]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![dict exists $free_flops [$inst getName]]} continue
    if {[dict get $free_flops [$inst getName]] ne $root} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $clock_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}

estimate_parasitics -placement
repair_clock_nets

# exchange registers
proc exchange_clock_pins {from to} {
  set pins {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $point is_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $point]]/CLK]
      if {$clock_pin eq ""} continue
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $pins]
}
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property [get_property $pin clocks] full_name] ne $clock} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no $clock register among the exchange registers"
  }
  return [expr {$sum / $count}]
}

# lite_clk balance
# Delay buffers at the lite_clk root bring its insertion up to that of clk at the registers that exchange data.
# One buffer is timed first, and the rest of the chain is sized from its delay.
set delay_buffers 0
proc delay_lite_clk {count} {
  global clock_delay_buffer delay_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set port_net [[$block findBTerm lite_clk] getNet]
  set loads [$port_net getITerms]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set delayed [odb::dbNet_create $block "lite_clk_delayed_$delay_buffers"]
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  set input $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "lite_clk_delay_$delay_buffers"]
    incr delay_buffers
    [$buffer findITerm A] connect $input
    if {$index == $count - 1} {
      set output $delayed
    } else {
      set output [odb::dbNet_create $block "lite_clk_delay_net_$delay_buffers"]
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  estimate_parasitics -placement
}

set exchange [lsort -unique [concat [exchange_clock_pins clk lite_clk] [exchange_clock_pins lite_clk clk]]]
set core_mean [mean_arrival $exchange clk]
set lite_mean [mean_arrival $exchange lite_clk]
utl::report [format "exchange registers: clk %.1f ps, lite_clk %.1f ps" $core_mean $lite_mean]
if {$core_mean - $lite_mean > $clock_balance_tolerance} {
  delay_lite_clk 1
  set step [expr {[mean_arrival $exchange lite_clk] - $lite_mean}]
  foreach pass {1 2} {
    set lite_mean [mean_arrival $exchange lite_clk]
    set more [expr {round(($core_mean - $lite_mean) / $step)}]
    if {$more > 0} {
      delay_lite_clk $more
    }
  }
  set core_mean [mean_arrival $exchange clk]
  set lite_mean [mean_arrival $exchange lite_clk]
  utl::report [format "exchange registers: clk %.1f ps, lite_clk %.1f ps, %.1f ps a buffer" $core_mean $lite_mean $step]
}
utl::report "$delay_buffers delay buffers at the lite_clk root"

# Port budgets are taken from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
free_scan_enable

write_db $build/4_1_tree.odb

# repair at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
write_db $build/4_cts.odb
