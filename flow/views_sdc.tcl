source flow/config.tcl
set_thread_count 2
suppress_message STA 1212

set mode $::env(VIEW_MODE)
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
file mkdir $views

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $database

# The constraints source the sign-off command's clock arrival procedures, which the chip team does not have.
# Written out again, they name the reference register of each budget and need nothing else. The register is
# chosen as the constraints are read, so the extracted parasitics come first.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  utl::warn FLW 2 "no SPEF given: ideal clocks, for a test only"
}
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/${design}_${mode}.sdc
utl::report "$views/${design}_${mode}.sdc written"
