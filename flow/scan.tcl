source flow/common.tcl

read_db $build/2_1_floorplan.odb

# The kit's scan_replace can't map these flops, so each one is rebuilt on its scan twin under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  error "no net $scan_enable to drive the scan enables"
}
set swapped 0
foreach inst [$block getInsts] {
  regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> function flavour
  if {![dict exists $scan_twins $function]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $function]$flavour] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable

  # until the chains are stitched, each scan input takes its own flop's output
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::report "$swapped flops moved to their scan twins"

set remaining [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $remaining]} {
  error "[llength $remaining] registers have no scan twin, among them [lindex $remaining 0]"
}

write_db $build/2_2_scan.odb
