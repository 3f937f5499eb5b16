# Last rounds of the ECO, on the repaired and routed database.
# The edit step hangs each added flop on the leaf net of the nearest flop of its clock gate. On ECO 3 that put
# the sixteen flops of the drop counter on one leaf net, which grew from 5 to 21 sinks: the clock slew at its far
# pins was 68.5 ps at TT (limit 60), the capture clock came 20 ps late, and hold missed by 19.1 ps at FF.
# Step rehang (SMC_HOLD_STEP=rehang) moves each added flop that has a leaf buffer of its clock gate within
# SMC_ECO_SINK_REACH_UM to the nearest such leaf net with room, at most three added flops a leaf. The cone step
# places added flops by their logic, and on ECO 3 fifteen of the drop counter's flops lay 48 to 75 um from every
# leaf buffer of their gate: hung on those leaves three a leaf, the far pins' clock slew was still 70.4 ps at TT
# (an extraction of that database read by STA, runs/eco_3.rst). Flops farther than the reach therefore get a leaf
# buffer of their own, as the base's repair step gives a far register clock pin. Moving the flops beside their
# buffers instead (ECO 3) left 215 markers after three route rounds. With SMC_ECO_RESTITCH=1 (release 1.2's chains
# in the clock tree's order) each moved flop then leaves its chain and joins it again beside a flop of its new leaf:
# on ECO 6, without that, 18 moved flops sat between flops of other leaves and the tree report's chain order check
# failed. The step routes the nets whose pins changed.
# Step hold, by the extraction of that result, inserts hold buffers, legalizes only them and routes the nets
# that they change; with no hold miss it writes the database as it came.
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

  # Scan chains after the move (SMC_ECO_RESTITCH=1, release 1.2's chains in the tree's order, plan, Scan): each
  # moved flop leaves its chain, which closes behind it, and enters a chain just ahead of the nearest flop on its
  # new leaf net. A flop on a leaf of its own (the far groups' leaf buffers), whose leaf holds no chained flop
  # yet, enters just ahead of the first flop of a leaf run, so that no leaf is entered twice: the nearest such
  # flop on a leaf fed from the same net as its own leaf buffer, or else anywhere under its clock gate.
  proc scan_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }
  # the scan flop ahead of a flop in its chain, past buffers, or "" for a scan port
  proc scan_source_flop {inst} {
    set net [[$inst findITerm SI] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[$net getBTermCount] > 0} {
          return ""
        }
        utl::error FLW 996 "the scan input of [$inst getName] has no driver"
      }
      set cell [$driver getInst]
      if {[scan_buffer $cell]} {
        set net [[$cell findITerm A] getNet]
      } elseif {[string match SDFH* [[$cell getMaster] getName]]} {
        return $cell
      } else {
        utl::error FLW 996 "the scan input of [$inst getName] comes from [$cell getName]"
      }
    }
  }
  # the scan input pins that a net reaches, past buffers
  proc scan_inputs_of {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[scan_buffer $cell]} {
          set output [[$cell findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend stack $output
          }
        }
      }
    }
    return $found
  }
  # buffers behind a net that drive nothing any more go, the farthest first; none may be a base cell
  proc prune_buffers {block net base_cells} {
    set order {}
    set stack [list $net]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[scan_buffer $cell] && [[$cell findITerm Y] getNet] ne "NULL"} {
          lappend order $cell
          lappend stack [[$cell findITerm Y] getNet]
        }
      }
    }
    set removed 0
    foreach cell [lreverse $order] {
      set output [[$cell findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [$output getBTermCount] > 0} continue
      if {[dict exists $base_cells [$cell getName]]} {
        utl::error FLW 996 "[$cell getName], a base cell, would drive nothing after the restitch"
      }
      utl::info FLW 997 "[$cell getName] drives nothing after the restitch and is removed"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr removed
    }
    return $removed
  }
  proc leaf_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[string match SDFH* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $cell
      }
    }
    return $flops
  }
  proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    return [list $best $best_distance]
  }
  proc restitch_moved {block flops base_cells} {
    set units [$block getDbUnitsPerMicron]
    set unlinked {}
    set pruned 0
    foreach inst $flops {
      set inputs [scan_inputs_of [[$inst findITerm QN] getNet]]
      if {[llength $inputs] != 1} {
        utl::error FLW 996 "[$inst getName] drives [llength $inputs] scan inputs"
      }
      set next [lindex $inputs 0]
      set source [[$inst findITerm SI] getNet]
      $next disconnect
      $next connect $source
      [$inst findITerm SI] disconnect
      incr pruned [prune_buffers $block [[$inst findITerm QN] getNet] $base_cells]
      dict set unlinked [$inst getName] 1
    }
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      set candidates {}
      foreach flop [leaf_flops $leaf] {
        if {![dict exists $unlinked [$flop getName]]} {
          lappend candidates $flop
        }
      }
      set how "beside a flop of its leaf"
      if {[llength $candidates] == 0} {
        # the first flop of each leaf run under the same feed net, else under the clock gate
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        set feed [[$leaf_buffer findITerm A] getNet]
        foreach scope [list $feed [tree_root $leaf]] {
          foreach {net sinks} [leaf_nets $scope] {
            foreach flop $sinks {
              if {[dict exists $unlinked [$flop getName]]} continue
              set source [scan_source_flop $flop]
              if {$source eq "" || [[$source findITerm CLK] getNet] ne $net} {
                lappend candidates $flop
              }
            }
          }
          if {[llength $candidates] > 0} {
            set how "ahead of a leaf run under [$scope getName]"
            break
          }
        }
      }
      if {[llength $candidates] == 0} {
        utl::error FLW 996 "no chained flop to stitch [$inst getName] beside"
      }
      lassign [nearest $inst $candidates] neighbour distance
      set neighbour_input [$neighbour findITerm SI]
      [$inst findITerm SI] connect [$neighbour_input getNet]
      $neighbour_input disconnect
      $neighbour_input connect [[$inst findITerm QN] getNet]
      dict unset unlinked [$inst getName]
      utl::info FLW 998 [format "%s: restitched ahead of %s on %s, %s, %.1f um away" [$inst getName] \
        [$neighbour getName] [[[$neighbour findITerm CLK] getNet] getName] $how [expr {double($distance) / $units}]]
    }
    # chain lengths from the scan ports
    set lengths {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set length 0
      while 1 {
        set inputs [scan_inputs_of $net]
        if {[llength $inputs] != 1} break
        incr length
        if {$length > 100000} {
          utl::error FLW 996 "chain $index loops"
        }
        set net [[[lindex $inputs 0] getInst] findITerm QN]
        set net [$net getNet]
      }
      lappend lengths $length
      if {$length > $::env(SMC_CHAIN_LIMIT)} {
        utl::error FLW 996 "chain $index holds $length flops, above $::env(SMC_CHAIN_LIMIT)"
      }
    }
    utl::info FLW 999 "[llength $flops] moved flops restitched, $pruned buffers removed; chains: $lengths"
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
  # The incremental global route starts ahead of the edits, so that it routes every net that they create or change:
  # started after them on ECO 9, it left the net of a new leaf buffer that legalization did not move without a guide.
  global_route -start_incremental
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(SMC_ECO_SINK_REACH_UM) * $units}]
  set cluster_reach [expr {20 * $units}]
  set cluster_size 16

  # each added flop's nearest leaf buffer of its clock gate, by the buffer's place
  set near {}
  set far {}
  foreach inst $added {
    set clock [[$inst findITerm CLK] getNet]
    set root [tree_root $clock]
    lassign [$inst getLocation] x y
    set leaves {}
    foreach {net sinks} [leaf_nets $root] {
      set place [driver_place $net]
      if {$place eq ""} continue
      lassign $place driver_x driver_y
      lappend leaves [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    }
    if {[llength $leaves] == 0} {
      utl::error FLW 992 "no leaf net of [$root getName] for [$inst getName]"
    }
    set leaves [lsort -integer -index 1 $leaves]
    if {[lindex $leaves 0 1] <= $reach} {
      lappend near [list $inst $root $leaves]
    } else {
      lappend far [list $inst [lindex $leaves 0 0] [lindex $leaves 0 1]]
    }
  }

  # a flop with a leaf buffer of its gate within reach hangs on the nearest such leaf that has room
  set taken {}
  set moved 0
  set moved_flops {}
  foreach entry $near {
    lassign $entry inst root leaves
    set clock [[$inst findITerm CLK] getNet]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net distance
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $limit} continue
      set best $net
      set best_distance $distance
      break
    }
    if {$best eq ""} {
      utl::error FLW 992 "no leaf net of [$root getName] with room for [$inst getName]"
    }
    dict incr taken [$best getName]
    if {$best ne $clock} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $best
      incr moved
      lappend moved_flops $inst
    }
    utl::info FLW 993 [format "%s: leaf %s, its buffer %.1f um away" [$inst getName] [$best getName] \
      [expr {double($best_distance) / $units}]]
  }

  # Flops farther than that from every leaf buffer of their gate are grouped by the nearest leaf buffer's
  # input net and by place (within 20 um of a group's first flop, 16 a group), and each group gets a leaf
  # buffer of its own: that leaf buffer's master, fed from its input net, at the group's centre. This is the
  # base tree's own cure for a far sink (the repair step's buffer beside a far register clock pin).
  set groups {}
  foreach entry $far {
    lassign $entry inst leaf distance
    lassign [$inst getLocation] x y
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_feed group_master seed_x seed_y members
      if {$group_feed ne $feed || [llength $members] >= $cluster_size} continue
      if {abs($seed_x - $x) + abs($seed_y - $y) > $cluster_reach} continue
      lappend members $inst
      lset groups $index [list $group_feed $group_master $seed_x $seed_y $members]
      set joined 1
      break
    }
    if {!$joined} {
      lappend groups [list $feed [$leaf_buffer getMaster] $x $y [list $inst]]
    }
    utl::info FLW 993 [format "%s: nearest leaf buffer %s %.1f um away, beyond reach" [$inst getName] \
      [$leaf_buffer getName] [expr {double($distance) / $units}]]
  }
  set number 0
  foreach group $groups {
    lassign $group feed master seed_x seed_y members
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "clkbuf_eco_sink_$number"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_eco_sink_$number"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      incr moved
      lappend moved_flops $inst
    }
    utl::info FLW 995 "$name ([$master getName]) fed from [$feed getName]: [llength $members] added flops"
    incr number
  }
  if {$::env(SMC_ECO_RESTITCH)} {
    restitch_moved $block $moved_flops $base_cells
  }
  global_connect
  utl::info FLW 994 "$moved of [llength $added] added flops moved to another leaf net, $number new leaf buffers"
  if {$moved > 0} {
    remove_fillers
    if {$number > 0} {
      place_changed $block $cells_before
    }
    reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_rehang_drc $cells_before 0
  } else {
    global_route -end_incremental
  }
  write_db $::env(SMC_OUTPUT_ODB)
  exit
}

read_spef -corner slow $::env(SMC_SPEF)
read_spef -corner fast $::env(SMC_SPEF)
report_stage "repaired and routed"

# Slew by the extraction of the rehang round's result. The rehang round restitches the moved flops, so a flop's
# output can take a scan input far from its other loads after the repair round judged its slew: on ECO 9 the
# output of u_regs.late_rows_dropped_q[10] (an added SDFHx1) also fed a scan input 55 um away, and its slew at SS
# was 302.0 ps at the change's eco_184, over the plan's 288 ps (sign-off 12). As in the base's route repair, a
# driver whose net has an input pin above SMC_ECO_SLEW_TARGET_PS at either corner takes the next size of its own
# family and flavour, in up to three rounds; a base cell so sized counts as resized against the change's bound.
# A family that the resizer may not use stays open to its own cells: the flow places the scan flops (SDFH) itself,
# and the driver above is one.
# slews as the timer reports them, in the Liberty's picoseconds
set slew_target $::env(SMC_ECO_SLEW_TARGET_PS)
set dont_use_masters {}
foreach pattern $::env(SMC_DONT_USE) {
  foreach lib_cell [get_lib_cells -quiet */$pattern] {
    dict set dont_use_masters [get_name $lib_cell] 1
  }
}
proc next_size {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(\w+)$} $master -> base drive fraction suffix flavour]} {
    return ""
  }
  set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive ""
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      set name [$cell getName]
      if {![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(\w+)$} $name -> other_base other_drive other_fraction \
              other_suffix other_flavour]} continue
      if {$other_base ne $base || $other_flavour ne $flavour} continue
      if {[dict exists $::dont_use_masters $name] && ![dict exists $::dont_use_masters $master]} continue
      set value [expr {$other_drive + ($other_fraction eq "" ? 0 : 0.5)}]
      if {$value > $current && ($best_drive eq "" || $value < $best_drive)} {
        set best $name
        set best_drive $value
      }
    }
  }
  return $best
}
# the drivers of signal nets with an input pin above the target, each with its worst input slew
proc slow_drivers {block target} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $target} {
      dict set drivers [[$driver getInst] getName] $worst
    }
  }
  return $drivers
}

set margin_ps 10
set worst 1.0
foreach corner {slow fast} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] min]
  if {$slack < $worst} {
    set worst $slack
  }
}
set slow [slow_drivers $block $slew_target]
utl::info FLW 913 [format "%d drivers with an input pin above the slew target of %s ps" [dict size $slow] \
  $::env(SMC_ECO_SLEW_TARGET_PS)]
if {$worst * 1e12 >= $margin_ps && [dict size $slow] == 0} {
  utl::info FLW 991 [format "hold WNS %.1f ps is within the margin of %d ps; the database passes unchanged" \
    [expr {$worst * 1e12}] $margin_ps]
  write_db $::env(SMC_OUTPUT_ODB)
  exit
}

set pins_before [net_pins $block]
set cells_before [cell_places $block]
remove_fillers
global_route -start_incremental
for {set round 1} {$round <= 3 && [dict size $slow] > 0} {incr round} {
  set sized 0
  dict for {name slew} $slow {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      utl::warn FLW 914 [format "slew %.1f ps on the net of %s (%s), no larger size to take" $slew $name $master]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    utl::info FLW 915 [format "slew %.1f ps on the net of %s: %s to %s" $slew $name $master $bigger]
    incr sized
  }
  # the timer follows each swap on the same extracted wires
  if {$sized == 0} break
  set slow [slow_drivers $block $slew_target]
}
if {[dict size $slow] > 0} {
  utl::warn FLW 916 "[dict size $slow] drivers still have an input pin above the slew target on the extracted wires"
}
report_stage "drivers sized for slew"
repair_timing -hold -hold_margin $margin_ps -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
report_stage "hold repaired by the final wires"
place_changed $block $cells_before
reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_hold_drc $cells_before 0
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
