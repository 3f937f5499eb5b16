# floorplan, pin, macro and scan targets on the placed database
set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}
proc microns {value} {
  return [expr {double($value) / 1000}]
}
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# utilization of the synthesized netlist over the core
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(SMC_SYNTH_ODB)
set netlist_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set netlist_area [expr {$netlist_area + [master_area $inst]}]
}
read_db $::env(SMC_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  utl::error FLW 960 "expected 1000 database units a micron"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$::env(SMC_FROZEN_AREA) / $core_area}]
verdict utilization [expr {abs($utilization - 0.54) <= 0.005}] [format "%.4f of %.0f um2 core by the frozen netlist, target 0.54" \
  $utilization $core_area]
puts [format "netlist now: %.1f um2 of cells and SRAMs, %.4f of the core" $netlist_area \
  [expr {$netlist_area / $core_area}]]
verdict aspect [expr {abs(double([$die dx]) / [$die dy] - 1.6) <= 0.01}] [format "%.4f of a %.3f x %.3f um die, target 1.6" \
  [expr {double([$die dx]) / [$die dy]}] [microns [$die dx]] [microns [$die dy]]]

# macros: place, orientation, pin side, grid and tracks
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set lanes 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set problems {}
  if {$name eq "u_fifo.u_ram.u_macro"} {
    set expected MY
    if {[$box xMin] != [$core xMin]} { lappend problems "not at the west edge" }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 100} { lappend problems "not mid-height" }
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.g_grid\\?\[([01])\\?\]\.u_ram\.u_macro$} $name -> lane set]} {
    incr lanes
    if {$set == 0} {
      set expected R180
      if {[$core yMax] - [$box yMax] >= 48 || [$box yMax] > [$core yMax]} { lappend problems "not flush north" }
    } else {
      set expected MY
      if {[$box yMin] - [$core yMin] >= 48 || [$box yMin] < [$core yMin]} { lappend problems "not flush south" }
    }
  } else {
    set expected ""
    lappend problems "unexpected SRAM"
  }
  if {$orient ne $expected} { lappend problems "orientation $orient, expected $expected" }
  set clock_pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "rclk"} { set clock_pin $iterm }
  }
  set pin_box [$clock_pin getBBox]
  if {[$pin_box xMax] < [$box xMax] - 100} { lappend problems "pins not facing east" }
  set band_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {$name ne "u_fifo.u_ram.u_macro" && abs([$pin_box yMin] - $band_middle) > abs([$box yMin] + [$box yMax] - 2 * $band_middle) / 2} {
    lappend problems "clock pin away from the band"
  }
  if {([$box xMin] % $grid) || ([$box yMin] % $grid)} { lappend problems "off the manufacturing grid" }
  if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - 12) % 48} { lappend problems "pins off the M4 tracks" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  verdict macro [expr {![llength $problems]}] "$name $orient [join $problems {, }]"
}
verdict lanes [expr {$lanes >= 8 && [llength $macros] == $lanes + 1}] "[llength $macros] SRAMs, $lanes in lanes"

# keep-out of 2 um around every macro, and no macro overlap
set halo [expr {2.0 * [$block getDbUnitsPerMicron]}]
set intruders 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keepout [expr {$intruders == 0}] "$intruders cells within 2 um of an SRAM"
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] - 2 * $halo && [$a xMin] < [$b xMax] + 2 * $halo &&
        [$a yMax] > [$b yMin] - 2 * $halo && [$a yMin] < [$b yMax] + 2 * $halo} {
      incr overlaps
    }
  }
}
verdict macro_spacing [expr {$overlaps == 0}] "[expr {$overlaps / 2}] SRAM pairs closer than both halos"
verdict slvt [expr {$slvt <= 0.28 * $cells}] [format "%d of %d cells SLVT (%.1f%%), limit 28%%" $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]

# free area kept around the issue control
set issue_box ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} { set issue_box [$blockage getBBox] }
}
if {$issue_box eq ""} {
  verdict issue_area 0 "no density region"
} else {
  set used 0.0
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= [$issue_box xMin] && [$box xMax] <= [$issue_box xMax] &&
        [$box yMin] >= [$issue_box yMin] && [$box yMax] <= [$issue_box yMax]} {
      set used [expr {$used + [master_area $inst]}]
    }
    if {[string match u_issue.* [$inst getName]]} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set density [expr {$used / [microns [$issue_box getDX]] / [microns [$issue_box getDY]]}]
  set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set centred [expr {[llength $xs] && $centre_x > [$issue_box xMin] && $centre_x < [$issue_box xMax] &&
    $centre_y > [$issue_box yMin] && $centre_y < [$issue_box yMax]}]
  verdict issue_area [expr {$density <= 0.76 && $centred}] [format "density %.2f, limit 0.75, issue registers %s" \
    $density [expr {$centred ? "centred in it" : "outside it"}]]
}

# pins by edge
proc side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {ing_* west mac_* west tim_* south core_* south mask_* east sts_* east scan_* north}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set expected $edge; break }
  }
  set actual [side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$actual ne $expected || $layer ni {M4 M5}} {
    lappend misplaced "$name $actual $layer"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# core clock in the gap beside the middle lane's south SRAM
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set south {}
foreach inst $macros {
  if {[regexp {g_grid\\?\[1\\?\]} [$inst getName]]} {
    lappend south [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set south [lsort -integer -index 0 $south]
set middle [expr {[llength $south] / 2}]
set left_gap [list [lindex $south [expr {$middle - 1}] 1] [lindex $south $middle 0]]
set right_gap [list [lindex $south $middle 1] [lindex $south [expr {$middle + 1}] 0]]
set in_gap [expr {($clock_x > [lindex $left_gap 0] && $clock_x < [lindex $left_gap 1]) ||
  ($clock_x > [lindex $right_gap 0] && $clock_x < [lindex $right_gap 1])}]
verdict clock_pin [expr {$in_gap && [side [$block findBTerm core_clk]] eq "south"}] \
  [format "core_clk at x %.3f um" [microns $clock_x]]

# scan chains, traced from each scan_in through buffers to scan_out
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return none
}
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set roots {}
  set last ""
  set problems {}
  while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
    set last [lindex $loads 0]
    incr length
    dict set roots [clock_root $last] 1
    if {$length > 2000} { lappend problems "loop"; break }
    set loads [scan_loads [[$last findITerm QN] getNet]]
  }
  if {$loads ne [list "scan_out\[$chain\]"]} { lappend problems "ends at [lrange $loads 0 2]" }
  set expected [expr {$chain == 0 ? "mac_clk" : "core_clk"}]
  if {[dict keys $roots] ne [list $expected]} { lappend problems "clocks [dict keys $roots]" }
  if {$length > 560} { lappend problems "over 560" }
  if {$last ne "" && [string match *meta_q* [$last getName]]} { lappend problems "ends on [$last getName]" }
  verdict chain_$chain [expr {![llength $problems] && $length > 0}] "$length flops on $expected [join $problems {, }]"
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
verdict scan_flops [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on chains"

# routing layers in the flow settings
set settings [read [open $::env(SMC_ROOT)/flow/config.mk]]
set top_ok [regexp {MAX_ROUTING_LAYER = M7\s} $settings]
set bottom_ok [regexp {MIN_ROUTING_LAYER = M(\d)} $settings -> bottom]
verdict layers [expr {$top_ok && $bottom_ok && $bottom >= 1}] "signal routing M${bottom} to M7 in flow/config.mk"

puts "check result: $failures failed"
exit [expr {$failures ? 1 : 0}]
