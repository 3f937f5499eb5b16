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

proc extract {name} {
  extract_parasitics -ext_model_file $::env(SMC_RCX_RULES)
  write_spef $::env(SMC_REPORTS)/$name.spef
  read_spef -corner slow $::env(SMC_REPORTS)/$name.spef
  read_spef -corner fast $::env(SMC_REPORTS)/$name.spef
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

# extracted routing of the detailed router
define_process_corner -ext_model_index 0 X
extract 5_3_before
report_stage "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(SMC_REPORTS)/5_3_before_drv.rpt

# where each cell stood, to find the nets whose pins the repair moves
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# slew and capacitance by the extracted wires; the margin covers the sign-off extraction's spread
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 960 "[dict size $touched] nets rerouted after the repair"
global_route -end_incremental -congestion_report_file $::env(SMC_REPORTS)/congestion_repair_route.rpt

if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(SMC_REPORTS)/repair_route_drc.rpt -verbose 1
}
filler_placement $::env(SMC_FILL_CELLS)
check_placement -verbose
global_connect

extract 5_3_after
report_stage "detailed route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(SMC_REPORTS)/5_3_after_drv.rpt
report_design_area
write_db $::env(SMC_OUTPUT_ODB)
