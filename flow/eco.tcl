set both_corners 1
source flow/common.tcl
set_thread_count $route_threads

# parasitics
# Extraction reorders every wire and drops the router's patches, so it runs on the routed database in a session of its own.
set extract_script $build/5_3_eco_extract.tcl
set file [open $extract_script w]
puts $file "source flow/common.tcl
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
write_spef $build/5_2_route.spef"
close $file
exec env FLOW_BUILD=$build openroad -no_init -exit -log $build/5_3_eco_extract.log $extract_script >@ stdout 2>@ stderr

read_db $build/5_2_route.odb
set clock_tree_built 1
open_placement
free_scan_enable
set_wire_rc -clock -layer $clock_wire_layer
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef

proc report_slack {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

report_slack

# placement and connections before repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers

# On a routed database repair_timing estimates each changed net on its global route, but the routes that the global
# router rebuilds from the detailed router's guides miss some pins (RSZ-0074, GRT-0703).
# The routed check is bypassed during the repair, so that changed nets get Steiner estimates and the rest keep the SPEF.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}

# Setup is repaired by threshold-voltage swaps alone. The flavours share their footprint and pins, so the wires stay as
# routed. A full repair in the second pass left 4,188 nets to route again, and the router stopped with 959 violations.
try {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  # No repair_design here. On pass C the one net over the fast corner's slew limit (net10669, 80 loads) had a driver
  # slew of 22 ps and reached 225 to 325 ps at its loads through the wire's resistance, so only a new buffer served,
  # and the ECO route of its two nets found 377 violations in its first pass, stopped with DRT-1231, and held 676
  # after its restart, for a cause not traced. Slew is repaired at global routing with a margin instead.
  repair_timing -hold -hold_margin $eco_hold_margin
} finally {
  rename design_is_routed {}
  rename design_is_routed_checked design_is_routed
}

# a swap keeps the cell, its place and its wires
proc flavourless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master && [flavourless $new_master] eq [flavourless $master]} {
    dict set cells_before $name [list $new_master $location $orient]
    incr swaps
  }
}
utl::report "$swaps threshold-voltage swaps"

# Only new and resized cells may move, so the rest are locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}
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
destroy_wires [dict keys $changed_nets]
utl::report "$changed_cells cells added, resized or moved, [dict size $changed_nets] nets to reroute"

# Swaps alone leave every wire in place, and the routed database then needs no route.
if {[dict size $changed_nets] > 0} {
  # guides for the changed nets alone
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      grt::add_net_to_route $net
    }
  }
  global_route -congestion_iterations 100 -congestion_report_file $build/5_3_eco_congestion.rpt -verbose

  # The router can stop on a pin without an access point (DRT-1231), on a net that was not touched, or hold a few
  # hundred violations through all its passes. The nets named in the error or in its report lose their wires as well,
  # and the route is run again: in the second pass that cleared 959 violations on 689 nets in 42 minutes.
  proc marker_nets {report} {
    set block [ord::get_db_block]
    set file [open $report]
    set names {}
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
        if {$net eq "NULL"} {
          error "no net for $source in $report"
        }
        if {![$net isSpecial]} {
          dict set names [$net getName] 1
        }
      }
    }
    close $file
    return [dict keys $names]
  }
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  for {set attempt 1} {1} {incr attempt} {
    set route_log $build/5_3_eco_route_$attempt.log
    file delete -force $build/5_3_eco_drc.rpt
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1} message]
    utl::teeFileEnd
    if {$failed} {
      set file [open $route_log]
      set found [regexp {DRT-1231\] Pin (\S+) does not have access point} [read $file] -> pin]
      close $file
      set iterm [expr {$found ? [$block findITerm $pin] : "NULL"}]
      if {$attempt == 5 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error $message
      }
      utl::report "rerouting [[$iterm getNet] getName] for $pin"
      destroy_wires [list [[$iterm getNet] getName]]
      continue
    }

    # violations left by the router, from its own report
    set file [open $build/5_3_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    utl::report "$violations routing violations"
    if {$violations == 0} break
    if {$attempt == 5} {
      error "the route of the changed nets left $violations violations"
    }
    set nets [marker_nets $build/5_3_eco_drc.rpt]
    utl::report "rerouting [llength $nets] nets named in the violations"
    destroy_wires $nets
  }
}

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
write_db $build/5_3_eco.odb

# timing after the change, on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
report_slack
report_stage 5_3_eco
