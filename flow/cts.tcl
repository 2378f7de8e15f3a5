set both_corners 1
source flow/common.tcl

read_db $build/3_3_stitch.odb
open_placement
free_scan_enable
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_macro_stage 30
set clock_macro_distance_cost 0.1
set clock_macro_reach 60
set clock_macro_tolerance 8
set clock_macro_tries 6
set clock_slew_target 45
set clock_leaf_buffer BUFx8_ASAP7_75t_L

# The tree builder gives macros a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net for the build and get drivers of their own afterwards.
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

# scheduler loop
# The one-cycle loop from landing to the stored operands has no slack for skew. The loop's state registers are moved
# behind a buffer of their own, so the builder gives them one branch; after the build that branch is flattened (below),
# so that launch and capture share the tree down to one leaf buffer.
set loop_registers $loop_branch_pattern
set clock_net [[$block findBTerm clk] getNet]
set loop_net [odb::dbNet_create $block loop_clk]
$loop_net setSigType CLOCK
set loop_flops 0
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![regexp $loop_registers [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $clock_net} continue
  $iterm disconnect
  $iterm connect $loop_net
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr loop_flops
}
if {!$loop_flops} {
  error "no flop of the scheduler loop on the clk net"
}
set loop_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] loop_clk_root]
[$loop_root findITerm A] connect $clock_net
[$loop_root findITerm Y] connect $loop_net
$loop_root setLocation [expr {$sum_x / $loop_flops}] [expr {$sum_y / $loop_flops}]
$loop_root setPlacementStatus PLACED
utl::report "$loop_flops flops of the scheduler on a branch of their own"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock drivers
# Each macro clock pin gets a buffer of its own beside it, fed from the branch of its clock whose arrival plus one buffer
# comes nearest the mean arrival of the registers that feed the macro. Hung on a register leaf instead, the pins loaded
# those leaves past the slew limit and were clocked well after the registers that write them, which cost hold buffers.
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc feeding_arrival {inst} {
  set cell [get_cells [$inst getName]]
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    if {[get_property $register ref_name] in $::macros} continue
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq ""} continue
    set arrival [late_arrival $clock_pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clocked register feeds [$inst getName]"
  }
  return [expr {$sum / $count}]
}

# buffer outputs below a net, short of clock gates, the scheduler's branch and the other macro buffers
proc branch_drivers {net} {
  set drivers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[$inst getName] eq "loop_clk_root" || [string match clkbuf_macro_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend drivers $output
      lappend nets [$output getNet]
    }
  }
  return $drivers
}

proc nearest_branch {candidates target stage} {
  global clock_macro_distance_cost
  set best ""
  set best_cost Inf
  foreach {net arrival distance} $candidates {
    set cost [expr {abs($arrival + $stage - $target) + $clock_macro_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
set dbu [$block getDbUnitsPerMicron]
set macro_drivers {}
foreach iterm [dict keys $macro_clocks] {
  set inst [$iterm getInst]
  set target [feeding_arrival $inst]
  lassign [$iterm getAvgXY] found x y
  set candidates {}
  foreach output [branch_drivers [$block findNet [dict get $macro_clocks $iterm]]] {
    set arrival [late_arrival [get_pins [[$output getInst] getName]/Y]]
    if {$arrival eq ""} continue
    lassign [[$output getInst] getLocation] dx dy
    lappend candidates [$output getNet] $arrival [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
  }
  set branches $candidates
  set near {}
  foreach {net arrival distance} $candidates {
    if {$distance <= $clock_macro_reach} {
      lappend near $net $arrival $distance
    }
  }
  if {[llength $near]} {
    set candidates $near
  }
  set branch [nearest_branch $candidates $target $clock_macro_stage]
  if {$branch eq ""} {
    error "no branch of [dict get $macro_clocks $iterm] for [$inst getName]"
  }

  # beside the pin, outside the macro
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  set edges [list \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $gap - [$macro_buffer getWidth]}] $y] \
    [expr {abs([$box xMax] - $x)}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - $gap - [$macro_buffer getHeight]}]] \
    [expr {abs([$box yMax] - $y)}] [list $x [expr {[$box yMax] + $gap}]]]
  set nearest Inf
  foreach {edge location} $edges {
    if {$edge < $nearest} {
      set nearest $edge
      set place $location
    }
  }

  set name "clkbuf_macro_[llength $macro_drivers]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend macro_drivers [dict create buffer $buffer pin [$inst getName]/[[$iterm getMTerm] getName] \
    target $target stage $clock_macro_stage candidates $candidates branches $branches]
}

# The first choice counts one buffer stage from the branch. Each pass corrects that guess by the error it left,
# and the branch that came nearest is kept in the end.
foreach pass {1 2 3 4 5} {
  estimate_parasitics -placement
  set updated {}
  foreach driver $macro_drivers {
    set input [[dict get $driver buffer] findITerm A]
    set error [expr {[late_arrival [get_pins [dict get $driver pin]]] - [dict get $driver target]}]
    if {![dict exists $driver best_error] || abs($error) < abs([dict get $driver best_error])} {
      dict set driver best_error $error
      dict set driver best_branch [$input getNet]
    }
    set branch [dict get $driver best_branch]
    if {abs([dict get $driver best_error]) > $clock_macro_tolerance && $pass < 5} {
      dict set driver stage [expr {[dict get $driver stage] + $error}]
      set branch [nearest_branch [dict get $driver candidates] [dict get $driver target] [dict get $driver stage]]
    }
    if {$branch ne [$input getNet]} {
      $input disconnect
      $input connect $branch
    }
    lappend updated $driver
  }
  set macro_drivers $updated
}

# Where the passes left a pin off its target, the branches nearest in arrival are tried one at a time, far ones too.
estimate_parasitics -placement
foreach driver $macro_drivers {
  set pin [get_pins [dict get $driver pin]]
  set target [dict get $driver target]
  set input [[dict get $driver buffer] findITerm A]
  set best [$input getNet]
  set best_error [expr {[late_arrival $pin] - $target}]
  if {abs($best_error) <= $clock_macro_tolerance} continue
  set arrivals {}
  set ranked {}
  foreach {net arrival distance} [dict get $driver branches] {
    dict set arrivals $net $arrival
  }
  set stage [expr {[late_arrival $pin] - [dict get $arrivals $best]}]
  foreach {net arrival distance} [dict get $driver branches] {
    lappend ranked [list $net [expr {abs($arrival + $stage - $target) + $clock_macro_distance_cost * $distance}]]
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$clock_macro_tries - 1}]] {
    set net [lindex $entry 0]
    if {$net eq $best} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[late_arrival $pin] - $target}]
    if {abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement
foreach driver $macro_drivers {
  set buffer [dict get $driver buffer]
  utl::report [format "%s on %s: %s at %.1f ps, its feeding registers at %.1f ps" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [dict get $driver pin] [late_arrival [get_pins [dict get $driver pin]]] [dict get $driver target]]
}
source flow/flat_branches.tcl
repair_clock_nets

# clock pin slew
# The tree is built to the slow corner's limits, and sign-off bars 60 ps at the typical one. A driver whose clock pins
# pass the target at the slow corner is sized up a step. Where it is at its largest already, the slow pins sit far out
# on its wire, and they get a buffer of their own beside them.
proc size_up {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)x(\d+)(f?)_ASAP7_75t_(.)$} $name -> kind size fast flavour]} {
    return 0
  }
  set steps [expr {$kind eq "BUF" ? {4 8 12f} : {1 2 3 4 5}}]
  set next [lindex $steps [expr {[lsearch $steps $size$fast] + 1}]]
  if {$next eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster ${kind}x${next}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc split_off {net iterms} {
  global clock_leaf_buffer split_buffers
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "clkbuf_split_$split_buffers"
  incr split_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_buffer] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

set split_buffers 0
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_slew_target} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    dict lappend slow [get_full_name $cell] [list $cell $pin]
  }
  set sized 0
  set split 0
  foreach entries [dict values $slow] {
    set inst [sta::sta_to_db_inst [lindex $entries 0 0]]
    if {[size_up $inst]} {
      incr sized
      continue
    }
    set iterms [lmap entry $entries { sta::sta_to_db_pin [lindex $entry 1] }]
    split_off [[lindex $iterms 0] getNet] $iterms
    incr split
  }
  utl::report "clock slew, pass $pass: [dict size $slow] drivers over $clock_slew_target ps, $sized sized up, $split split"
  if {!$sized && !$split} break
}
estimate_parasitics -placement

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
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
write_db $build/4_cts.odb
