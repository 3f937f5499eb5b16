set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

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

proc report_stage {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# signals on M2 to M7, the tree on M4 to M7; M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$::env(SMC_ROUTE_STEP) eq "global"} {
  # The region tree's trunk, from the pins through the region gates to the region drivers' nets, can take
  # double width and double spacing on the clock layers. Route 6's first try with the rule stalled at 38 markers,
  # every one on a trunk net (RECTONLY corners on M4 and M5, and the MAC clock's wide wire beside the west pins),
  # so it is off by default (runs/clock_power_3.rst).
  if {$::env(SMC_TREE) eq "region" && $::env(SMC_TRUNK_NDR) eq "1"} {
    set tech [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach name {M4 M5 M6 M7} {
      set layer [$tech findLayer $name]
      lappend widths $name [expr {2.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
      lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set trunk_nets 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set trunk [expr {[$net getName] in {core_clk mac_clk}}]
      } else {
        set name [[$driver getInst] getName]
        set trunk [expr {[regexp {^(clkbuf_(root|trunk|region)_|latency_)} $name] || [string match *u_unit_gate* $name]}]
      }
      if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
      }
    }
    utl::info FLW 957 "$trunk_nets trunk nets with double width and spacing"
  }

  # margins cover the detailed route: the extracted wire capacitance of route 3's nets ran 1.05 times the
  # global-route estimate at the median and 1.29 at the 90th percentile, and its hold at FF fell 13 ps from
  # here to the routed database; the post-route repair takes the rest (runs/route_4.rst)
  set slew_margin 30
  set hold_margin 20
  global_route -congestion_report_file $::env(SMC_REPORTS)/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage "global route"

  # repair on the routed estimate, rerouting what it changed; the scan enable tree is constant in this
  # mode, so its case analysis is lifted for the design repair, which would otherwise skip its nets
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  set_case_analysis 0 [get_ports scan_en]
  if {$::env(SMC_SCAN) eq "tree"} {
    # scan inputs to their own margin after the functional paths (plan, Scan), as at the clock tree stage
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
    repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose
    unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
    repair_timing -hold -hold_margin $::env(SMC_SCAN_HOLD_MARGIN) -verbose
  } else {
    repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin -repair_tns 100 -verbose
  }
  # the timing repair's rebuffering and resizing make nets and loads that the design repair above
  # never saw; route 2 ended with 110 slew misses at SS after routing (runs/route_2.rst)
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(SMC_REPORTS)/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_stage "global route after repair"

  # the incremental route detours new nets around crowded places, which the repair above estimated
  # straight; route 3 left 88 slew misses of up to 595 ps on such nets, so the design repair runs
  # again on the rerouted estimate until it finds nothing
  for {set round 1} {$round <= 3} {incr round} {
    unset_case_analysis [get_ports scan_en]
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 952 "design repair round $round: $violations slew and capacitance misses on the global route"
    if {$violations == 0} {
      set_case_analysis 0 [get_ports scan_en]
      break
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  report_stage "global route after design repair"
  report_check_types -max_slew -max_capacitance -violators > $::env(SMC_REPORTS)/5_1_drv.rpt

  # detailed routing starts only near timing closure
  set floor $::env(SMC_ROUTE_WNS_FLOOR_PS)
  set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_design_area
  if {$worst < $floor} {
    write_db [file rootname $::env(SMC_OUTPUT_ODB)]-failed.odb
    utl::error FLW 951 [format "setup WNS %.1f ps at global route is below %.1f ps" $worst $floor]
  }

  # ASAP7 has no antenna rules, so this is expected to find nothing
  repair_antennas -iterations 5 -ratio_margin 20

  # fill before detailed routing, so the router sees every cell
  filler_placement $::env(SMC_FILL_CELLS)
  check_placement -verbose
  global_connect
  write_db $::env(SMC_OUTPUT_ODB)
} else {
  detailed_route -output_drc $::env(SMC_REPORTS)/route_drc.rpt -output_maze $::env(SMC_REPORTS)/maze.log \
    -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $::env(SMC_REPORTS)/antenna.rpt
  write_db $::env(SMC_OUTPUT_ODB)
}
