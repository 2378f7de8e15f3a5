source flow/common.tcl

set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $placed_file
read_sdc constraints/func.sdc
set_rc
estimate_parasitics -placement

proc worst_slack {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "no cells to time: [llength $from] start points, [llength $to] end points"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path between the given cells"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set entries [get_cells u_search.u_operand_file.g_entry*]
set lanes [llength [get_cells {u_result.lane*.u_lane.powers[0]_reg}]]

# write ports: bank read data into the entries
puts "port        kind   path                                   worst slack (ps)"
for {set bank 0} {$bank < 8} {incr bank} {
  set macro [get_cells "u_search.u_power_banks.u_bank\[$bank\].u_sram.u_ram"]
  puts [format "write %-5d bank   u_bank\[%d\] read data to entries      %s" $bank $bank [worst_slack $macro $entries]]
}

# read ports: two per lane, select registers and entries into the lane register
for {set port 0} {$port < 2 * $lanes} {incr port} {
  set lane [expr {$port / 2}]
  set selects {}
  for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
    lappend selects {*}[get_cells "u_search.u_gather_scheduler.read_select\[$bit\]_reg"]
  }
  set registers [get_cells "u_result.lane\[$lane\].u_lane.powers*"]
  puts [format "read  %-5d lane %d select to lane register              %s" $port $lane [worst_slack $selects $registers]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set registers [get_cells "u_result.lane\[$lane\].u_lane.powers*"]
  puts [format "read  both  lane %d entries to lane register             %s" $lane [worst_slack $entries $registers]]
}
