# SRAMs by master and instance name: the FIFO at the west edge, the grids as lane columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

set fifo_ram {}
set grid_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {$name eq "u_fifo.u_ram.u_macro"} {
    set fifo_ram $inst
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.g_grid\\?\[([01])\\?\]\.u_ram\.u_macro$} $name -> lane set]} {
    dict set grid_rams $lane $set $inst
  } else {
    utl::error FLW 920 "SRAM $name is neither the FIFO nor a lane grid"
  }
}
set lanes [dict size $grid_rams]
if {$fifo_ram eq "" || $lanes < 4} {
  utl::error FLW 921 "expected the FIFO SRAM and at least four lanes, found [expr {$fifo_ram ne ""}] and $lanes"
}
set master [$fifo_ram getMaster]
set ram_height [expr {double([$master getHeight]) / $dbu}]

# M4 tracks lie 0.012 um above each 0.048 um step and the SRAM's pins 0.06 um inside its edge, so MY keeps
# them on track with the bottom edge on a step, and R180 needs that edge 0.024 um off one
set track 0.048
proc snap_down {value step offset} {
  return [expr {floor(($value - $offset) / $step + 1e-6) * $step + $offset}]
}
proc snap_up {value step offset} {
  return [expr {ceil(($value - $offset) / $step - 1e-6) * $step + $offset}]
}

# fifo: mid-height on the west edge, pins east
set fifo_y [snap_down [expr {($core_bottom + $core_top - $ram_height) / 2}] $track 0]
place_macro -macro_name [$fifo_ram getName] -location [list $core_left $fifo_y] -orientation MY -exact

# lanes: set 0 flush with the north edge turned R180, set 1 flush with the south edge mirrored MY,
# both facing east into the lane's logic column, clock and address pins towards the band
set lane_region_left [expr {$core_left + 0.24 * $core_width}]
set lane_pitch [expr {0.65 * $core_width / $lanes}]
set north_y [snap_down [expr {$core_top - $ram_height}] $track 0.024]
set south_y [snap_up $core_bottom $track 0]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {round(($lane_region_left + $lane * $lane_pitch) / 0.054) * 0.054}]
  place_macro -macro_name [[dict get $grid_rams $lane 0] getName] -location [list $x $north_y] -orientation R180 -exact
  place_macro -macro_name [[dict get $grid_rams $lane 1] getName] -location [list $x $south_y] -orientation MY -exact
  [dict get $grid_rams $lane 0] setPlacementStatus FIRM
  [dict get $grid_rams $lane 1] setPlacementStatus FIRM
}
$fifo_ram setPlacementStatus FIRM
