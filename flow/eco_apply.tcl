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

# each net's pins, with the place and cell of each, to find the nets that an edit changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# the cells of the base, by the COMPONENTS section of its DEF
proc base_cell_names {def} {
  set names {}
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS } $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  if {!$inside || [dict size $names] == 0} {
    utl::error FLW 990 "no components read from $def"
  }
  return $names
}

# marks or clears do-not-touch on the base's cells and on the nets whose pins are all on base cells
proc hold_base {block base_cells flag} {
  set cells 0
  set nets 0
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
      $inst setDoNotTouch $flag
      incr cells
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set base 1
    foreach iterm [$net getITerms] {
      if {![dict exists $base_cells [[$iterm getInst] getName]]} {
        set base 0
        break
      }
    }
    if {$base} {
      $net setDoNotTouch $flag
      incr nets
    }
  }
  return [list $cells $nets]
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# only cells that are new, resized or moved by the repair are legalized; the repair leaves its buffers off
# the site grid and on top of other cells
# A changed cell keeps one free site at each side. Abutting an unchanged cell, it can leave that cell's pin with no
# access point, and the router then stops (DRT-1231) when it reroutes the pin's net.
proc place_changed {block before} {
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend changed $inst
    }
  }

  # by database instance, since the names of new cells hold escaped brackets that name lookup reads again
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# signal nets named by the router's marker report, a pin or a cell standing for the nets on it
proc marker_nets {block report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^([a-z]+):(.+)$} $source -> type name]} continue
      set nets {}
      switch $type {
        net {
          lappend nets [$block findNet $name]
        }
        iterm {
          lappend nets [[$block findITerm $name] getNet]
        }
        bterm {
          lappend nets [[$block findBTerm $name] getNet]
        }
        inst {
          foreach iterm [[$block findInst $name] getITerms] {
            lappend nets [$iterm getNet]
          }
        }
      }
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  close $file
  return [lsort [dict keys $names]]
}

# the pin of the router's last DRT-1231 in its output
proc no_access_pin {output} {
  set pin ""
  foreach line [split $output "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  return $pin
}

# Signal nets on the cells that abut a new, resized or moved cell in its row. The router can find no access
# point on such a cell's pin while the pin's old wire stays (DRT-1231), so these nets are routed afresh too.
proc neighbour_nets {block before} {
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] $inst]
    dict lappend rows [$box yMin] $entry
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $entry [$box yMin]
    }
  }
  set nets {}
  foreach {entry y} $changed {
    lassign $entry low high
    foreach other [dict get $rows $y] {
      lassign $other other_low other_high inst
      if {$other_high < $low - $margin || $other_low > $high + $margin} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Every signal wire is taken up, and the clock tree's wires stay. The router reroutes the whole block from
# its guides in any case; with only the changed nets taken up it stopped three times on a pin of an untouched
# cell that old wires left with no access point (DRT-1231).
proc take_up_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The wires of every net whose pins changed are taken up and routed again, with the fill in place so that
# the router sees the decap cells' metal; with whole set, every signal wire is. The router stops after ten
# passes, since its last passes only wander around a few markers, and the nets on the remaining markers are
# routed afresh, three rounds at most. A round that stops on a pin with no access point takes up every
# signal wire for the next.
proc reroute_changed {block before stem cells_before whole} {
  set after [net_pins $block]
  set rerouted {}
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    dict set rerouted $name 1
  }
  set changed [dict size $rerouted]
  foreach name [neighbour_nets $block $cells_before] {
    dict set rerouted $name 1
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $rerouted]
  utl::info FLW 970 "$rerouted nets rerouted, $changed of them with changed pins and the rest beside changed cells"
  if {$whole} {
    utl::info FLW 988 "every signal wire taken up: [expr {[take_up_signal_wires $block] }] more nets"
  }
  global_route -end_incremental

  # the router needs a guide on every net with more than one pin
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 971 "$unguided nets have no route guide after the incremental global route"
  }

  filler_placement $::env(SMC_FILL_CELLS)
  check_placement -verbose
  global_connect

  for {set round 1} {$rerouted > 0} {incr round} {
    set report ${stem}_$round.rpt
    set ::route_output ""
    set route [list detailed_route -droute_end_iter 10 -output_drc $report -verbose 1]
    if {[catch {tee -variable ::route_output $route} message]} {
      # a pin that the router found no access point for: its net is routed afresh in the next round
      set pin [no_access_pin $::route_output]
      if {$pin eq "" || $round == 3} {
        error $message
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "$message: pin $pin not found"
      }
      set net [$iterm getNet]
      if {!$whole} {
        set whole 1
        utl::warn FLW 987 "route round $round stopped on $pin, which had no access point; every signal wire is taken up: [take_up_signal_wires $block] nets"
        continue
      }
      utl::warn FLW 987 "route round $round stopped on $pin, which had no access point; net [$net getName] is routed afresh"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    set markers [[$block findMarkerCategory DRC] getMarkerCount]
    set nets [marker_nets $block $report]
    utl::info FLW 984 "route round $round: $markers markers on [llength $nets] nets: [join $nets]"
    if {$markers == 0} break
    if {$round == 3 || [llength $nets] == 0} {
      write_db [file rootname $::env(SMC_OUTPUT_ODB)]-failed.odb
      utl::error FLW 985 "$markers markers remain after route round $round, listed in $report"
    }
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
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
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
source $::env(SMC_PLATFORM)/setRC.tcl
set_dont_use $::env(SMC_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set pins_before [net_pins $block]
set cells_before [cell_places $block]
set step $::env(SMC_ECO_STEP)

if {$step eq "repair"} {
  read_spef -corner slow $::env(SMC_SPEF)
  read_spef -corner fast $::env(SMC_SPEF)
  report_stage "edited and routed"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(SMC_REPORTS)/eco_before_repair_drv.rpt

  remove_fillers
  global_route -start_incremental

  # slew, capacitance and hold by the extracted wires; no buffer is removed and no gate cloned, so the
  # base's cells stay as they are but for size
  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # Setup by the extracted wires, on the change's own cells only: every cell of the base and every net
  # whose pins are all on base cells is held, so the repair sizes and buffers only what the change added.
  # The edit step cannot judge setup, since its new nets have no wires yet.
  set base_cells [base_cell_names $::env(SMC_BASE_DEF)]
  set held [hold_base $block $base_cells 1]
  utl::info FLW 989 "setup repair holds [lindex $held 0] base cells and [lindex $held 1] base nets"
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
  hold_base $block $base_cells 0
  report_stage "setup repaired on the change's cells"

  repair_timing -hold -hold_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
  report_stage "hold repaired"

  place_changed $block $cells_before
  reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_repair_drc $cells_before 0
  report_design_area
  write_db $::env(SMC_OUTPUT_ODB)
  exit
}

remove_fillers
global_route -start_incremental

# the edits: new nets, then scan flops, gates and rewired endpoints as the cone comparison lists them
proc edit_net {number} {
  global block
  set name "eco_net_$number"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# a reference names a new net, the net on a pin of the database, a port's net or a constant; each
# constant gets a tie cell of its own, beside its load
set ties 0
proc reference_net {reference load} {
  global block db ties
  lassign $reference kind first second
  switch $kind {
    net {
      return [edit_net $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 972 "no instance $first in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_pin_net_[$inst getName]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
    const {
      set master [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set pin [expr {$first ? "H" : "L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_$ties"]
      set net [odb::dbNet_create $block "eco_tie_net_$ties"]
      [$tie findITerm $pin] connect $net
      dict set ::tie_loads $tie $load
      incr ties
      return $net
    }
  }
  utl::error FLW 973 "unknown reference $reference"
}

set edits [open $::env(SMC_EDITS)]
set lines [split [string trim [read $edits]] \n]
close $edits

set new_insts {}
set new_flops {}
set tie_loads {}
set rewired {}
set removed {}
foreach line $lines {
  if {$line eq ""} continue
  set kind [lindex $line 0]
  switch $kind {
    flop {
      lassign $line kind name master source connections
      # the base swaps every DFFHQN for its scan twin SDFH, which has QN only as well
      if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        set master SDFHx${drive}_ASAP7_75t_$flavour
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 974 "cannot create $name ($master)"
      }
      foreach {pin reference} [concat {*}$connections] {
        [$inst findITerm $pin] connect [reference_net $reference $inst]
      }
      lappend new_insts $inst
      lappend new_flops [list $inst $source]
    }
    cell {
      lassign $line kind name master connections
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 974 "cannot create $name ($master)"
      }
      foreach {pin reference} [concat {*}$connections] {
        [$inst findITerm $pin] connect [reference_net $reference $inst]
      }
      lappend new_insts $inst
    }
    connect {
      lassign $line kind name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [reference_net $reference [$iterm getInst]]
      if {$old ne "NULL"} {
        lappend rewired $old
      }
    }
    port {
      lassign $line kind port reference
      set bterm [$block findBTerm $port]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect [reference_net $reference NULL]
      lappend rewired $old
    }
    remove {
      lappend removed [lindex $line 1]
    }
    default {
      utl::error FLW 973 "unknown edit: $line"
    }
  }
}
foreach tie [dict keys $tie_loads] {
  lappend new_insts $tie
}
utl::info FLW 975 "[llength $new_insts] cells added, [llength $new_flops] of them registers, [llength $rewired] pins rewired"

# each new cell starts at the middle of the placed cells and pins that it connects to, taken in rounds
# so that cells between new cells follow their neighbours; the legalizer then finds their rows
set unplaced $new_insts
set placed {}
for {set round 0} {$round < 50 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    if {[dict exists $tie_loads $inst]} {
      set others [list [dict get $tie_loads $inst]]
    } else {
      # the driver of each input and the loads of each output
      set others {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          if {$other ne $iterm && ($output || [$other isOutputSignal])} {
            lappend others [$other getInst]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    foreach other $others {
      if {$other eq $inst} continue
      if {[lsearch -exact $new_insts $other] >= 0 && ![dict exists $placed $other]} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  utl::error FLW 976 "[llength $unplaced] new cells connect to nothing placed"
}

# clock tree sinks below a clock gate or a clock port, by net; other clock gates start branches of their own
proc leaf_nets {net} {
  set leaves {}
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves $net $sinks
    }
  }
  return $leaves
}

# scan chains, traced from each scan input through buffers; each flop's chain and each chain's length
proc chain_successors {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      }
    }
  }
  return $found
}

set chain_of {}
set chain_length {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next [chain_successors $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $chain_of [$flop getName]]} {
      utl::error FLW 977 "chain $index loops at [$flop getName]"
    }
    dict set chain_of [$flop getName] $index
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $index $length
}
set limit $::env(SMC_CHAIN_LIMIT)
utl::info FLW 978 "scan chains before the change: [dict values $chain_length]"

# a new flop hangs on the leaf net of the nearest flop of its clock gate, and enters that flop's chain
# just ahead of it, so that no chain gains a new end
foreach entry $new_flops {
  lassign $entry inst source
  lassign $source kind name
  if {$kind eq "gate"} {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLW 979 "no clock gate $name for [$inst getName]"
    }
    set root [[$gate findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $name] getNet]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach {net sinks} [leaf_nets $root] {
    foreach sink $sinks {
      if {![dict exists $chain_of [$sink getName]]} continue
      set chain [dict get $chain_of [$sink getName]]
      if {[dict get $chain_length $chain] >= $limit} continue
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $net $sink]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "no leaf of $name with a chain that has room for [$inst getName]"
  }
  lassign $best net neighbour
  [$inst findITerm CLK] connect $net
  # the scan enable tree's leaf nets are dont_touch (flow/scan_enable.tcl) and take the added flop all the same
  set enable_net [[$neighbour findITerm SE] getNet]
  set held [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  [$inst findITerm SE] connect $enable_net
  $enable_net setDoNotTouch $held
  set scan_input [$neighbour findITerm SI]
  [$inst findITerm SI] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  set chain [dict get $chain_of [$neighbour getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  utl::info FLW 981 [format "%s: clock %s, chain %d ahead of %s, %.1f um away" [$inst getName] [$net getName] \
    $chain [$neighbour getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# registers that the change removes leave their chains closed behind them
foreach name $removed {
  set inst [$block findInst $name]
  set next [chain_successors [[$inst findITerm QN] getNet]]
  if {[llength $next] == 1} {
    set scan_input [[lindex $next 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm SI] getNet]
  } else {
    # the chain's last flop: its scan output takes the one before
    set qn [[$inst findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]] && [[[$load findITerm Y] getNet] getBTermCount] > 0} {
        $iterm disconnect
        $iterm connect [[$inst findITerm SI] getNet]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend rewired [$iterm getNet]
    }
  }
  if {[dict exists $chain_of $name]} {
    dict incr chain_length [dict get $chain_of $name] -1
  }
  odb::dbInst_destroy $inst
  utl::info FLW 982 "$name removed"
}
utl::info FLW 978 "scan chains after the change: [dict values $chain_length]"

# dead gates: a cell whose outputs drive nothing goes, and then its drivers are looked at again; flops,
# clock gates, SRAMs and the tree's cells and loads stay
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {$net ne "NULL" && ([$net getBTermCount] > 0 || [$net getITermCount] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept 0
set emptied {}
set nets [lsort -unique [lmap net $rewired {$net getName}]]
while {[llength $nets] > 0} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![sweepable $inst]} continue
      set touched {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
          lappend touched [$pin_net getName]
        }
      }
      utl::info FLW 986 "[$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
      odb::dbInst_destroy $inst
      incr swept
      foreach pin_net $touched {
        lappend next $pin_net
        dict set emptied $pin_net 1
      }
    }
  }
  set nets [lsort -unique $next]
}
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 983 "$swept dead cells removed"

global_connect

# A first hold repair takes the base's extraction for the nets it has; the placement's wire estimate put
# every path of the base 25 ps out at the fast corner and drew 335 hold buffers. New nets have no wires
# here, which errs to the safe side for hold.
read_spef -corner slow $::env(SMC_BASE_SPEF)
read_spef -corner fast $::env(SMC_BASE_SPEF)
report_stage "edited, base extraction"
repair_timing -hold -hold_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
report_stage "edited and repaired, base extraction"

place_changed $block $cells_before
reroute_changed $block $pins_before $::env(SMC_REPORTS)/eco_route_drc $cells_before 1
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
