source flow/config.tcl

# Shares of the worst setup paths at the slow corner: a report, not a check.
# It writes the PATH_COUNT worst paths, one per endpoint, as JSON; scripts/path_shares.py sums their shares.
# A placed database is read with placement parasitics, a routed one with its SPEF.
# Usage: PATH_DB=db.odb [PATH_SPEF=file.spef] PATH_OUT=file.json [PATH_COUNT=60] [PATH_SLACK=ps]
#        openroad -no_init -exit scripts/path_shares.tcl

foreach name {PATH_DB PATH_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file readable $::env(PATH_DB)]} {
  error "cannot read $::env(PATH_DB)"
}
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 60}]
set slack_limit [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 1e9}]
set_thread_count 1
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(PATH_SPEF)]} {
  if {![file readable $::env(PATH_SPEF)]} {
    error "cannot read $::env(PATH_SPEF)"
  }
  read_spef $::env(PATH_SPEF)
} else {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# one path per endpoint, the worst first
report_checks -path_delay max -slack_max $slack_limit -group_path_count $count -endpoint_path_count 1 -format json > $::env(PATH_OUT)
