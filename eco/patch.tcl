set both_corners 1
source flow/common.tcl
# The patch and its repair run on one thread, since timing repair on several ended in another order of OpenDB's master
# headers from run to run (runs/release_1_2.rst, Trace); the detailed route takes the flow's twelve. A trial may give
# the route fewer beside other jobs (ECO_THREADS), which changes its result.
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $route_threads}]
set_thread_count 1

set start_db $::env(ECO_START)
set start_spef [file rootname $start_db].spef
set prefix $::env(ECO_PREFIX)
source $build/patch_netlist.tcl

read_db $start_db
set clock_tree_built 1
open_placement
free_scan_enable
set_wire_rc -clock -layer $clock_wire_layer
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc report_slack {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slack

# start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# names
# Synthesis writes a bus bit in an instance name as [n], and the database keeps it escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the database"
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# scan chains
# A chain runs from each scan input port through the scan input of every flop, and through buffers and inverters
# between them, to its scan output port.
proc scan_successors {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in [lmap pair $::scan_chains { lindex $pair 1 }]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  foreach pair $scan_chains {
    lassign $pair scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set members {}
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        error "chain from $scan_in: [llength $next] successors after [llength $members] flops"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne $scan_out} {
          error "chain from $scan_in ends at $item"
        }
        break
      }
      lappend members $item
      if {[llength $members] > 100000} {
        error "chain from $scan_in does not end"
      }
      set net [[$item findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}

set chains_before [trace_chains]
utl::report "scan chain lengths before the patch: [lmap chain $chains_before { llength $chain }]"

# the round of incremental global routing that the edits fall in
remove_fillers
global_route -start_incremental

# leaves of the new cones
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  # an input port drives its own buffer, and logic hangs on the buffer's output
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  error "input port $port has no port buffer"
}

set new_nets {}
proc patch_net {reference} {
  global new_nets
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    port {
      return [port_net $name]
    }
    cell - register {
      set net [[find_inst $name] findITerm $pin]
      if {$net eq "NULL" || [$net getNet] eq "NULL"} {
        error "$name/$pin is not connected"
      }
      return [$net getNet]
    }
  }
  error "unknown reference $reference"
}

# new registers, on their scan twins
set added {}
set new_registers {}
set register_index 0
foreach register $patch_registers {
  lassign $register name master
  regexp {^([^_]+)(_.*)$} $master -> function flavour
  if {![dict exists $scan_twins $function]} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $function]$flavour] [db_name $name]]
  [$inst findITerm QN] connect [patch_net [list new ${prefix}_net_q_$register_index]]
  lappend added $inst
  lappend new_registers $inst
  incr register_index
}

# cells of the cones
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
}

# register inputs move to the new cones
set released {}
foreach sink $patch_sinks {
  lassign $sink name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect [patch_net $reference]
}

# sweep
# Gates that drove only the released register inputs are removed, back to the first gate with another load.
set removed {}
set stack $released
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]]} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]
  if {[llength $loads]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend stack {*}$inputs
}
utl::report "[llength $added] cells added, [llength $removed] gates swept: [lsort $removed]"

# placement
# Each new cell starts at the mean of the pins it connects, in rounds, with the start cells fixed, and is then
# legalised into free sites with every start cell locked.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set anchors {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $added [$other getInst]] < 0} {
        lappend anchors [pin_point $other]
      }
    }
  }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 0 }]] / [llength $anchors]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $anchors { lindex $point 1 }]] / [llength $anchors]}]
set points {}
foreach inst $added {
  dict set points $inst [list $centre_x $centre_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [expr {[dict exists $points $other_inst] ? [dict get $points $other_inst] : [pin_point $other]}] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set points $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {inst point} $points {
  lassign $point x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc place_new {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new

# clock
# A new register takes the nearest leaf buffer of its domain's tree that drives registers without a clock gate.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  dict set leaves [$net getName] [list [$driver getInst] {*}[clock_source $net]]
}

set clocked {}
foreach inst $new_registers register $patch_registers {
  lassign [lindex $register 2] kind domain
  if {$kind ne "port"} {
    error "[$inst getName] is clocked by a clock gate in the new netlist, which this script does not place on a tree"
  }
  lassign [pin_point [$inst findITerm D]] x y
  set best ""
  set best_distance inf
  dict for {net entry} $leaves {
    lassign $entry buffer port gated
    if {$port ne $domain || $gated} continue
    lassign [pin_point [$buffer findITerm A]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $domain without a clock gate for [$inst getName]"
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  utl::report [format "%s clocked from %s (%s), %.1f um away" [$inst getName] $best \
    [[lindex [dict get $leaves $best] 0] getName] [expr {$best_distance / $micron}]]
  lappend clocked [list $inst $best]
}

# scan
# The new register joins the chain whose member lies nearest, ahead of that member.
foreach inst $new_registers {
  lassign [pin_point [$inst findITerm D]] x y
  set best ""
  set best_distance inf
  set chain_index 0
  foreach chain [lrange $chains_before 0 end-1] {
    foreach member $chain {
      lassign [pin_point [$member findITerm SI]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain_index $member]
        set best_distance $distance
      }
    }
    incr chain_index
  }
  lassign $best chain_index member
  set scan_input [$member findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$member findITerm SE] getNet]
  utl::report [format "%s joins chain %d ahead of %s, %.1f um away" [$inst getName] $chain_index [$member getName] \
    [expr {$best_distance / $micron}]]
}
set chains_after [trace_chains]
utl::report "scan chain lengths after the patch: [lmap chain $chains_after { llength $chain }]"
set file [open $build/scan_chains_patch.txt w]
puts $file "before [lmap chain $chains_before { llength $chain }]"
puts $file "after [lmap chain $chains_after { llength $chain }]"
close $file

# clock arrivals at the new registers and at the registers they talk to
proc sequential {inst} {
  regexp {^(SDFH|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc neighbour_registers {inst} {
  set found {}
  set seen {}
  set stack [list [list [[$inst findITerm D] getNet] sampled] [list [[$inst findITerm QN] getNet] sampling]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net relation
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $relation/[$net getName]]} continue
    dict set seen $relation/[$net getName] 1
    if {$relation eq "sampled"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[sequential $cell]} {
        dict set found [$cell getName] $relation
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend stack [list [$iterm getNet] $relation]
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {$cell eq $inst} continue
        if {[sequential $cell]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$cell getName] $relation
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend stack [list [$output getNet] $relation]
          }
        }
      }
    }
  }
  return $found
}

proc clock_arrival {name} {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    error "no clock pin on $name"
  }
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc report_neighbour_skew {registers file_name} {
  # a pin's arrival read before a full update crashed the session
  sta::find_timing -full_update
  set file [open $file_name w]
  foreach inst $registers {
    set name [$inst getName]
    set own [clock_arrival $name]
    set neighbours [neighbour_registers $inst]
    if {[dict size $neighbours] == 0} {
      error "$name samples and feeds no register"
    }
    dict for {other relation} $neighbours {
      if {$other eq $name} continue
      set arrival [clock_arrival $other]
      set line [format "%s %s %s: clock arrival %.1f ps against %.1f ps, skew %+.1f ps" $name $relation $other \
        $own $arrival [expr {$own - $arrival}]]
      puts $file $line
      utl::report $line
    }
  }
  close $file
}

# repair of the new paths
# Cells and nets of the start that the patch did not touch are dont_touch, so that repair sizes and buffers only what
# the patch changed. Changed nets are estimated from placement and the rest keep the start database's extraction.
proc changed_nets {} {
  global start_pins
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict set result $name 1
    }
  }
  return $result
}
set touched_nets [changed_nets]
set held_insts {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
  lappend held_nets $net
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    lappend held_insts $inst
  }
}
utl::report "[llength $held_insts] cells and [llength $held_nets] nets held for the repair"
foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 1
}
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
estimate_parasitics -placement
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
report_slack
report_neighbour_skew $new_registers $build/5_2_patch_clock_placed.txt
# the hold margin covers the estimate of the new nets against their extraction
set patch_hold_margin 10
try {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $patch_hold_margin
} finally {
  rename design_is_routed {}
  rename design_is_routed_checked design_is_routed
  foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 0
  }
}
report_slack
place_new

# wires of changed nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set changed_nets [changed_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  error "start cell $name moved or changed"
}
destroy_wires [dict keys $changed_nets]
set added_cells [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[dict exists $start_cells [$inst getName]] ? "" : [$inst getName]}
}] {}]
utl::report "[llength $added_cells] cells added in all, [dict size $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $build/5_2_patch_congestion.rpt

# The start was routed with filler in place (the flow fills ahead of detailed routing), and the router chooses each
# cell's pin access with the cells that abut it; so filler goes back before the route, as in the flow.
filler_placement $fill_cells

# route
# The route destroys every signal wire and keeps the guides of the round of incremental global routing, which makes
# it the flow's own detailed route on the patched placement (the second remedy of 'signoff help closing', ECOs).
# Routing only the changed nets (ECO_ROUTE=changed_nets, for trials) stopped on DRT-1231 on every start tried: the
# router's incremental start names a pin that one of an untouched net's wires reaches inside a routing window while
# all of the pin's access points lie outside it, which the scan flops' SE pins, with a metal-2 strip across the cell,
# are prone to. Destroying that net and routing again (the first remedy there) met the next such pin, and a second
# detailed_route in the same session after such a stop kept 677 violations at the place of the stopped route that no
# later iteration worked on (runs/release_1_2.rst). So a stop ends the stage, and the route runs once.
# Each iteration writes its violations, so that a route that does not end clean shows its nets, layers and places.
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_thread_count $eco_threads
set route_start [clock seconds]
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all_nets"}]
set all_nets {}
switch $route_mode {
  all_nets {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      lappend all_nets [$net getName]
    }
    destroy_wires $all_nets
  }
  changed_nets {}
  default { error "ECO_ROUTE is all_nets or changed_nets, not $route_mode" }
}
set route_log $build/5_2_patch_route.log
foreach old [glob -nocomplain $build/5_2_patch_drc*.rpt] {
  file delete -force $old
}
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $build/5_2_patch_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  error "the route ($route_mode) stopped: $message (log $route_log)"
}
set file [open $build/5_2_patch_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
utl::report "$violations routing violations"
if {$violations != 0} {
  error "the route ($route_mode) left $violations violations: $build/5_2_patch_drc.rpt"
}
set route_seconds [expr {[clock seconds] - $route_start}]
set_thread_count 1

check_placement -verbose
global_connect
check_supplies
write_db $build/5_2_route.odb

# figures
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_patch.spef
read_spef -corner slow $build/5_2_patch.spef
read_spef -corner fast $build/5_2_patch.spef
report_slack
report_stage 5_2_patch
report_neighbour_skew $new_registers $build/5_2_patch_clock.txt
set file [open $build/5_2_patch_figures.txt w]
puts $file "cells_added [llength $added_cells]"
puts $file "gates_swept [llength $removed]"
puts $file "nets_changed [dict size $changed_nets]"
puts $file "nets_routed [expr {$route_mode eq "all_nets" ? [llength $all_nets] : [dict size $changed_nets]}]"
puts $file "route_seconds $route_seconds"
puts $file "route_mode $route_mode"
puts $file "chains_before [lmap chain $chains_before { llength $chain }]"
puts $file "chains_after [lmap chain $chains_after { llength $chain }]"
puts $file "setup_ps [sta::worst_slack -max]"
puts $file "hold_ps [sta::worst_slack -min]"
close $file
