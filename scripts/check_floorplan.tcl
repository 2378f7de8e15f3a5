source flow/config.tcl

set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_2_scan.odb"}]
set limits_file signoff/durazno_hse.limits.toml
set failures 0

proc result {name ok message} {
  if {$ok} {
    puts "pass  $name: $message"
  } else {
    puts "FAIL  $name: $message"
    incr ::failures
  }
}

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::micron * $::micron)}
}

proc is_tap {master} {
  string match TAPCELL* [$master getName]
}

read_db $placed_file
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]

# utilisation at the floorplan, from the scan netlist before any repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set cells 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if {[is_tap [$inst getMaster]]} continue
  set cells [expr {$cells + [area_um2 [$inst getMaster]]}]
}
set start [expr {$cells / $core_area}]
result utilisation [expr {abs($start - $utilisation) <= 0.01}] \
  "cells and macros take [format %.1f [expr {100 * $start}]]% of the core at the floorplan, target [expr {100 * $utilisation}]%"
set shape [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($shape - $aspect) <= 0.02 && [$core dx] > [$core dy]}] \
  "core [format %.2f [expr {[$core dx] / double($micron)}]] x [format %.2f [expr {[$core dy] / double($micron)}]] um, [format %.3f $shape]:1"

# placed figures
set cells 0.0
set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + [area_um2 $master]}]
  if {[$master isBlock] || [is_tap $master]} continue
  incr count
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts "note  placed: $count cells, [format %.1f [expr {100 * $cells / $core_area}]]% utilisation with taps and macros"
result slvt [expr {$slvt <= 0.32 * $count}] "[format %.1f [expr {100.0 * $slvt / $count}]]% of the cells are SLVT, at most 32%"

# file region
# The region is the box around the middle 90% of the file's cells in each direction.
set file_cells [lmap inst [$block getInsts] { if {![string match *operand_file* [$inst getName]]} continue; set inst }]
if {[llength $file_cells] < 20} {
  result file_region 0 "found [llength $file_cells] cells named *operand_file*, too few to judge the region"
} else {
  set xs [lsort -integer [lmap inst $file_cells { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]]
  set ys [lsort -integer [lmap inst $file_cells { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] x1 y1 x2 y2
  set used 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set ox [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set oy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$ox <= 0 || $oy <= 0} continue
    set overlap [expr {$ox * $oy / double($micron * $micron)}]
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $overlap}]
    } else {
      set used [expr {$used + $overlap}]
    }
  }
  set region [expr {($x2 - $x1) * ($y2 - $y1) / double($micron * $micron) - $blocked}]
  set density [expr {$used / $region}]
  result file_region [expr {$density <= 0.65}] \
    "[llength $file_cells] cells, region ([format %.1f [expr {$x1 / double($micron)}]] [format %.1f [expr {$y1 / double($micron)}]]) to ([format %.1f [expr {$x2 / double($micron)}]] [format %.1f [expr {$y2 / double($micron)}]]) um at [format %.1f [expr {100 * $density}]]%, at most 65%"
}

# macros
set macro_insts [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set halo [expr {round($macro_halo * $micron)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macro_insts {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result keep_outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside a $macro_halo um macro keep-out[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

set banks [lsort -integer -index 0 [lmap inst $macro_insts {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  list [[$inst getBBox] xMin] $inst
}]]
set faults {}
if {[llength $banks] != 8} {
  lappend faults "[llength $banks] banks instead of 8"
}
foreach {west east} $banks {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if {$east eq ""} break
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other (MY, R0)"
  }
  set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($micron)}]
  if {$channel < $min_bank_channel} {
    lappend faults "pin channel of [format %.2f $channel] um after [$west getName]"
  }
}
foreach entry $banks {
  set bank [lindex $entry 1]
  if {[[$bank getBBox] yMax] != [$core yMax]} {
    lappend faults "[$bank getName] is not flush with the north core edge"
  }
}
foreach inst $macro_insts {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin] || [$box yMin] != [$core yMin]} {
        lappend faults "[$inst getName] must sit in the south-west corner with its pins facing east (MY), found [$inst getOrient]"
      }
    }
    fakeregfile_32x46 {
      if {[$inst getOrient] ne "R0" || [$box xMax] != [$core xMax] || [$box yMin] != [$core yMin]} {
        lappend faults "[$inst getName] must sit in the south-east corner with its pins facing west (R0), found [$inst getOrient]"
      }
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
result macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macro_insts] macros flush with the core edges, pin edges towards the logic"}]

# pins
set faults {}
set sides [list west $west_pins east $east_pins south $south_pins]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set box [$bterm getBBox]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend faults "$name is not placed"
    continue
  }
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend faults "$name ([expr {$side eq "" ? "no side" : $side}]) is at ([expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]) on $layer"
  }
}
result pin_sides [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] pins off their edge, first [lindex $faults 0]" : "s_axis_ west, m_axis_ and s_axil_ east, clocks, resets and scan south"}]

# scan
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain [$inst getName] }
  if {![string match SDF* $master]} continue
  incr flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [$enable getName] ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
result scan_flops [expr {$flops > 0 && ![llength $plain] && ![llength $loose]}] \
  "$flops scan flops, [llength $plain] registers without a scan twin[expr {[llength $plain] ? " (first [lindex $plain 0])" : ""}], [llength $loose] with SE or SI unconnected"
puts "note  scan chains are stitched after global placement, so their order and length are not judged here"

# routing layers
set limits [read [open $limits_file]]
regexp {top_layer *= *"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer *= *"([^"]+)"} $limits -> limit_supply
set top_supply ""
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set top_supply [[$box getTechLayer] getName]
      }
    }
  }
}
set high_pins [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer <= [[$tech findLayer $max_layer] getRoutingLevel]} continue
  $bterm getName
}]
result layers [expr {$max_layer eq $limit_layer && $supply_layer eq $limit_supply && $top_supply eq $limit_supply && ![llength $high_pins]}] \
  "signals up to $max_layer (limit $limit_layer), supply pins on [expr {$top_supply eq "" ? "no layer" : $top_supply}] (limit $limit_supply), [llength $high_pins] signal pins above $max_layer"

# reserved tracks
set layer [$tech findLayer $reserved_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set half [expr {[$layer getWidth] / 2}]
set clearance [expr {$half + [$layer getSpacing]}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($centre - $origin) % $step == 0} { dict set covered [expr {($centre - $origin) / $step}] 1 }
}
set missing 0
set expected 0
for {set index 0} {$index < $count} {incr index $reserved_every} {
  set x [expr {$origin + $index * $step}]
  if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} continue
  incr expected
  if {![dict exists $covered $index]} { incr missing }
}
set intrusions 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $layer} { lappend shapes [list [expr {$vx + [$shape xMin]}] [expr {$vx + [$shape xMax]}]] }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        lassign $shape low high
        set index [expr {round((($low + $high) / 2.0 - $origin) / $step)}]
        foreach track [list [expr {$index - 1}] $index [expr {$index + 1}]] {
          if {$track % $reserved_every} continue
          set x [expr {$origin + $track * $step}]
          if {$high > $x - $clearance && $low < $x + $clearance} { incr intrusions }
        }
      }
    }
  }
}
result reservation [expr {$expected > 0 && !$missing && !$intrusions}] \
  "$expected of $count $reserved_layer tracks reserved over the die, $missing without a blockage, $intrusions supply shapes on them"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed on $placed_file"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $placed_file"
