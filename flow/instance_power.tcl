# Power of each instance at the typical corner with one activity file, as make idle-power computes its groups
# (tests/power/run_power.tcl): the database, the functional constraints, the extraction (or the placement
# estimate when SMC_SPEF is empty) and a VCD read at SMC_SCOPE. Writes instance, cell, internal, switching,
# leakage and total power in W, one instance a line, to SMC_OUT. A missing file ends the session with status 1.
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

foreach file [list $::env(SMC_ODB) $::env(SMC_SDC) $::env(SMC_ACTIVITY)] {
  if {![file readable $file]} {
    puts "instance_power: cannot read $file"
    exit 1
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
    puts "instance_power: cannot read $::env(SMC_SPEF)"
    exit 1
  }
  read_spef $::env(SMC_SPEF)
} else {
  source $::env(SMC_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_vcd -scope $::env(SMC_SCOPE) $::env(SMC_ACTIVITY)
set table [open $::env(SMC_OUT).partial w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  incr count
}
close $table
if {$count == 0} {
  puts "instance_power: no instances"
  exit 1
}
file rename -force $::env(SMC_OUT).partial $::env(SMC_OUT)
puts "instance_power: $count instances with [file tail $::env(SMC_ACTIVITY)]"
