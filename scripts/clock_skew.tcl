source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_final.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

# On ASAP7 the sign-off command keeps port registers within 5% of the period or 30 ps of their clock's mean arrival.
# The registers between clk and lite_clk are held to the same 30 ps, because the extra uncertainty of their paths covers
# only the skew between the two clock pins.
set limit_ps 30

# one session per corner
# A session with both corners loaded mixes their latencies, so each corner is timed in a session of its own.
if {![info exists ::env(SKEW_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(SKEW_CORNER) $corner
    set status [catch {exec -ignorestderr timeout 850 openroad -no_init -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(OpenROAD |Features included|This program|Components of|\[INFO ORD-0030\]|child process exited abnormally)} $line]} continue
      puts $line
    }
    if {$status || ![regexp -line "^skew  $corner: .* PASS\$" $output]} {
      incr failed
    }
  }
  if {$failed} {
    puts "CLOCK SKEW FAIL: $failed of 2 corners failed or did not finish on $database"
    exit 1
  }
  puts "CLOCK SKEW PASS: $database"
  exit 0
}

set corner $::env(SKEW_CORNER)
set_thread_count 2
suppress_message STA 1212
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
if {![file readable $database]} {
  puts "skew  $corner: cannot read $database, FAIL"
  exit 1
}
read_db $database

# Before the tree is built the clk port drives the registers themselves, and there is no skew to measure.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_loads > 64} {
  puts "skew  $corner: no clock tree in $database (the clk port drives $clock_loads pins), FAIL"
  exit 1
}
set ::clock_tree_built 1
read_sdc $constraints

# A SPEF for the corner is taken first, then one SPEF for both, as the kit has a single set of extraction rules.
set spef "[file rootname $database]_$corner.spef"
if {![file exists $spef] && [file exists [file rootname $database].spef]} {
  set spef [file rootname $database].spef
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef] || $routed} {
  if {![file readable $spef]} {
    puts "skew  $corner: cannot read $spef for $database, FAIL"
    exit 1
  }
  read_spef $spef
  puts "note  $corner: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "note  $corner: no $spef, parasitics estimated from the placement"
}

# registers at either end of a path between the clocks
set clk_registers {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  dict set clk_registers [get_full_name $cell] 1
}
set lite_registers [all_registers -clock [get_clocks lite_clk] -cells]
set exchanging {clk {} lite_clk {}}
foreach cell $lite_registers {
  set name [get_full_name $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set other [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clk_registers $other] && [get_property $pin lib_pin_name] ne "SI"} {
      dict set exchanging clk $other 1
      dict set exchanging lite_clk $name 1
    }
  }
  set data [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == D"]
  if {![llength $data]} continue
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $pin direction] ne "output"} continue
    set other [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clk_registers $other]} {
      dict set exchanging clk $other 1
      dict set exchanging lite_clk $name 1
    }
  }
}

# clock arrivals
# Each arrival is taken midway between the early and the late one, as the derates split them.
set means {}
foreach clock {clk lite_clk} {
  set registers [dict keys [dict get $exchanging $clock]]
  if {![llength $registers]} {
    puts "skew  $corner: no $clock register exchanges data with the other clock, FAIL"
    exit 1
  }
  set arrivals {}
  foreach register $registers {
    set pin [get_pins $register/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      puts "skew  $corner: no clock arrival at $register/CLK, FAIL"
      exit 1
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  dict set means $clock $mean
  puts [format "clock %-8s %s: %4d registers, mean arrival %6.1f ps, from %6.1f to %6.1f ps (spread %5.1f ps)" \
    $clock $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
}
set difference [expr {[dict get $means lite_clk] - [dict get $means clk]}]
set verdict [expr {abs($difference) <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "skew  %s: lite_clk mean minus clk mean %.1f ps, at most %d ps, %s" $corner $difference $limit_ps $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
