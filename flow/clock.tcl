set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

proc report_stage {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# slow and fast corners
define_corners slow fast
foreach lib $::env(SMC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SMC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SMC_INPUT_ODB)
set ::clock_tree_built 0
read_sdc $::env(SMC_SDC)
source $::env(SMC_PLATFORM)/setRC.tcl
set_dont_use $::env(SMC_DONT_USE)

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# the band between the grid SRAM rows; an SRAM that spans the middle line is the FIFO
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_centre_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[$box yMin] > $core_centre_y} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set root_x $core_centre_x
set root_y [expr {($band_bottom + $band_top) / 2}]
utl::info FLW 940 [format "band %.2f to %.2f um, clock root at %.2f %.2f um" \
  [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# the scan enable is held constant in this mode, so port buffering and repair leave it as one net of
# 5,700 loads; it is buffered here with the case analysis lifted, which the shift mode needs anyway
set scan_root [insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name scan_en_root \
  -net_name scan_en_tree]
[$block findInst [get_full_name $scan_root]] rename scan_en_root
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]

# unit clock gates, beside the root
set unit_gates {}
foreach iterm [[$block findNet core_clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_unit_gate* [$inst getName]]} {
    lappend unit_gates $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set column 0
foreach inst $unit_gates {
  set side [expr {$column % 2 ? 1 : -1}]
  set x [expr {$root_x + $side * (2 + $column / 2) * 600}]
  set y [expr {$root_y + (($column / 2) % 3 - 1) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr column
}
utl::info FLW 941 "[llength $unit_gates] unit clock gates beside the root"

# the core reset synchronizer sits by the south pin, away from every branch, where the tree reached it
# through repair buffers with 98 ps of clock slew; beside the root it takes a short leaf, and the
# synchronous reset fans out from the middle of the die
set column 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset.* [$inst getName]]} continue
  $inst setLocation [expr {$root_x + (2 + $column) * 1200}] [expr {$root_y + 2 * $row_height}]
  $inst setPlacementStatus PLACED
  incr column
}
utl::info FLW 946 "$column core reset synchronizer flops beside the root"

# SRAM clock gates leave the tree builder, which would otherwise pad their empty branches with delay
# buffers to the latency of the register branches; each drives an SRAM clock pin of about 30 fF, on
# which an ICGx1 gives 500 ps of slew, so it takes an ICGx5
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    $gate swapMaster $sram_gate_master
    set clock [$gate findITerm CLK]
    lappend sram_gates [list $gate [$clock getNet]]
    $clock disconnect
  }
}
utl::info FLW 942 "[llength $sram_gates] SRAM clock gates held out of the tree"

# tree; the builder makes its latency-balancing buffers of the root cell, and these run ungated
# at 800 MHz, so the root cell is a BUFx8: a BUFx16f root gave 0.617 mW of ungated trunk in idle
# and a BUFx8 0.429 mW with setup unchanged at the tree (runs/idle_power_2.rst)
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# root buffer of the register tree to the band centre, fed from the south clock pin
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
  utl::error FLW 945 "the tree builder left no root buffer clkbuf_0_core_clk"
}
utl::info FLW 943 [format "root buffer %s moved from %.2f %.2f um" [$root getName] \
  [expr {double([lindex [$root getLocation] 0]) / $dbu}] [expr {double([lindex [$root getLocation] 1]) / $dbu}]]
$root setLocation [expr {$root_x - [[$root getMaster] getWidth] / 2}] $root_y

# each SRAM gate hangs on its lane's branch one buffer above the lane's merge gate, so the SRAM clock
# leads the lane registers by that buffer and their gated branch, which covers the SRAM's hold; the
# FIFO's gates take the nearest gate of their own clock
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc clock_source {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -index 0 $sram_gates $inst] < 0} {
    lappend register_gates $inst
  }
}
foreach entry $sram_gates {
  lassign $entry gate source
  set branch ""
  if {[regexp {^(g_lane.*\.u_lane)\.} [$gate getName] -> lane]} {
    set branch [[[$block findInst $lane.u_merge_gate.u_cell] findITerm CLK] getNet]
    set driver [[$branch getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set branch [[$driver findITerm A] getNet]
    }
  } else {
    set best ""
    foreach other $register_gates {
      set net [[$other findITerm CLK] getNet]
      if {[clock_source $net] ne $source} continue
      if {$best eq "" || [distance $gate $other] < [distance $gate $best]} {
        set best $other
        set branch $net
      }
    }
  }
  [$gate findITerm CLK] connect $branch
  utl::info FLW 944 "[$gate getName] on [$branch getName]"
}

set_placement_padding -global -left 0 -right 0
detailed_placement
write_db $::env(SMC_REPORTS)/4_1_tree.odb

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(SMC_SDC)
estimate_parasitics -placement
report_stage "clock tree before repair"

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "clock tree"
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
