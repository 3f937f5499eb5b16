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
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
source $::env(SMC_PLATFORM)/setRC.tcl
set_dont_use $::env(SMC_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# the routed database's extraction comes from a session of its own: extracting here rewrote the wires,
# and the router then found over 650,000 markers on the unchanged nets
if {$::env(SMC_REPAIR_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SMC_RCX_RULES)
  write_spef $::env(SMC_SPEF)
  exit
}
read_spef -corner slow $::env(SMC_SPEF)
read_spef -corner fast $::env(SMC_SPEF)
report_stage "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(SMC_REPORTS)/5_3_before_drv.rpt

# each net's pins, with the place and cell of each, to find the nets that the repair changes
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

set block [ord::get_db_block]
set before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# a register clock pin that the tree builder hung on a leaf buffer far from it gets a buffer of its own
# beside it, fed from the leaf buffer's input, and clock gates keep their planned place; route 3's core
# reset synchronizer, placed beside the clock root, hung on a leaf 90 um away with 76 ps of clock slew at TT
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_limit [expr {int($::env(SMC_CLOCK_SINK_REACH_UM) * $dbu)}]
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "clkbuf_sink_$sink_buffers"
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set sink_net [odb::dbNet_create $block "clknet_sink_$sink_buffers"]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sink_net
  foreach iterm $far {
    utl::info FLW 962 "[[$iterm getInst] getName]/CLK from [$net getName] to $name"
    $iterm disconnect
    $iterm connect $sink_net
  }
  incr sink_buffers
}
global_connect
utl::info FLW 963 "$sink_buffers clock buffers beside far register clock pins"

# With SMC_SKEW_GOAL_PS set, the tree is balanced again by the extracted wires of the routed database. The tree
# builder balances by placement estimates, and route 9's register skew came out at 95.7 ps at SS against the limit
# of 80: the registers unit's configuration gate (ICGx8DC, 18 leaves, 55 fF) clocked its leaves 280 to 296 ps
# late, while the builder's and FIFO's regions came out 20 to 30 ps early on the registers unit's mean
# (runs/route_9.rst). A leaf buffer whose earliest register clock pin of core_clk arrives more than the goal before
# the latest one gets a delay buffer in front of it, in up to three rounds, each judged by the timer on the
# extracted wires at the slow corner with the late derate (in the SDC's unit, ps). That is not the tree report's
# measure, which takes arrivals midway between early and late in a session of one corner, and the reroute moves
# it too, so the goal keeps a margin. The delay buffers' own short wires are not extracted until the final stage's
# extraction.
if {[info exists ::env(SMC_SKEW_GOAL_PS)] && $::env(SMC_SKEW_GOAL_PS) ne ""} {
  set skew_goal $::env(SMC_SKEW_GOAL_PS)
  set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set skew_buffers 0
  proc leaf_earliest {} {
    set earliest [dict create]
    set latest 0.0
    foreach pin [all_registers -clock_pins -clock core_clk] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref] || $ref eq "fakeregfile_128x64"} continue
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time]} {
        utl::error FLW 902 "no clock arrival at [get_full_name $pin]"
      }
      set latest [expr {max($latest, $time)}]
      set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [[$driver getInst] getName]
      if {![string match clkbuf_* $leaf]} continue
      if {![dict exists $earliest $leaf] || $time < [dict get $earliest $leaf]} {
        dict set earliest $leaf $time
      }
    }
    return [list $latest $earliest]
  }
  for {set round 1} {$round <= 3} {incr round} {
    lassign [leaf_earliest] latest earliest
    set floor [expr {$latest - $skew_goal}]
    set delayed 0
    dict for {name time} $earliest {
      if {$time >= $floor} continue
      set leaf [$block findInst $name]
      set feed [[$leaf findITerm A] getNet]
      lassign [$leaf getLocation] x y
      set delay_name "latency_skew_$skew_buffers"
      set delay [odb::dbInst_create $block $skew_master $delay_name]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block "clknet_$delay_name"]
      $delay_net setSigType CLOCK
      [$leaf findITerm A] disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      [$leaf findITerm A] connect $delay_net
      incr skew_buffers
      incr delayed
    }
    global_connect
    utl::info FLW 901 [format "skew round %d: latest register %.1f ps, %d leaves before %.1f ps delayed" $round \
      $latest $delayed $floor]
    if {$delayed == 0} break
  }
  lassign [leaf_earliest] latest earliest
  set first [tcl::mathfunc::min {*}[dict values $earliest]]
  utl::info FLW 903 [format "skew after %d delay buffers: %.1f ps from the earliest to the latest register, late derate" \
    $skew_buffers [expr {$latest - $first}]]
}

# slew and capacitance by the extracted wires; buffer removal, cloning and pin swaps are left out, so
# the port buffers stay and every changed net has a new or resized cell on it
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 10 -repair_tns 100 -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -verbose

# With SMC_SLEW_TARGET_PS set (plan, Scan), a pin whose slew at either corner is above the target gets its
# driver one size up in its own family and threshold voltage, in up to three rounds: route 6 kept a 303.6 ps slew
# at SS on an AND3x1's net, which repair_design above counted and left (runs/scan_hold_1.rst).
if {[info exists ::env(SMC_SLEW_TARGET_PS)] && $::env(SMC_SLEW_TARGET_PS) ne ""} {
  set slew_target $::env(SMC_SLEW_TARGET_PS)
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
    set best ""
    set best_drive ""
    foreach candidate [[ord::get_db] getLibs] {
      foreach cell [$candidate getMasters] {
        set name [$cell getName]
        if {[dict exists $::dont_use_masters $name]} continue
        if {![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(\w+)$} $name -> other_base other_drive other_fraction other_suffix other_flavour]} continue
        if {$other_base ne $base || $other_flavour ne $flavour} continue
        set value [expr {$other_drive + ($other_fraction eq "" ? 0 : 0.5)}]
        set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
        if {$value > $current && ($best_drive eq "" || $value < $best_drive)} {
          set best $name
          set best_drive $value
        }
      }
    }
    return $best
  }
  for {set round 1} {$round <= 3} {incr round} {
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
      if {$worst > $slew_target} {
        dict set drivers [[$driver getInst] getName] $worst
      }
    }
    if {[dict size $drivers] == 0} break
    set swapped 0
    dict for {name worst} $drivers {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set bigger [next_size $master]
      if {$bigger eq "" || [$inst isDoNotTouch]} {
        utl::warn FLW 955 [format "slew %.1f ps on the net of %s (%s), no larger size to take" $worst $name $master]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      utl::info FLW 954 [format "slew %.1f ps on the net of %s: %s to %s" $worst $name $master $bigger]
      incr swapped
    }
    # the timer follows each swap on the same extracted wires
    if {$swapped == 0} break
  }
}

# only new and resized cells move in legalization; the repair leaves its buffers off the site grid and on
# top of other cells, so those must stay free
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  lappend held $inst
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the wires of every net whose pins changed are taken up and routed again, and so are those of every
# cell beside a new or changed cell, whose vias the new pins may short
set after [net_pins $block]
set changed {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  dict set changed $name 1
}
set margin [expr {int($::env(SMC_REROUTE_MARGIN_UM) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
    break
  }
}
if {[file exists $::env(SMC_ACCESS_NETS)]} {
  set file [open $::env(SMC_ACCESS_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 967 "no net $name, listed in $::env(SMC_ACCESS_NETS)"
    }
    dict set changed $name 1
  }
  close $file
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 960 "$rerouted nets rerouted after the repair"
global_route -end_incremental -congestion_report_file $::env(SMC_REPORTS)/congestion_repair_route.rpt

# the router needs a guide on every net with more than one pin
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 961 "$unguided nets have no route guide after the incremental global route"
}

# fill ahead of the router, as in the detailed route, so that its markers cover the decap cells' metal
filler_placement $::env(SMC_FILL_CELLS)
check_placement -verbose
global_connect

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

# the router stops after ten passes, and the nets on any marker left are taken up and routed afresh, in at
# most three rounds; a marker between special nets or fixed shapes alone has no net to take up and stops the stage
set route_rounds 3
for {set round 1} {$rerouted > 0} {incr round} {
  set report $::env(SMC_REPORTS)/repair_route_drc_$round.rpt
  # The incremental router finds access points only for the pins of the nets that it routes, and stops with
  # DRT-1231 when a marker makes it take up an unchanged net's wire at a pin that has none. A second route in the
  # same session kept a hundred markers that no round cleared, so the pin's net is written to SMC_ACCESS_NETS and
  # the stage stops; the make rule then runs it again, and the net is taken up with the changed nets from the start.
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 10 -output_drc $report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error $message
    }
    set file [open $::env(SMC_ACCESS_NETS) a]
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts $file [$net getName]
      utl::warn FLW 966 "route round $round: $pin has no access point; [$net getName] is taken up from the start next time"
    }
    close $file
    exit 3
  }
  set markers [[$block findMarkerCategory DRC] getMarkerCount]
  set nets [marker_nets $block $report]
  utl::info FLW 964 "route round $round: $markers markers on [llength $nets] nets: [join $nets]"
  if {$markers == 0} break
  if {$round == $route_rounds || [llength $nets] == 0} {
    write_db [file rootname $::env(SMC_OUTPUT_ODB)]-failed.odb
    utl::error FLW 965 "$markers markers remain after route round $round, listed in $report"
  }
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

report_design_area
write_db $::env(SMC_OUTPUT_ODB)

# slack and slew by the repaired wires, extracted after the database is written since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SMC_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(SMC_OUTPUT_ODB)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage "repaired route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(SMC_REPORTS)/5_3_after_drv.rpt
