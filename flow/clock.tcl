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

# Scan: release 1.1's chains by location and a scan enable that repair buffers (SMC_SCAN=location), or chains in
# the tree's order and a designed scan enable tree (SMC_SCAN=tree; plan, Scan)
set scan $::env(SMC_SCAN)
if {$scan ni {location tree}} {
  utl::error FLW 958 "unknown scan order $scan"
}
if {$scan eq "tree"} {
  if {$::env(SMC_TREE) ne "region"} {
    utl::error FLW 957 "chains in the tree's order need the region tree"
  }
  source $::env(SMC_ROOT)/flow/scan_enable.tcl
} else {
  # the scan enable is held constant in this mode, so port buffering and repair leave it as one net of
  # 5,700 loads; it is buffered here with the case analysis lifted, which the shift mode needs anyway
  set scan_root [insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name scan_en_root \
    -net_name scan_en_tree]
  [$block findInst [get_full_name $scan_root]] rename scan_en_root
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# the first release's tree, built by the tree builder, or the region tree
set tree $::env(SMC_TREE)
if {$tree eq "first"} {
  source $::env(SMC_ROOT)/flow/clock_first.tcl
} elseif {$tree ne "region"} {
  utl::error FLW 959 "unknown tree $tree"
}

# Region tree. Each unit gate stands beside the root and clocks its unit's finer gates, SRAM port gates and a
# balance buffer for the registers that it gates alone. Below each of these, leaves are clustered by load and
# reach. Ungated registers take a buffer in place of the region gate. Every register sees the same levels.
set leaf_load_limit [expr {$::env(SMC_LEAF_LOAD_FF) * 1e-15}]
set leaf_reach [expr {$::env(SMC_LEAF_REACH_UM) * $dbu}]
set wire_cap_per_um 0.17e-15
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set region_leaves [dict create]
set region_driver [dict create]
set current_region ""

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set ::pin_caps($key) [get_property [lindex [get_lib_pins -quiet */$key] 0] capacitance]
    if {$::pin_caps($key) eq ""} {
      utl::error FLW 960 "no Liberty capacitance for $key"
    }
  }
  return [expr {$::pin_caps($key) * 1e-15}]
}

# a group of pins is a list of {iterm x y capacitance}
proc pin_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [location [$iterm getInst]] x y
  }
  return [list $iterm $x $y [pin_cap $iterm]]
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

proc group_reach {group} {
  lassign [group_centre $group] centre_x centre_y
  set reach 0
  foreach entry $group {
    set reach [expr {max($reach, abs([lindex $entry 1] - $centre_x) + abs([lindex $entry 2] - $centre_y))}]
  }
  return $reach
}

# a net's wire from the box it spans: the larger of its half perimeter and 0.75 sqrt(n A)
proc group_wire_um {group} {
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  return [expr {max($width + $height, 0.75 * sqrt([llength $group] * $width * $height))}]
}

proc group_load {group} {
  set load 0.0
  foreach entry $group {
    set load [expr {$load + [lindex $entry 3]}]
  }
  return [expr {$load + [group_wire_um $group] * $::wire_cap_per_um}]
}

# load of a net whose driver stands at the centre of its loads, or at a given place
proc net_load {net {x ""} {y ""}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [pin_entry $iterm]
    }
  }
  set centre [group_centre $pins]
  if {$x eq ""} {
    lassign $centre x y
  }
  lappend pins [list "" $x $y 0.0]
  return [list [group_load $pins] $centre]
}

# leaves by halving along the longer side until each fits the load and the reach
proc split_leaves {group} {
  if {[llength $group] == 1 || ([group_load $group] <= $::leaf_load_limit && [group_reach $group] <= $::leaf_reach)} {
    return [list $group]
  }
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_leaves [lrange $sorted 0 [expr {$half - 1}]]] [split_leaves [lrange $sorted $half end]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "cannot create $name"
  }
  place_at $inst $x $y
  set net [odb::dbNet_create $::block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# cells by the load they drive
proc buffer_for {load} {
  foreach {limit master} {6e-15 BUFx2 12e-15 BUFx4 26e-15 BUFx8 45e-15 BUFx12f} {
    if {$load <= $limit} {
      return ${master}_ASAP7_75t_SL
    }
  }
  return BUFx16f_ASAP7_75t_SL
}

proc gate_for {load} {
  foreach {limit master} {12e-15 ICGx3 24e-15 ICGx5} {
    if {$load <= $limit} {
      return ${master}_ASAP7_75t_SL
    }
  }
  return ICGx8DC_ASAP7_75t_SL
}

proc resize {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# loads of a clock net: register, gate and SRAM clock pins
proc clock_loads {net} {
  set registers {}
  set gates {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    } else {
      utl::error FLW 962 "clock net [$net getName] drives [[$iterm getInst] getName] ([$master getName])"
    }
  }
  return [list $registers $gates $macros]
}

proc build_leaves {net registers} {
  set entries [lmap iterm $registers {pin_entry $iterm}]
  foreach group [split_leaves $entries] {
    set name "clkbuf_leaf_${::current_region}_[llength [dict get $::region_leaves $::current_region]]"
    lassign [group_centre $group] x y
    set leaf_net [new_buffer [buffer_for [group_load $group]] $name $x $y $net]
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $leaf_net
    }
    dict lappend ::region_leaves $::current_region $name
  }
}

# a finer gate or an SRAM port gate stands at the centre of what it drives, sized by its load
proc build_gate_branch {gate} {
  set net [[$gate findITerm GCLK] getNet]
  lassign [clock_loads $net] registers gates macros
  if {[llength $gates] != 0} {
    utl::error FLW 963 "[$gate getName] drives another clock gate"
  }
  if {[llength $registers] != 0} {
    build_leaves $net $registers
  }
  lassign [net_load $net] load centre
  resize $gate [gate_for $load]
  place_at $gate {*}$centre
}

# below the region gate or its stand-in: a driver at the centre of the region, and below it the gates and a
# balance buffer for the registers that the region gate clocks alone
proc build_region {name region_net} {
  set ::current_region $name
  dict set ::region_leaves $name {}
  lassign [clock_loads $region_net] registers gates macros
  if {[llength $macros] != 0} {
    utl::error FLW 964 "an SRAM clock pin is on the region net of $name"
  }
  foreach iterm $gates {
    build_gate_branch [$iterm getInst]
  }
  if {[llength $registers] != 0} {
    set balance_name "clkbuf_balance_$name"
    set centre [group_centre [lmap iterm $registers {pin_entry $iterm}]]
    set balance_net [new_buffer BUFx8_ASAP7_75t_SL $balance_name {*}$centre $region_net]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $balance_net
    }
    build_leaves $balance_net $registers
    lassign [net_load $balance_net] load centre
    set balance [$::block findInst $balance_name]
    resize $balance [buffer_for $load]
    place_at $balance {*}$centre
  }
  lassign [net_load $region_net] load centre
  set driver_net [odb::dbNet_create $::block "clknet_region_$name"]
  $driver_net setSigType CLOCK
  move_loads $region_net $driver_net
  set driver [odb::dbInst_create $::block [[ord::get_db] findMaster [buffer_for $load]] "clkbuf_region_$name"]
  place_at $driver {*}$centre
  [$driver findITerm A] connect $region_net
  [$driver findITerm Y] connect $driver_net
  dict set ::region_driver $name "clkbuf_region_$name"
}

# cells beside a root, in two columns
proc place_beside_root {inst index x y} {
  set column [expr {$index % 2 ? 1 : -1}]
  set row [expr {$index / 2}]
  place_at $inst [expr {$x + $column * 1500}] [expr {$y + ($row - 3) * $::row_height}]
}

proc region_name {inst_name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $inst_name -> lane]} {
    return "lane$lane"
  }
  if {[regexp {^u_(\w+?)\.} $inst_name -> unit]} {
    return $unit
  }
  return ing_write
}

# one clock: the region gates (by name) and a stand-in buffer for each unit's ungated loads, beside a root
# buffer at the given place
proc build_clock {port_net gate_pattern x y} {
  lassign [clock_loads $port_net] registers gates macros
  set regions {}
  set index 0
  foreach iterm $gates {
    set gate [$iterm getInst]
    if {![string match $gate_pattern [$gate getName]]} continue
    set name [region_name [$gate getName]]
    build_region $name [[$gate findITerm GCLK] getNet]
    place_beside_root $gate $index $x $y
    incr index
    lassign [$gate getLocation] gate_x gate_y
    lassign [net_load [[$gate findITerm GCLK] getNet] $gate_x $gate_y] load
    resize $gate [gate_for [expr {max($load, 13e-15)}]]
    lappend regions $name
  }
  set ungated [dict create]
  foreach iterm [concat $registers $gates $macros] {
    if {[string match $gate_pattern [[$iterm getInst] getName]]} continue
    dict lappend ungated "[$port_net getName]_[region_name [[$iterm getInst] getName]]" $iterm
  }
  dict for {name iterms} $ungated {
    set stand_in_net [new_buffer BUFx8_ASAP7_75t_SL "clkbuf_trunk_$name" $x $y $port_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $stand_in_net
    }
    build_region $name $stand_in_net
    set stand_in [$::block findInst "clkbuf_trunk_$name"]
    place_beside_root $stand_in $index $x $y
    incr index
    lassign [$stand_in getLocation] stand_in_x stand_in_y
    lassign [net_load $stand_in_net $stand_in_x $stand_in_y] load
    resize $stand_in [buffer_for $load]
    lappend regions "$name (ungated)"
  }
  set root_net [odb::dbNet_create $::block "clknet_root_[$port_net getName]"]
  $root_net setSigType CLOCK
  move_loads $port_net $root_net
  set root [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "clkbuf_root_[$port_net getName]"]
  place_at $root $x $y
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  utl::info FLW 966 "[$port_net getName]: [llength $regions] regions: [join $regions {, }]"
}

# arrival at a pin, slow corner, rising
proc pin_arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc leaf_arrival {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[[$::block findInst $leaf] findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sum [expr {$sum + [pin_arrival $iterm]}]
    incr count
  }
  return [list [expr {$sum / $count}] $count]
}

proc region_mean {region} {
  set sum 0.0
  set count 0
  foreach leaf [dict get $::region_leaves $region] {
    lassign [leaf_arrival $leaf] arrival sinks
    set sum [expr {$sum + $arrival * $sinks}]
    incr count $sinks
  }
  return [expr {$sum / $count}]
}

# Regions are balanced to the latest one of their clock by delay buffers between the region gate (or its
# stand-in) and the region's driver, where they stop with the region.
set delay_count 0
proc add_delay {net region} {
  lassign [location [[$net getFirstOutput] getInst]] x y
  set name "latency_${region}_$::delay_count"
  incr ::delay_count
  set delay_net [odb::dbNet_create $::block "clknet_$name"]
  $delay_net setSigType CLOCK
  move_loads $net $delay_net
  lassign [net_load $delay_net $x $y] load
  set delay [odb::dbInst_create $::block [[ord::get_db] findMaster [buffer_for [expr {max($load, 7e-15)}]]] $name]
  place_at $delay $x $y
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
}

proc balance_regions {regions tolerance step} {
  estimate_parasitics -placement
  set means [dict create]
  foreach region $regions {
    dict set means $region [region_mean $region]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    dict for {region mean} $means {
      set short [expr {$target - $mean}]
      if {$short <= $tolerance} continue
      set net [[[$::block findInst [dict get $::region_driver $region]] findITerm A] getNet]
      set count [expr {max(1, int($short / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        add_delay $net $region
      }
      utl::info FLW 968 [format "pass %d: region %s %.1f ps before the latest, %d delay buffers" $pass $region $short $count]
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
    foreach region $regions {
      dict set means $region [region_mean $region]
    }
  }
}

# Within the regions, a branch whose leaves come early takes a delay buffer below its gate, and then each leaf is
# sized one step towards the target, the 95th percentile of the leaves' arrivals, within its load's limit.
set buffer_steps {BUFx2 6e-15 BUFx4 12e-15 BUFx8 26e-15 BUFx12f 45e-15 BUFx16f 80e-15}
proc resize_leaf {leaf direction} {
  set master [string map {_ASAP7_75t_SL ""} [[$leaf getMaster] getName]]
  set index [lsearch $::buffer_steps $master]
  set next [expr {$index + 2 * $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $::buffer_steps]} {
    return 0
  }
  lassign [net_load [[$leaf findITerm Y] getNet] {*}[location $leaf]] load
  if {$load > 1.2 * [lindex $::buffer_steps [expr {$next + 1}]]} {
    return 0
  }
  resize $leaf "[lindex $::buffer_steps $next]_ASAP7_75t_SL"
  return 1
}

proc balance_leaves {regions tolerance} {
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    set branches [dict create]
    foreach region $regions {
      foreach leaf [dict get $::region_leaves $region] {
        lassign [leaf_arrival $leaf] arrival sinks
        lappend arrivals [list $leaf $arrival $sinks]
        set branch [[[[$::block findInst $leaf] findITerm A] getNet] getFirstOutput]
        dict lappend branches [[$branch getInst] getName] [list $arrival $sinks $region]
      }
    }
    set sorted [lsort -real -index 1 $arrivals]
    set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}] 1]
    set delayed 0
    if {$pass == 0} {
      dict for {branch leaves} $branches {
        set sum 0.0
        set count 0
        foreach entry $leaves {
          lassign $entry arrival sinks region
          set sum [expr {$sum + $arrival * $sinks}]
          incr count $sinks
        }
        if {$target - $sum / $count > 3 * $tolerance} {
          add_delay [[[$::block findInst $branch] findITerm [expr {[string match ICG* [[[$::block findInst $branch] getMaster] getName]] ? "GCLK" : "Y"}]] getNet] $region
          incr delayed
        }
      }
    }
    set resized 0
    foreach entry $arrivals {
      lassign $entry leaf arrival
      if {$arrival < $target - $tolerance} {
        incr resized [resize_leaf [$::block findInst $leaf] -1]
      } elseif {$arrival > $target + $tolerance} {
        incr resized [resize_leaf [$::block findInst $leaf] 1]
      }
    }
    utl::info FLW 969 [format "pass %d: leaf target %.1f ps, %d branch delays, %d leaves resized" $pass $target $delayed $resized]
    if {$resized == 0 && $delayed == 0} break
  }
}

if {$tree eq "region"} {
  # the core reset synchronizer beside the root, which keeps the synchronous reset's fan-out central
  set column 0
  foreach inst [$block getInsts] {
    if {![string match u_core_reset.* [$inst getName]]} continue
    $inst setLocation [expr {$root_x + (2 + $column) * 1200}] [expr {$root_y + 2 * $row_height}]
    $inst setPlacementStatus PLACED
    incr column
  }

  build_clock [$block findNet core_clk] *u_unit_gate* $root_x $root_y

  # the MAC clock's root stands at the centre of its loads, by the FIFO
  set mac_places [lmap iterm [[$block findNet mac_clk] getITerms] {location [$iterm getInst]}]
  set mac_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $mac_places {lindex $place 0}]]] / [llength $mac_places])}]
  set mac_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $mac_places {lindex $place 1}]]] / [llength $mac_places])}]
  build_clock [$block findNet mac_clk] "" $mac_x $mac_y

  set leaves 0
  dict for {region names} $region_leaves {
    incr leaves [llength $names]
  }
  utl::info FLW 967 "$leaves leaf buffers in [dict size $region_leaves] regions"

  set_placement_padding -global -left 0 -right 0
  detailed_placement
  set ::clock_tree_built 1
  source $::env(SMC_SDC)
  set core_regions {}
  set mac_regions {}
  foreach region [dict keys $region_leaves] {
    if {[string match mac_clk_* $region]} {
      lappend mac_regions $region
    } else {
      lappend core_regions $region
    }
  }
  balance_regions $core_regions 10 22
  balance_regions $mac_regions 10 22
  balance_leaves $core_regions 8
  balance_leaves $mac_regions 8
  if {$scan eq "tree"} {
    enable_hang_gates
    source $::env(SMC_ROOT)/flow/scan_restitch.tcl
  }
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
if {$scan eq "tree"} {
  # Hold margins by path (plan, Scan): functional paths keep 15 ps for the estimate's error; a scan input
  # between flops of one leaf shares its clock path up to that leaf, and is repaired to its own margin after
  # the functional paths, with the scan inputs' checks set aside until then.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  repair_timing -setup -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
  unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
  report_stage "clock tree, functional paths repaired"
  repair_timing -hold -hold_margin $::env(SMC_SCAN_HOLD_MARGIN) -verbose
} else {
  repair_timing -setup -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "clock tree"
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
