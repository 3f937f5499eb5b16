# Last rounds of the ECO, on the repaired and routed database.
# The edit step hangs each added flop on the leaf net of the nearest flop of its clock gate. On ECO 3 that put
# the sixteen flops of the drop counter on one leaf net, which grew from 5 to 21 sinks: the clock slew at its far
# pins was 68.5 ps at TT (limit 60), the capture clock came 20 ps late, and hold missed by 19.1 ps at FF.
# Step rehang (SMC_HOLD_STEP=rehang) moves each added flop to the leaf net of its clock gate whose buffer is
# nearest, at most three added flops a leaf, and routes the nets whose pins changed. Moving the flops beside
# their buffers as well (ECO 3) left 215 markers after three route rounds, and was taken out. Step hold, by the
# extraction of that result, inserts hold buffers, legalizes only them and routes the nets that they change;
# with no hold miss it writes the database as it came.
set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

# the procedures of the edit and repair steps, without their steps
set file [open [file join [file dirname [info script]] eco_apply.tcl]]
set source [read $file]
close $file
set command ""
foreach line [split $source "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^proc } $command]} {
    eval $command
  }
  set command ""
}

define_corners slow fast
foreach lib $::env(SMC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SMC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SMC_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
source $::env(SMC_PLATFORM)/setRC.tcl
set_dont_use $::env(SMC_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

if {$::env(SMC_HOLD_STEP) eq "rehang"} {
  set base_cells [base_cell_names $::env(SMC_BASE_DEF)]
  set limit 3

  # the clock gate's output net (or the clock port's net) above a leaf net, through the tree's buffers
  proc tree_root {net} {
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] ||
                             [string match clkbuf* [$driver getName]])} {
        return $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  proc driver_place {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [list [$box xMin] [$box yMin]]
    }
    return {}
  }

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  set added [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added]
  set pins_before [net_pins $block]
  set cells_before [cell_places $block]
  set taken {}
  set moved 0
  foreach inst $added {
    set clock [[$inst findITerm CLK] getNet]
    set root [tree_root $clock]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach {net sinks} [leaf_nets $root] {
      set name [$net getName]
      if {[dict exists $taken $name] && [dict get $taken $name] >= $limit} continue
      set place [driver_place $net]
      if {$place eq ""} continue
      lassign $place driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 992 "no leaf net of [$root getName] with room for [$inst getName]"
    }
    dict incr taken [$best getName]
    if {$best ne $clock} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $best
      incr moved
    }
    utl::info FLW 993 [format "%s: leaf %s, its buffer %.1f um away" [$inst getName] [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  utl::info FLW 994 "$moved of [llength $added] added flops moved to another leaf net"
  if {$moved > 0} {
    remove_fillers
    global_route -start_incremental
    reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_rehang_drc $cells_before 0
  }
  write_db $::env(SMC_OUTPUT_ODB)
  exit
}

read_spef -corner slow $::env(SMC_SPEF)
read_spef -corner fast $::env(SMC_SPEF)
report_stage "repaired and routed"

set margin_ps 10
set worst 1.0
foreach corner {slow fast} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$slack < $worst} {
    set worst $slack
  }
}
if {$worst * 1e12 >= $margin_ps} {
  utl::info FLW 991 [format "hold WNS %.1f ps is within the margin of %d ps; the database passes unchanged" \
    [expr {$worst * 1e12}] $margin_ps]
  write_db $::env(SMC_OUTPUT_ODB)
  exit
}

set pins_before [net_pins $block]
set cells_before [cell_places $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin_ps -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
report_stage "hold repaired by the final wires"
place_changed $block $cells_before
reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_hold_drc $cells_before 0
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
