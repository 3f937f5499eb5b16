# core from the synthesized netlist: cells and SRAMs over the core at the target utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The die was fixed at RTL freeze from that netlist's cells and SRAMs at the target utilization, with the
# aspect ratio taken on the die, four rows of margin all round, and both edges on the site grid.
set core_area [expr {$::env(SMC_FROZEN_AREA) / $::env(SMC_UTILIZATION)}]
set aspect $::env(SMC_ASPECT)
set margin [expr {4 * $row_height}]
set die_height [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2) \
  - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {round(($core_area / $core_height + 2 * $margin) / $site_width) * $site_width - 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 900 [format "netlist area %.1f um2, die %.3f x %.3f um (%.4f), core %.3f x %.3f um, utilization %.4f" \
  $netlist_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {$netlist_area / $core_width / $core_height}]]
