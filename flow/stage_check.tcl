# Setup and hold of one stage's database in one mode at one corner, in a session of its own, by the placement
# estimate or by a SPEF. A register clock pin without a clock arrival fails the session, as does a missing file.
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl
suppress_message STA 1010

proc fail {message} {
  puts "stage_check: FAIL, $message"
  exit 1
}

foreach file [concat $::env(SMC_ODB) $::env(SMC_SDC) $::env(SMC_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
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

set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $clock_pins] == 0 || [llength $unclocked] > 0} {
  fail "[llength $unclocked] of [llength $clock_pins] register clock pins have no clock arrival, such as\
    [lrange $unclocked 0 2]"
}

set figures {}
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  lappend figures $worst $total $failing
}
lassign $figures setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
set max_slew_violations [sta::max_slew_violation_count]
puts [format "stage_check: %s %s %s (%s): setup WNS %.1f ps TNS %.1f ps %d failing, hold WNS %.1f ps TNS %.1f ps %d failing,\
  %d slew misses, a clock at all %d register clock pins" $::env(SMC_STAGE) $::env(SMC_MODE) $::env(SMC_CORNER) \
  $parasitics $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $max_slew_violations \
  [llength $clock_pins]]
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
