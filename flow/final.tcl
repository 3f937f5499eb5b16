set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl
set output [file dirname $::env(SMC_INPUT_ODB)]

if {$::env(SMC_FINAL_STEP) eq "database"} {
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
  global_connect

  # database, DEF and netlist ahead of extraction, which drops the router's patches
  write_db $output/6_final.odb.partial
  write_def $output/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output/6_final.v
  write_abstract_lef -bloat_occupied_layers $output/smc.lef

  # one extraction rule set serves both corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SMC_RCX_RULES)
  write_spef $output/6_final.spef
  read_spef -corner slow $output/6_final.spef
  read_spef -corner fast $output/6_final.spef

  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "final, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  file rename -force $output/6_final.odb.partial $::env(SMC_OUTPUT_ODB)
} else {
  # timing model of one corner; the board's driving cell stays out of the model's arcs
  foreach lib $::env(SMC_LIBS) {
    read_liberty $lib
  }
  read_db $::env(SMC_INPUT_ODB)
  set constraints [open $::env(SMC_SDC)]
  set model_sdc [open $output/smc_model.sdc w]
  foreach line [split [read $constraints] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $model_sdc $line
    }
  }
  close $constraints
  close $model_sdc
  set ::clock_tree_built 1
  read_sdc $output/smc_model.sdc
  read_spef $::env(SMC_SPEF)
  write_timing_model -library_name smc_$::env(SMC_CORNER) -cell_name smc $::env(SMC_MODEL)
}
