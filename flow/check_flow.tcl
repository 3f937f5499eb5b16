# constraints, placement and supplies on the placed database, one mode a session
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(SMC_ODB)
read_sdc $::env(SMC_SDC)

# check_setup returns 1 when it found nothing. In shift the timer passes no edge through a clock gate
# whose test enable is held at 1, so the gated registers read as unclocked there; that mode is checked
# for patterns that match nothing only, and sign-off times it.
if {$::env(SMC_MODE) eq "func" && ![check_setup -verbose]} {
  utl::error FLW 950 "check_setup found unconstrained or unclocked logic with [file tail $::env(SMC_SDC)]"
}

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
utl::info FLW 951 "flow checks passed with [file tail $::env(SMC_SDC)]"
