source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

# one corner a session, so no arrival mixes corners
set corner $::env(SMC_CORNER)
foreach lib $::env(SMC_LIBS) {
  read_liberty $lib
}
read_db $::env(SMC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)

# extracted parasitics; a placed database without wires is estimated only when asked for by name
if {$::env(SMC_SPEF) ne ""} {
  read_spef $::env(SMC_SPEF)
  set parasitics "extracted from [file tail $::env(SMC_SPEF)]"
} elseif {[info exists ::env(SMC_ESTIMATE)] && $::env(SMC_ESTIMATE) eq "placement"} {
  source $::env(SMC_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  puts "tree_report: no parasitics given"
  exit 1
}

# arrivals are searched only once a timing update has run
report_worst_slack -max

# rising arrival of core_clk at a clock pin in ps, midway between the early and the late arrival, which
# takes the 5% derates of the constraints back out
proc arrival {pin} {
  set times {}
  foreach side {min max} {
    set extreme ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$extreme eq "" || [tcl::mathfunc::$side $time $extreme] != $extreme} {
          set extreme $time
        }
      }
      $paths finish
    }
    if {$extreme eq ""} {
      return ""
    }
    lappend times $extreme
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# sinks: register clock pins and SRAM clock pins; clock gates pass the clock on
set registers {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell eq "fakeregfile_128x64"} continue
  set time [arrival $pin]
  if {$time eq ""} {
    puts "tree_report: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend registers [list [get_full_name $pin] $time]
}
set srams {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {rclk wclk}} continue
  set time [arrival $pin]
  if {$time eq ""} continue
  lappend srams [list [get_full_name $pin] $time]
}
if {[llength $registers] < 1000 || [llength $srams] < 20} {
  puts "tree_report: [llength $registers] register and [llength $srams] SRAM sinks found on core_clk"
  exit 1
}

proc spread {sinks} {
  set times [lsort -real -index 1 $sinks]
  set total 0.0
  foreach sink $times {
    set total [expr {$total + [lindex $sink 1]}]
  }
  return [list [lindex $times 0] [lindex $times end] [expr {$total / [llength $times]}]]
}
lassign [spread $registers] earliest latest mean
lassign [spread $srams] sram_earliest sram_latest sram_mean
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set insertion [expr {max([lindex $latest 1], [lindex $sram_latest 1])}]
set skew_limit $::env(SMC_SKEW_LIMIT_PS)
set insertion_limit $::env(SMC_INSERTION_LIMIT_PS)

set report [open $::env(SMC_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "core_clk tree at the $corner corner, parasitics $parasitics, arrivals midway between early and late"
  puts $channel [format "%-34s %10s" item ps]
  puts $channel [format "%-34s %10d" "register sinks" [llength $registers]]
  puts $channel [format "%-34s %10.1f  %s" "earliest register" [lindex $earliest 1] [lindex $earliest 0]]
  puts $channel [format "%-34s %10.1f  %s" "latest register" [lindex $latest 1] [lindex $latest 0]]
  puts $channel [format "%-34s %10.1f" "mean register" $mean]
  puts $channel [format "%-34s %10.1f  limit %s" "register skew" $skew $skew_limit]
  puts $channel [format "%-34s %10d" "SRAM clock pins" [llength $srams]]
  puts $channel [format "%-34s %10.1f  %s" "earliest SRAM" [lindex $sram_earliest 1] [lindex $sram_earliest 0]]
  puts $channel [format "%-34s %10.1f  %s" "latest SRAM" [lindex $sram_latest 1] [lindex $sram_latest 0]]
  puts $channel [format "%-34s %10.1f" "SRAM lead on register mean" [expr {$mean - $sram_mean}]]
  puts $channel [format "%-34s %10.1f  limit %s" "insertion delay" $insertion $insertion_limit]
}
close $report

if {$skew > $skew_limit || $insertion > $insertion_limit} {
  puts "tree_report: FAIL at the $corner corner"
  exit 1
}
puts "tree_report: pass at the $corner corner"
