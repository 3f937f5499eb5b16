# Facts for the hold and scan enable record (flow/scan_hold.py reads the tables that this writes).
#   SMC_STEP=names   every instance of SMC_ODB with its cell, one per line, to SMC_OUT
#   SMC_STEP=corner  SMC_ODB timed at one corner (SMC_CORNER, SMC_LIBS, SMC_SDC and SMC_SPEF, or the placement
#                    estimate when SMC_SPEF is empty), writing to the folder SMC_OUT:
#                    hold_cells.tsv  each cell whose name matches SMC_HOLD_PATTERN, with its path's kind
#                    scan_pairs.tsv  each scan flop's scan input: launching flop, clock relation, skew, hold
#                    scan_enable.tsv each driver of the scan enable network, with its loads and worst slew
# A missing file, an empty table or an unknown pin ends the session with status 1.
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl
suppress_message STA 1010

proc fail {message} {
  puts "scan_hold: $message"
  exit 1
}

foreach name {SMC_STEP SMC_ODB SMC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(SMC_ODB)]} {
  fail "cannot read $::env(SMC_ODB)"
}

if {$::env(SMC_STEP) eq "names"} {
  read_db $::env(SMC_ODB)
  set file [open $::env(SMC_OUT).partial w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
    incr count
  }
  close $file
  if {$count == 0} {
    fail "no instances in $::env(SMC_ODB)"
  }
  file rename -force $::env(SMC_OUT).partial $::env(SMC_OUT)
  puts "scan_hold: $count instances of $::env(SMC_ODB)"
  exit
}
if {$::env(SMC_STEP) ne "corner"} {
  fail "unknown step $::env(SMC_STEP)"
}

foreach lib $::env(SMC_LIBS) {
  read_liberty $lib
}
read_db $::env(SMC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
if {$::env(SMC_SPEF) ne ""} {
  if {![file readable $::env(SMC_SPEF)]} {
    fail "cannot read $::env(SMC_SPEF)"
  }
  read_spef $::env(SMC_SPEF)
  set parasitics "extracted"
} else {
  source $::env(SMC_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set corner $::env(SMC_CORNER)
# the constraints' hold uncertainty, one value for both clocks, takes the capture clock back out of a required time
set sdc_file [open $::env(SMC_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set hold_uncertainty ""
foreach {line value} [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) } $sdc_text] {
  if {$hold_uncertainty ne "" && $value ne $hold_uncertainty} {
    fail "more than one hold uncertainty in $::env(SMC_SDC)"
  }
  set hold_uncertainty $value
}
if {![string is double -strict $hold_uncertainty]} {
  fail "no hold uncertainty in $::env(SMC_SDC)"
}
set out $::env(SMC_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_pattern $::env(SMC_HOLD_PATTERN)
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

proc sta_pin {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no timing pin $name"
  }
  return $pin
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# the clock cells above a clock pin, nearest first, up to the port
proc clock_ancestors {iterm} {
  set ancestors {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend ancestors [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $ancestors
}

# the leaf, the branch (the first clock gate or balance buffer above the leaf) and the region (the region driver)
# of a register clock pin
proc clock_place {iterm} {
  set leaf ""
  set branch ""
  set region ""
  foreach name [clock_ancestors $iterm] {
    if {$leaf eq "" && [string match clkbuf_leaf_* $name]} {
      set leaf $name
    } elseif {$leaf ne "" && $branch eq "" && ([string match *_gate.u_cell $name] || [string match clkbuf_balance_* $name])} {
      set branch $name
    } elseif {[string match clkbuf_region_* $name]} {
      set region $name
      break
    }
  }
  return [list $leaf $branch $region]
}

proc relation {launch capture} {
  lassign $launch launch_leaf launch_branch launch_region
  lassign $capture capture_leaf capture_branch capture_region
  if {$launch_leaf eq "" || $capture_leaf eq ""} {
    return "unknown"
  }
  if {$launch_leaf eq $capture_leaf} {
    return "leaf"
  }
  if {$launch_branch ne "" && $launch_branch eq $capture_branch} {
    return "branch"
  }
  if {$launch_region ne "" && $launch_region eq $capture_region} {
    return "region"
  }
  return "clock"
}

# ---- hold cells: the worst path through each, its start, and the pins past the hold and repair buffers
proc end_pins {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set output [$current findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer [$load getMaster]] && ![string match clkbuf* [$load getName]]} {
        lappend todo $load
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

set cells_file [open $out/hold_cells.tsv w]
puts $cells_file "cell\tmaster\tarea_um2\tkind\tstart\tend\tslack_ps\tends"
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  incr hold_count
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set input [sta_pin [$inst findITerm A]]
  set path [sta::vertex_worst_slack_path [lindex [$input vertices] 0] min]
  if {$path eq "NULL" || [llength [$path pins]] == 0} {
    set start "none"
    set start_kind "none"
  } else {
    # the path's pins run from the cell back to the clock source: its start is the first register clock pin,
    # else the input port where it begins
    set start_pin [lindex [$path pins] end]
    foreach pin [$path pins] {
      if {[get_property $pin is_register_clock]} {
        set start_pin $pin
        break
      }
    }
    set start [get_full_name $start_pin]
    if {[$start_pin is_top_level_port]} {
      set start_kind port
    } elseif {[get_property [get_cells -of_objects $start_pin] ref_name] eq "fakeregfile_128x64"} {
      set start_kind sram
    } else {
      set start_kind register
    }
  }
  # the end with the worst hold slack stands for the cell
  set worst_end ""
  set worst_slack ""
  set end_kind ""
  set ends [end_pins $inst]
  foreach end $ends {
    if {[string match *dbBTerm* $end]} {
      set pin [get_ports [$end getName]]
      set kind port
    } else {
      set pin [sta_pin $end]
      set load_master [[$end getInst] getMaster]
      if {[$load_master isBlock]} {
        set kind sram
      } elseif {[string match SDFH* [$load_master getName]] && [[$end getMTerm] getName] eq "SI"} {
        set kind scan
      } else {
        set kind data
      }
    }
    # pin properties are in the constraints' unit, ps
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_end [get_full_name $pin]
      set end_kind $kind
    }
  }
  if {$worst_end eq ""} {
    set kind "untimed"
    set worst_slack 0
  } elseif {$end_kind eq "scan"} {
    set kind [expr {$start_kind eq "port" ? "scan_first" : ($start_kind eq "register" ? "scan_pair" : $start_kind)}]
  } elseif {$start_kind eq "port" || $end_kind eq "port"} {
    set kind port
  } elseif {$start_kind eq "sram" || $end_kind eq "sram"} {
    set kind sram
  } elseif {$start_kind eq "register"} {
    set kind register
  } else {
    set kind "untimed"
  }
  puts $cells_file [join [list [$inst getName] [$master getName] [format %.4f $area] $kind $start $worst_end \
    [format %.2f $worst_slack] [llength $ends]] \t]
}
close $cells_file

# ---- scan pairs: each scan flop's scan input, the flop that launches into it, their clock relation and skew
set pairs_file [open $out/scan_pairs.tsv w]
puts $pairs_file "capture\tlaunch\trelation\tlaunch_clock_ps\tcapture_clock_ps\tskew_ps\thold_time_ps\tclock_to_q_ps\tpath_cells_ps\thold_cells\tslack_ps\tslack_without_cells_ps"
set pair_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [sta_pin [$inst findITerm SI]]
  set ends [find_timing_paths -to $si -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no hold path to [get_full_name $si]"
  }
  # every figure of the path is read before any other query, which may free it
  set end [lindex $ends 0]
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  set margin [$end margin]
  set slack [$end slack]
  set points [get_property $end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set first_arrival [expr {[get_property $first arrival] * 1e-12}]
  set point_cells [lmap point $points {get_full_name [get_cells -of_objects [get_property $point pin]]}]
  set capture_place [clock_place [$inst findITerm CLK]]
  if {[$start_pin is_top_level_port]} {
    set launch_name [get_full_name $start_pin]
    set relation "port"
    set launch_clock $first_arrival
    set clock_to_q 0.0
  } else {
    set launch_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set launch_name [$launch_inst getName]
    set relation [relation [clock_place [$launch_inst findITerm CLK]] $capture_place]
    # the path's points begin at the launching flop's output; its clock pin's early arrival is the launch
    set launch_clock [expr {[get_property [sta_pin [$launch_inst findITerm CLK]] arrival_min_rise] * 1e-12}]
    set clock_to_q [expr {$first_arrival - $launch_clock}]
  }
  set hold_cells 0
  foreach cell $point_cells {
    if {[regexp $hold_pattern $cell]} {
      incr hold_cells
    }
  }
  set hold_cells [expr {$hold_cells / 2}]
  set path_cells [expr {$arrival - $first_arrival}]
  # the capture clock less the reconvergence pessimism: required time less the hold time and the uncertainty
  set capture_clock [expr {$required - $margin - $hold_uncertainty * 1e-12}]
  puts $pairs_file [join [list [$inst getName] $launch_name $relation [ps $launch_clock] [ps $capture_clock] \
    [ps [expr {$capture_clock - $launch_clock}]] [ps $margin] [ps $clock_to_q] [ps $path_cells] $hold_cells \
    [ps $slack] [ps [expr {$slack - $path_cells}]]] \t]
  incr pair_count
}
close $pairs_file
if {$pair_count == 0} {
  fail "no scan flops"
}

# ---- the scan enable network: every driver from the port, with its loads, wire and worst slew. Its case
# analysis is lifted so that slews propagate as in the shift mode.
unset_case_analysis [get_ports scan_en]
set enable_file [open $out/scan_enable.tsv w]
puts $enable_file "driver\tmaster\tnet\tlevel\tflop_loads\tgate_loads\tbuffer_loads\tother_loads\tspan_um\tx_um\ty_um\tworst_slew_ps\tworst_load"
set todo [list [list [[$block findBTerm scan_en] getNet] port 0]]
set drivers 0
while {[llength $todo]} {
  set todo [lassign $todo entry]
  lassign $entry net driver level
  set counts [dict create flop 0 gate 0 buffer 0 other 0]
  set worst_slew 0
  set worst_load ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      dict incr counts buffer
      lappend todo [list [[$load findITerm Y] getNet] [$load getName] [expr {$level + 1}]]
    } elseif {[string match SDFH* $master]} {
      dict incr counts flop
    } elseif {[string match ICG* $master]} {
      dict incr counts gate
    } else {
      dict incr counts other
    }
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_load [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set driver_master [expr {$driver eq "port" ? "port" : [[[$block findInst $driver] getMaster] getName]}]
  if {$driver eq "port"} {
    set box [[$block findBTerm scan_en] getBBox]
    set dx [expr {[$box xMin] / double($dbu)}]
    set dy [expr {[$box yMin] / double($dbu)}]
  } else {
    lassign [[$block findInst $driver] getLocation] dx dy
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
  }
  puts $enable_file [join [list $driver $driver_master [$net getName] $level [dict get $counts flop] [dict get $counts gate] \
    [dict get $counts buffer] [dict get $counts other] [format %.1f $span] [format %.1f $dx] [format %.1f $dy] \
    [format %.1f $worst_slew] $worst_load] \t]
  incr drivers
}
close $enable_file
set summary [open $out/summary.txt w]
puts $summary "database $::env(SMC_ODB)"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "hold_cells $hold_count"
puts $summary "scan_pairs $pair_count"
puts $summary "enable_drivers $drivers"
close $summary
puts "scan_hold: $corner: $hold_count hold cells, $pair_count scan inputs, $drivers scan enable drivers"
