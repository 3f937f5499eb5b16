# placed timing at the slow corner with the flow's wire estimate
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(SMC_ODB)
read_sdc $::env(SMC_ROOT)/sdc/smc_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(SMC_REPORT) w]
puts $report "clock       setup_wns_ps  setup_tns_ps  failing  hold_wns_ps"
foreach clock {core_clk mac_clk} {
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set count [llength $failing]

  # each search frees the paths of the one before
  set worst [get_property [find_timing_paths -path_group $clock -path_delay max] slack]
  set hold [get_property [find_timing_paths -path_group $clock -path_delay min] slack]
  puts $report [format "%-10s  %12.1f  %12.1f  %7d  %11.1f" $clock $worst $tns $count $hold]
}
close $report

foreach clock {core_clk mac_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
}
report_checks -path_group {path delay} -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns
report_wns
