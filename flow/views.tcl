source flow/config.tcl
set_thread_count 2
suppress_message STA 1212

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
file mkdir $views

# one corner
# With a second corner loaded, the fast model takes the slow clock-to-output and hides hold misses at the top.
switch $corner {
  ss { set libs $slow_libs }
  ff { set libs $fast_libs }
  default { error "VIEW_CORNER is ss or ff, not $corner" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database

# constraints without set_driving_cell
# write_timing_model counts the driving cell of the clock ports into every arc, although the chip drives those ports
# from its own tree, so the model is written from a copy of the mode's constraints without set_driving_cell.
set file [open constraints/$mode.sdc]
set lines [split [read $file] \n]
close $file
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {![llength $drivers]} {
  error "constraints/$mode.sdc has no set_driving_cell to take out"
}
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the registers
# behind the gates without arcs in shift. The shift model leaves scan_en free instead, and so covers the scan and
# the functional paths together.
if {$mode eq "shift"} {
  set held [lsearch -all -regexp $lines {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]}]
  if {[llength $held] != 1} {
    error "constraints/shift.sdc does not hold scan_en at 1 in one line"
  }
  set lines [lreplace $lines $held $held]
}

set model_sdc $build/views_work/${mode}_${corner}.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file

# parasitics
# The constraints place the port budgets at the registers' mean clock arrival, measured as they are read,
# so the extracted parasitics come first.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc $model_sdc
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  utl::warn FLW 1 "no SPEF given: the model rests on placement estimates and ideal clocks, for a test only"
}

set model $views/${design}_${mode}_${corner}.lib
write_timing_model -library_name ${design}_${mode}_${corner} -cell_name $design $model

# supplies and area
# The model lists the supply ports as plain inputs and takes the cells' area, so the supplies become pg_pins
# as in the LEF, and the area becomes the die's.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nom_voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }"
  if {[regsub $pattern $text $pg text] != 1} {
    error "$model does not list supply $name as a plain input"
  }
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1[join $maps \n]\n" text
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1$area" text] != 1} {
  error "$model has no area to replace"
}
if {$spef eq ""} {
  set text "/* test only: placement estimates and ideal clocks, not the routed block */\n$text"
}
set file [open $model w]
puts -nonewline $file $text
close $file
utl::report "$model written"
