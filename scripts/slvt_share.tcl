source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_final.odb"}]
set limit 0.32

if {![file readable $database]} {
  puts "SLVT SHARE FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SLVT SHARE FAIL: $database holds no block"
  exit 1
}

# Taps, fill and decaps have no signal pin, so they are left out of both counts.
set cells 0
set slvt 0
set physical {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    dict incr physical [$master getName]
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set left_out [lmap {name count} $physical { format "%d %s" $count $name }]
puts "note  left out: $macros macros and [expr {[llength $left_out] ? [join $left_out ", "] : "no physical-only cells"}]"
if {$cells == 0} {
  puts "SLVT SHARE FAIL: no standard cells with signal pins in $database"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set message "$slvt of $cells standard cells are SLVT ([format %.1f [expr {100 * $share}]]%), at most [expr {round(100 * $limit)}]%, in $database"
if {$share > $limit} {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}
puts "SLVT SHARE PASS: $message"
