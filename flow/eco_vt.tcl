# Threshold-voltage swaps on the routed database beyond those of repair_timing, sourced by the ECO stage in swaps mode.
# The three flavours of a cell share its footprint and pins, so every wire stays as routed.
#
# Clock buffers. repair_timing swaps cells on data paths only. Where setup still fails, the clock buffer that drives
# the capturing register is made one flavour slower, or the one that drives the launching register one flavour
# faster. Each swap is kept only if the slow corner's setup improves (worst slack, else total negative slack, with the
# worst slack no worse), hold stays met at both corners, the hold slack at the buffer's registers stays above
# eco_skew_hold_floor or no worse than before (the typical corner is not loaded here, and lies between the two), and no
# clock pin's slew rises above the worst clock slew before the stage.
#
# Slew. Post-route wires can take a load pin over the slow corner's transition limit (320 ps), where global routing's
# repair with its margin kept it under. The driver of each such pin is made the fastest flavour, so that its
# resistance falls; the wire stays.

proc eco_vt_master {master step} {
  # step -1: faster flavour, +1: slower flavour; "" where there is none
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return "$stem[lindex $order $index]"
}

proc eco_vt_swap {inst master} {
  if {![replace_cell $inst $master]} {
    error "replace_cell [get_full_name $inst] $master refused"
  }
}

# the buffer that drives a cell's CLK pin, or ""; cells are the timer's objects, since names carry escaped brackets
proc eco_clock_buffer {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set buffer [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $buffer ref_name]]} {
      return $buffer
    }
  }
  return ""
}

# the clock pins that a buffer drives
proc eco_clock_sinks {buffer} {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# worst hold slack at the data pins and outputs of the cells of a set of clock pins
proc eco_sink_hold {sinks} {
  set worst 1e9
  foreach clock_pin $sinks {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_clock_slew {sinks} {
  set worst 0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A full update: after a clock buffer's swap the incremental worst slack read -1,194 ps where the paths read -10.2 ps.
proc eco_timing {} {
  sta::find_timing -full_update
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}

proc eco_skew_swaps {target hold_floor rounds} {
  # the worst clock slew before the stage, at every clock pin of a register or gate
  set clock_slew_bound [eco_clock_slew [get_pins -hierarchical */CLK]]
  utl::report [format "clock skew swaps: worst clock pin slew %.1f ps before" $clock_slew_bound]
  set swaps 0
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [eco_timing] wns tns whs
    if {$wns >= $target} break
    # candidate moves from the failing paths: delay the capture, advance the launch
    set moves [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
      set ends {}
      foreach {property step} {endpoint 1 startpoint -1} {
        set pin [get_property $path_end $property]
        # ports have no cell
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
          lappend ends $cell $step
        }
      }
      foreach {cell step} $ends {
        set buffer [eco_clock_buffer $cell]
        if {$buffer eq ""} continue
        set move [list [get_full_name $buffer] $step]
        if {[dict exists $tried $move] || [dict exists $moves $move]} continue
        dict set moves $move $buffer
      }
    }
    if {[dict size $moves] == 0} break
    set kept 0
    dict for {move buffer} $moves {
      dict set tried $move 1
      lassign $move name step
      set master [get_property $buffer ref_name]
      set new_master [eco_vt_master $master $step]
      if {$new_master eq ""} continue
      set sinks [eco_clock_sinks $buffer]
      set hold_before [eco_sink_hold $sinks]
      eco_vt_swap $buffer $new_master
      lassign [eco_timing] new_wns new_tns new_whs
      set hold_after [eco_sink_hold $sinks]
      set slew_after [eco_clock_slew $sinks]
      set better [expr {$new_wns > $wns + 0.05 || ($new_wns >= $wns - 0.01 && $new_tns > $tns + 0.1)}]
      set hold_ok [expr {$new_whs >= min($whs, 0.0) && $hold_after >= min($hold_before, $hold_floor)}]
      set slew_ok [expr {$slew_after <= $clock_slew_bound}]
      if {$better && $hold_ok && $slew_ok} {
        utl::report [format "clock skew swap %s %s -> %s (%d registers): setup %.1f -> %.1f ps, TNS %.1f -> %.1f, hold at its registers %.1f -> %.1f ps" \
          $name $master $new_master [llength $sinks] $wns $new_wns $tns $new_tns $hold_before $hold_after]
        set wns $new_wns
        set tns $new_tns
        set whs $new_whs
        incr swaps
        incr kept
      } else {
        utl::report [format "clock skew swap %s %s -> %s (%d registers) undone: setup %.1f -> %.1f ps, TNS %.1f -> %.1f, hold %.1f -> %.1f ps, at its registers %.1f -> %.1f ps, clock slew %.1f ps" \
          $name $master $new_master [llength $sinks] $wns $new_wns $tns $new_tns $whs $new_whs $hold_before $hold_after $slew_after]
        eco_vt_swap $buffer $master
      }
    }
    lassign [eco_timing] wns tns whs
    utl::report [format "clock skew swaps, round %d: %d of %d moves kept; setup %.1f ps, TNS %.1f, hold %.1f ps" \
      $round $kept [dict size $moves] $wns $tns $whs]
    if {$kept == 0} break
  }
  utl::report "$swaps clock buffer swaps"
  return $swaps
}

# load pins over the slow corner's slew limit less a margin, read from the checker's own report
proc eco_slew_pins {limit} {
  set_max_transition $limit [current_design]
  set report [file join $::build eco_slew_check.txt]
  report_check_types -max_slew -violators -corner slow -max_count 100000 > $report
  set_max_transition 100000 [current_design]
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  # every line is read, so that another format stops the stage instead of reading as no pins
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      error "unread line in the slew report $report: $line"
    }
  }
  return $pins
}

proc eco_slew_swaps {limit} {
  set swaps 0
  set pins [eco_slew_pins $limit]
  utl::report [format "%d pins over %.0f ps of slew at the slow corner" [llength $pins] $limit]
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      set faster $master
      while {[set next [eco_vt_master $faster -1]] ne ""} {
        set faster $next
      }
      if {$faster eq $master} continue
      eco_vt_swap $inst $faster
      utl::report "slew swap [get_full_name $inst] $master -> $faster for $name"
      incr swaps
    }
  }
  set left [eco_slew_pins $limit]
  utl::report [format "%d slew swaps; %d pins still over %.0f ps" $swaps [llength $left] $limit]
  return $swaps
}
