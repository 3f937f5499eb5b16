# The scan enable tree (plan, Scan), sourced by flow/clock.tcl ahead of the clock tree and of every repair.
#
# scan_en reaches this stage as one net with every scan flop's and clock gate's SE pin, since the functional
# constraints hold it by case analysis and repair passes it by. It is rebuilt here as a tree from the port: the SE
# pins are clustered into leaves by load and reach, each leaf's buffer at the centre of its pins, and the leaf
# buffers' inputs are clustered again, level by level with a longer reach, until one buffer is left, which the
# port drives. Each buffer is sized by its load from the slow corner's Liberty, in RVT, since the scan enable is
# constant in functional operation and only its leakage counts there. Its nets are marked dont_touch, so that no
# later repair rebuilds the tree. The clock gates' SE pins hang on the nearest leaf once the clock tree
# has placed the gates (enable_hang_gates).
#
# Settings (plan, Scan): SMC_ENABLE_LEVELS is a list of {load_fF reach_um} per level, leaves first; the last level
# is repeated until one buffer is left.

set enable_block [ord::get_db_block]
set enable_dbu [$enable_block getDbUnitsPerMicron]
set enable_wire_cap_per_um 0.17e-15

# a load pin is {iterm x y capacitance}
proc enable_pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::enable_pin_caps($key)]} {
    set ::enable_pin_caps($key) [get_property [lindex [get_lib_pins -quiet */$key] 0] capacitance]
    if {$::enable_pin_caps($key) eq ""} {
      utl::error FLW 980 "no Liberty capacitance for $key"
    }
  }
  return [expr {$::enable_pin_caps($key) * 1e-15}]
}

proc enable_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y [enable_pin_cap $iterm]]
}

proc enable_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

# the largest distance, along the rows and columns, from the group's centre to a pin
proc enable_reach {group} {
  lassign [enable_centre $group] centre_x centre_y
  set reach 0
  foreach entry $group {
    set reach [expr {max($reach, abs([lindex $entry 1] - $centre_x) + abs([lindex $entry 2] - $centre_y))}]
  }
  return $reach
}

# pins and wire; the wire is the larger of the half perimeter and 0.75 sqrt(n A)
proc enable_load {group} {
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::enable_dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::enable_dbu)}]
  set wire [expr {max($width + $height, 0.75 * sqrt([llength $group] * $width * $height))}]
  set load [expr {$wire * $::enable_wire_cap_per_um}]
  foreach entry $group {
    set load [expr {$load + [lindex $entry 3]}]
  }
  return $load
}

# halving along the longer side until each group fits the load and the reach
proc enable_split {group load_limit reach_limit} {
  if {[llength $group] == 1 || ([enable_load $group] <= $load_limit && [enable_reach $group] <= $reach_limit)} {
    return [list $group]
  }
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_split [lrange $sorted 0 [expr {$half - 1}]] $load_limit $reach_limit] \
                 [enable_split [lrange $sorted $half end] $load_limit $reach_limit]]
}

# RVT buffers by load: the slow corner's output transition at 40 ps input slew stays near 100 ps or under
proc enable_buffer_for {load} {
  foreach {limit master} {24e-15 BUFx4 40e-15 BUFx6f 80e-15 BUFx12f} {
    if {$load <= $limit} {
      return ${master}_ASAP7_75t_R
    }
  }
  return BUFx16f_ASAP7_75t_R
}

# the net that holds the SE pins: the port's net, or the output of the port buffer on it
set enable_port [$enable_block findBTerm scan_en]
set enable_source [$enable_port getNet]
set enable_pins {}
set enable_gate_pins {}
foreach inst [$enable_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set is_gate [string match ICG* $master]
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "[$inst getName] has no scan enable"
  }
  if {![info exists enable_pin_net]} {
    set enable_pin_net $net
  } elseif {$net ne $enable_pin_net} {
    utl::error FLW 982 "scan enable pins on [$enable_pin_net getName] and [$net getName]"
  }
  if {$is_gate} {
    lappend enable_gate_pins $iterm
  } else {
    lappend enable_pins $iterm
  }
}
foreach iterm [$enable_pin_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $enable_pins $iterm] < 0 && [lsearch -exact $enable_gate_pins $iterm] < 0} {
    utl::error FLW 983 "[$enable_pin_net getName] drives [[$iterm getInst] getName], not a scan enable pin"
  }
}

set enable_levels $::env(SMC_ENABLE_LEVELS)
set enable_entries [lmap iterm $enable_pins {enable_entry $iterm}]
set enable_level 0
set enable_nets {}
set enable_cells {}
set enable_stretch 1
while {1} {
  lassign [lindex $enable_levels [expr {min($enable_level, [llength $enable_levels] - 1)}]] load_ff reach_um
  # past the listed levels, a level that would join nothing doubles the reach
  set reach_um [expr {$reach_um * $enable_stretch}]
  set groups [enable_split $enable_entries [expr {$load_ff * 1e-15}] [expr {$reach_um * $enable_dbu}]]
  if {[llength $groups] == [llength $enable_entries] && [llength $groups] > 1} {
    if {$enable_level < [llength $enable_levels] - 1} {
      utl::error FLW 979 "scan enable level $enable_level joins no two pins"
    }
    set enable_stretch [expr {$enable_stretch * 2}]
    continue
  }
  set next {}
  set index 0
  set masters [dict create]
  foreach group $groups {
    set load [enable_load $group]
    set master [enable_buffer_for $load]
    dict incr masters $master
    set name "scan_en_${enable_level}_$index"
    set inst [odb::dbInst_create $enable_block [[ord::get_db] findMaster $master] $name]
    lassign [enable_centre $group] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $enable_block "scan_en_net_${enable_level}_$index"]
    [$inst findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend enable_nets $net
    lappend enable_cells $inst
    lappend next [enable_entry [$inst findITerm A]]
    incr index
  }
  utl::info FLW 984 [format "scan enable level %d: %d buffers (%s), load up to %s fF, reach up to %s um" $enable_level \
    [llength $groups] [join [lmap {master count} $masters {string cat "$count " [string map {_ASAP7_75t_R ""} $master]}] ", "] \
    $load_ff $reach_um]
  incr enable_level
  set enable_entries $next
  if {[llength $next] == 1} break
}
# The top buffer stays at the centre of what it drives. The port reaches it through repeaters, one for each
# SMC_ENABLE_REPEAT_UM of the distance along the rows and columns, on the line between them.
set enable_top [[lindex [lindex $enable_entries 0] 0] getInst]
set port_box [$enable_port getBBox]
set core_box [$enable_block getCoreArea]
set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set from_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
lassign [$enable_top getLocation] to_x to_y
set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set repeat [expr {$::env(SMC_ENABLE_REPEAT_UM) * $enable_dbu}]
set repeaters [expr {max(0, int(ceil(double($distance) / $repeat)) - 1)}]
set input [$enable_top findITerm A]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set inst [odb::dbInst_create $enable_block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] "scan_en_port_$index"]
  $inst setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $enable_block "scan_en_port_net_$index"]
  [$inst findITerm Y] connect $net
  $input connect $net
  lappend enable_nets $net
  lappend enable_cells $inst
  set input [$inst findITerm A]
}
$input connect $enable_pin_net
utl::info FLW 987 [format "scan enable: the port reaches the top buffer over %.1f um through %d repeaters" \
  [expr {double($distance) / $enable_dbu}] $repeaters]

# The clock gates take their places with the clock tree, after this tree is built; until then their SE pins wait on
# the top buffer's net, and enable_hang_gates then hangs each on the nearest leaf.
set enable_leaves {}
foreach inst $enable_cells {
  if {[string match scan_en_0_* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
foreach iterm $enable_gate_pins {
  $iterm disconnect
  $iterm connect [[$enable_top findITerm Y] getNet]
}
proc enable_hang_gates {} {
  set moved 0
  foreach iterm $::enable_gate_pins {
    lassign [enable_entry $iterm] pin x y
    set best ""
    set best_distance ""
    foreach leaf $::enable_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
  utl::info FLW 986 "scan enable: $moved clock gate SE pins on their nearest leaf"
  # from here on no repair may rebuffer the tree's nets; revision B's added flops join its leaves by
  # flow/eco_apply.tcl. The buffers themselves stay free: global_connect skips a dont_touch cell's supply pins.
  foreach net $::enable_nets {
    $net setDoNotTouch 1
  }
}
utl::info FLW 985 "scan enable tree: [llength $enable_pins] scan flop pins, [llength $enable_cells] buffers in $enable_level levels"
