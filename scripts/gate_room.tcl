source flow/config.tcl

# Room for useful skew at each clock gate: a report, not a check.
# For every clock gate it gives the clock arrival at the gate and the mean arrival at the registers behind it, the
# setup slack of the gate's enable, and the worst setup and hold slack of the paths that start at those registers and
# of the paths that end at them. Delaying a gate's clock by d adds d to its enable's setup slack and to the setup slack
# of the paths into its registers, and takes d from the setup slack of the paths out of them; hold moves the other way.
# Usage: GATE_CORNER=SS|FF GATE_DB=final.odb [GATE_SPEF=final.spef] GATE_OUT=file openroad -no_init -exit scripts/gate_room.tcl
# Without GATE_SPEF a placed database is read with placement parasitics, clock wires as the tree stage sets them.
# One corner a session, since with two loaded the clock latencies mix.

foreach name {GATE_CORNER GATE_DB GATE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(GATE_CORNER)
switch $corner {
  SS { set libs $slow_libs }
  FF { set libs $fast_libs }
  default { error "GATE_CORNER is SS or FF, not $corner" }
}
set files [list $::env(GATE_DB)]
if {[info exists ::env(GATE_SPEF)]} {
  lappend files $::env(GATE_SPEF)
}
foreach file $files {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set_thread_count 4
suppress_message STA 1212
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(GATE_SPEF)]} {
  read_spef $::env(GATE_SPEF)
} else {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# registers behind a gate's output, through the clock buffers and inverters of its subtree
proc gated_registers {iterm} {
  set registers {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        lappend registers {*}[gated_registers $output]
      }
    }
  }
  return $registers
}

proc worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(GATE_OUT) w]
puts $out "# scripts/gate_room.tcl, corner $corner, database $::env(GATE_DB), [expr {[info exists ::env(GATE_SPEF)] ? "parasitics $::env(GATE_SPEF)" : "placement parasitics"}]; slacks and arrivals in ps"
if {$corner eq "SS"} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  puts $out "failing setup endpoints: [llength $paths]"
  foreach path $paths {
    puts $out "endpoint [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}
puts $out "gate registers clock_at_gate mean_clock_at_registers enable_setup setup_from_registers setup_to_registers hold_from_registers hold_to_registers"
set gates 0
set block [ord::get_db_block]
foreach gate [get_cells -hierarchical *u_icg] {
  set name [get_full_name $gate]
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    # the database keeps the escapes of bracketed names
    set inst [$block findInst [string map {\\ {} [ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  set registers [lsort -unique [gated_registers [$inst findITerm GCLK]]]
  if {![llength $registers]} {
    puts $out "$name 0 - - - - - - -"
    continue
  }
  set clocks {}
  set inputs {}
  set sum 0.0
  foreach register $registers {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $register]]]
    if {![llength $cell]} {
      error "no cell $register in the timing graph"
    }
    set clock [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock] != 1} {
      error "$register has [llength $clock] clock pins"
    }
    lappend clocks {*}$clock
    lappend inputs {*}[get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
    set sum [expr {$sum + [get_property $clock arrival_max_rise]}]
  }
  puts $out [format "%s %d %.1f %.1f %.1f %s %s %s %s" $name [llength $registers] \
    [get_property [get_pins $name/CLK] arrival_max_rise] [expr {$sum / [llength $registers]}] \
    [get_property [get_pins $name/ENA] slack_max] \
    [worst [find_timing_paths -from $clocks -path_delay max]] [worst [find_timing_paths -to $inputs -path_delay max]] \
    [worst [find_timing_paths -from $clocks -path_delay min]] [worst [find_timing_paths -to $inputs -path_delay min]]]
  incr gates
}
if {!$gates} {
  error "no clock gate with registers in $::env(GATE_DB)"
}
puts $out "gates: $gates"
close $out
