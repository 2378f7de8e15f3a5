# Flat branches, sourced by the tree stage once the tree is built and the macro clock pins have their drivers.
#
# The scheduler loop's branch: the builder gives the loop's state registers a tree of several levels below their own
# root buffer, and a path from one register of the loop to another then diverges high in that tree, so that the 5%
# derate of the cells below the divergence costs setup that pessimism removal does not give back. The branch is
# rebuilt as one level: the root drives a leaf buffer for each cluster of registers, placed at the cluster's centroid.
#
# Clock gates with late enables (with gate_cloning set in flow/config.tcl): the builder puts every clock gate on the
# tree of macros and balances the registers behind it with the rest, so a gate with many registers is clocked ahead of
# them by the depth of its own subtree, and its enable, which comes at the end of the loop, loses that depth. Each such
# gate is cloned, one clone for each cluster of its registers, placed at the cluster's centroid and driving it without
# buffers; the original gate serves the first cluster.
#
# Each new driver (the loop's root, each clone) is then hung on the branch of the tree whose arrival plus the
# driver's own stage comes nearest the mean arrival that its registers had before, so that the registers keep their
# arrival and only the gate's clock pin moves later. Before and after, the stage reports each gate's clock arrival,
# the mean arrival of its registers and its enable's setup slack.

# clock buffers and dummy loads below a net, and its sinks: registers, clock gates and macros
proc clock_subtree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        # the builder's dummy loads, buffers or inverters, drive nothing
        if {$output eq "NULL"} {
          lappend buffers $inst
        } elseif {[string match BUF* $master]} {
          lappend buffers $inst
          lappend nets $output
        } else {
          error "inverter [$inst getName] in the clock tree below [$net getName]"
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc mean_late {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [late_arrival [sta_pin $iterm]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clock arrival at [llength $iterms] sinks"
  }
  return [expr {$sum / $count}]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# clusters of at most size sinks, of equal count: halves at the median along the wider side, until small enough
proc clusters {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

proc destroy_buffers {buffers keep} {
  set nets {}
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ne $keep} {
      lappend nets $output
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    odb::dbNet_destroy $net
  }
}

proc new_clock_net {name sinks} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc gate_line {label gate drivers} {
  set parts {}
  foreach driver $drivers {
    set inst [dict get $driver inst]
    set name [$inst getName]
    lappend parts [format "%s: clock %.1f ps, registers %.1f ps (%d), enable %.1f ps" $name \
      [late_arrival [get_pins $name/CLK]] [mean_late [dict get $driver sinks]] [llength [dict get $driver sinks]] \
      [get_property [get_pins $name/ENA] slack_max]]
  }
  utl::report "$label $gate: [join $parts {; }]"
}

set flat_drivers {}

# the loop's branch
set loop_root [$block findInst loop_clk_root]
set loop_net [$block findNet loop_clk]
lassign [clock_subtree $loop_net] loop_buffers loop_sinks
set loop_target [mean_late $loop_sinks]
destroy_buffers $loop_buffers $loop_net
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set index 0
foreach group [clusters $loop_sinks $flat_cluster_size] {
  set leaf [odb::dbInst_create $block $leaf_master "clkbuf_loop_$index"]
  [$leaf findITerm A] connect $loop_net
  [$leaf findITerm Y] connect [new_clock_net "clkbuf_loop_${index}_net" $group]
  $leaf setLocation {*}[centroid $group]
  $leaf setPlacementStatus PLACED
  incr index
}
lassign [centroid $loop_sinks] x y
$loop_root setLocation $x $y
lappend flat_drivers [dict create inst $loop_root input [$loop_root findITerm A] sinks $loop_sinks target $loop_target \
  stage 60.0 location [list $x $y]]
utl::report [format "loop branch: %d buffers replaced by %d leaf buffers for %d registers at %.1f ps" \
  [llength $loop_buffers] $index [llength $loop_sinks] $loop_target]

# clock gates with late enables
estimate_parasitics -placement
set clone_master [[ord::get_db] findMaster $gate_clone_master]
set cloned {}
foreach gate [expr {$gate_cloning ? [get_cells -hierarchical *u_icg] : {}}] {
  set enable_slack [get_property [get_pins [get_full_name $gate]/ENA] slack_max]
  if {$enable_slack >= $gate_clone_slack} continue
  set inst [sta::sta_to_db_inst $gate]
  set output [[$inst findITerm GCLK] getNet]
  lassign [clock_subtree $output] buffers sinks
  if {[llength $sinks] <= $flat_cluster_size} continue
  set name [$inst getName]
  gate_line "gate before" $name [list [dict create inst $inst sinks $sinks]]
  set groups [clusters $sinks $flat_cluster_size]
  set targets [lmap group $groups { mean_late $group }]
  destroy_buffers $buffers $output
  set enable [[$inst findITerm ENA] getNet]
  set test_enable [[$inst findITerm SE] getNet]
  set drivers {}
  set index 0
  foreach group $groups target $targets {
    if {$index == 0} {
      set clone $inst
      $clone swapMaster $clone_master
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    } else {
      set clone [odb::dbInst_create $block $clone_master "${name}_clone_$index"]
      [$clone findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      [$clone findITerm GCLK] connect [new_clock_net "${name}_clone_${index}_gclk" $group]
    }
    set location [centroid $group]
    $clone setLocation {*}$location
    $clone setPlacementStatus PLACED
    set driver [dict create inst $clone input [$clone findITerm CLK] sinks $group target $target stage 45.0 location $location]
    lappend flat_drivers $driver
    lappend drivers $driver
    incr index
  }
  dict set cloned $name $drivers
  utl::report [format "gate %s: enable %.1f ps, %d buffers replaced by %d clones for %d registers" $name $enable_slack \
    [llength $buffers] [llength $groups] [llength $sinks]]
}

# hang each driver on the branch nearest its target; each pass corrects the stage by the error it left
set flat_branches [branch_drivers $clock_net]
set flat_arrivals {}
foreach output $flat_branches {
  set arrival [late_arrival [get_pins [[$output getInst] getName]/Y]]
  if {$arrival eq ""} continue
  dict set flat_arrivals $output $arrival
}
proc flat_candidates {location} {
  global flat_arrivals clock_macro_reach
  lassign $location x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set all {}
  set near {}
  dict for {output arrival} $flat_arrivals {
    lassign [[$output getInst] getLocation] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    lappend all [$output getNet] $arrival $distance
    if {$distance <= $clock_macro_reach} {
      lappend near [$output getNet] $arrival $distance
    }
  }
  return [expr {[llength $near] ? $near : $all}]
}
set hung {}
foreach driver $flat_drivers {
  dict set driver candidates [flat_candidates [dict get $driver location]]
  set branch [nearest_branch [dict get $driver candidates] [dict get $driver target] [dict get $driver stage]]
  if {$branch eq ""} {
    error "no branch of the tree for [[dict get $driver inst] getName]"
  }
  set input [dict get $driver input]
  $input disconnect
  $input connect $branch
  lappend hung $driver
}
set flat_drivers $hung
foreach pass {1 2 3 4 5} {
  estimate_parasitics -placement
  set updated {}
  foreach driver $flat_drivers {
    set input [dict get $driver input]
    set error [expr {[mean_late [dict get $driver sinks]] - [dict get $driver target]}]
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
  set flat_drivers $updated
}

# The loop's root serves some 600 registers, so where the passes left it off its target, the branches nearest in
# arrival are tried one at a time, as for the macros.
estimate_parasitics -placement
set root_driver [lindex $flat_drivers 0]
set input [dict get $root_driver input]
set best [$input getNet]
set best_error [expr {[mean_late [dict get $root_driver sinks]] - [dict get $root_driver target]}]
if {abs($best_error) > $clock_macro_tolerance} {
  set net_arrivals {}
  dict for {output arrival} $flat_arrivals {
    dict set net_arrivals [$output getNet] $arrival
  }
  set stage [expr {[mean_late [dict get $root_driver sinks]] - [dict get $net_arrivals $best]}]
  set ranked {}
  dict for {output arrival} $flat_arrivals {
    lappend ranked [list [$output getNet] [expr {abs($arrival + $stage - [dict get $root_driver target])}]]
  }
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$clock_macro_tries - 1}]] {
    set net [lindex $entry 0]
    if {$net eq $best} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[mean_late [dict get $root_driver sinks]] - [dict get $root_driver target]}]
    if {abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
}

# the enables now reach several clones, so their nets are repaired for slew and capacitance before timing is read
repair_design
estimate_parasitics -placement
foreach driver $flat_drivers {
  set inst [dict get $driver inst]
  utl::report [format "%s on %s: registers at %.1f ps, target %.1f ps" [$inst getName] [[[dict get $driver input] getNet] getName] \
    [mean_late [dict get $driver sinks]] [dict get $driver target]]
}
dict for {name drivers} $cloned {
  gate_line "gate after" $name $drivers
}
