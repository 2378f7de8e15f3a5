source flow/common.tcl

read_db $build/3_place.odb
open_placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# chain members
set lite_registers {}
foreach cell [all_registers -clock [get_clocks lite_clk] -cells] {
  dict set lite_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $lite_registers [$inst getName]]} {
    lappend lite_flops $entry
  } else {
    lappend core_flops $entry
  }
}
if {[llength $lite_flops] == 0 || [llength $core_flops] == 0} {
  error "found [llength $core_flops] clk and [llength $lite_flops] lite_clk scan flops"
}

# Each chain snakes through its own strip in bands of rows, starting at the south edge where the scan pins are.
set band [expr {round($chain_band * $micron)}]
proc snake {flops band} {
  set keyed [lmap entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set core_chains [expr {[llength $scan_chains] - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [snake [lrange $by_x $first $last] $band]
}
lappend chains [snake $lite_flops $band]

free_scan_enable

# port buffers
# A scan input has no load until it is stitched, so the placement stage left it without a buffer.
proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_input {port} {
  global port_buffer micron
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_input_buffer_[regsub -all {[^0-9a-z_]} $port _]"]
  set inner [odb::dbNet_create $block "[$port_net getName]_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner
  lassign [port_location $port] x y
  $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $inner
}

# stitching
set file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set chain_flops [lindex $chains $chain]
  lassign [lindex $scan_chains $chain] scan_in scan_out
  set in_net [[$block findBTerm $scan_in] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $scan_in]
    [$block findBTerm $scan_in] connect $in_net
  }
  set previous $in_net
  foreach inst $chain_flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $file "$chain [$inst getName]"
  }

  # The scan output is driven through its port buffer, whose input was tied low until now.
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$scan_out is not driven by a port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect

  # The last flop keeps a short output net, because its own buffer drives the long way to the port.
  set last [lindex $chain_flops end]
  set end_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_end_buffer_$chain"]
  set end_net [odb::dbNet_create $block "scan_end_$chain"]
  [$end_buffer findITerm A] connect $previous
  [$end_buffer findITerm Y] connect $end_net
  $input connect $end_net
  lassign [$last getLocation] x y
  $end_buffer setLocation $x $y
  $end_buffer setPlacementStatus PLACED
  set tie [$tie_net getFirstOutput]
  if {[llength [$tie_net getITerms]] == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  utl::report "chain $chain: $scan_in to $scan_out, [llength $chain_flops] flops"
}
close $file

foreach port [concat [lmap pair $scan_chains { lindex $pair 0 }] $scan_enable] {
  buffer_input $port
}

# repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_stage 3_3_stitch
write_db $build/3_3_stitch.odb
