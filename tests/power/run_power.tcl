source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

set run $::env(SMC_RUN)
foreach file [list $::env(SMC_ODB) $::env(SMC_SDC) $::env(SMC_ACTIVITY)] {
  if {![file readable $file]} {
    puts "idle-power: $run: cannot read $file"
    exit 1
  }
}

# typical corner, as the sign-off power check takes by default
foreach lib $::env(SMC_LIBS) {
  read_liberty $lib
}
read_db $::env(SMC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)

# extracted parasitics of the routed design, else an estimate from placement
if {$::env(SMC_SPEF) ne ""} {
  if {![file readable $::env(SMC_SPEF)]} {
    puts "idle-power: $run: cannot read $::env(SMC_SPEF)"
    exit 1
  }
  read_spef $::env(SMC_SPEF)
  set parasitics "read_spef [file tail $::env(SMC_SPEF)]"
} else {
  source $::env(SMC_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement"
}

# activity
read_vcd -scope $::env(SMC_SCOPE) $::env(SMC_ACTIVITY)
set report $::env(SMC_REPORTS)/$run
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotation_file [open $report.annotation w]
puts -nonewline $annotation_file $annotation
close $annotation_file
if {![regexp {(?n)^vcd\s+(\d+)$} $annotation -> annotated] || ![regexp {(?n)^unannotated\s+(\d+)$} $annotation -> missing]} {
  puts "idle-power: $run: no pin annotated from $::env(SMC_ACTIVITY)"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $missing)}]

# power by group; standard cells are the total less the SRAM macros
report_power -digits 6 > $report.power
set power_file [open $report.power]
set power_text [read $power_file]
close $power_file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "(?n)^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> watts] || ![string is double -strict $watts]} {
    puts "idle-power: $run: no $group line in $report.power"
    exit 1
  }
  set group_mw($group) [expr {$watts * 1e3}]
}
set cells_mw [expr {$group_mw(Total) - $group_mw(Macro)}]

set figures [open $report.figures w]
puts $figures "database $::env(SMC_ODB)"
puts $figures "parasitics $parasitics"
puts $figures "activity $::env(SMC_ACTIVITY)"
puts $figures [format "cells_mw %.4f" $cells_mw]
puts $figures [format "total_mw %.4f" $group_mw(Total)]
puts $figures [format "macro_mw %.4f" $group_mw(Macro)]
puts $figures "annotated_pins $annotated of [expr {$annotated + $missing}]"
close $figures
puts [format "idle-power: %-8s standard cells %.3f mW (total %.3f, SRAM macros %.3f), %d of %d pins annotated (%.1f%%)" \
  $run $cells_mw $group_mw(Total) $group_mw(Macro) $annotated [expr {$annotated + $missing}] $annotated_pct]
puts "idle-power: $run: [file tail $::env(SMC_ACTIVITY)] on $::env(SMC_ODB), parasitics by $parasitics, typical corner"
if {$annotated_pct < $::env(SMC_MIN_ANNOTATED_PCT)} {
  puts [format "idle-power: %s: %.1f%% of pins annotated, %s%% needed" $run $annotated_pct $::env(SMC_MIN_ANNOTATED_PCT)]
  exit 1
}
