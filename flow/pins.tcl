# pins by edge and interface
set_io_pin_constraint -region left:* -pin_names [get_ports {mac_clk mac_rst_n ing_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {tim_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {mask_* sts_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_*}]

# core clock and reset enter from the south, in the gap beside the middle lane's south SRAM nearest the die centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_rams {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.g_grid\\?\[1\\?\]\.u_ram\.u_macro$} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict set south_rams $lane [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set middle [expr {[dict size $south_rams] / 2}]
set best {}
foreach {west east} [list [expr {$middle - 1}] $middle $middle [expr {$middle + 1}]] {
  set gap_centre [expr {([lindex [dict get $south_rams $west] 1] + [lindex [dict get $south_rams $east] 0]) / 2.0}]
  if {$best eq "" || abs($gap_centre - $die_centre) < abs($best - $die_centre)} {
    set best $gap_centre
  }
}

# on M5 tracks, 0.012 um plus a multiple of 0.048 um
set clock_x [expr {round(($best - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary
utl::info FLW 930 [format "core_clk at x %.3f, die centre %.3f" $clock_x $die_centre]
