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
proc arrival {pin {clock core_clk}} {
  set times {}
  foreach side {min max} {
    set extreme ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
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

set failed [expr {$skew > $skew_limit || $insertion > $insertion_limit}]

# Chains in the tree's order (plan, Scan): each chain enters each of its leaves once, and every crossing from one
# leaf to another is listed by how much of the clock path the two flops share, with its skew (capture less launch)
# at this corner.
if {$::env(SMC_SCAN_ORDER) eq "tree"} {
  set block [ord::get_db_block]
  proc driver_inst {net} {
    if {$net eq "NULL"} {
      return "NULL"
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  # the leaf, branch and region above a register clock pin
  proc clock_place {inst} {
    set leaf ""
    set branch ""
    set region ""
    set net [[$inst findITerm CLK] getNet]
    while {[set cell [driver_inst $net]] ne "NULL"} {
      set name [$cell getName]
      if {$leaf eq "" && ([string match clkbuf_leaf_* $name] || [string match clkbuf_eco_sink_* $name])} {
        set leaf $name
      } elseif {$leaf ne "" && $branch eq "" && ([string match ICG* [[$cell getMaster] getName]] || \
                [string match clkbuf_balance_* $name])} {
        set branch $name
      } elseif {[string match clkbuf_region_* $name]} {
        set region $name
        break
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return [list $leaf $branch $region]
  }
  # the flop that drives a scan input, past buffers, or "" for a port
  proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    while {[set cell [driver_inst $net]] ne "NULL" && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    }
    if {$cell ne "NULL" && [string match SDFH* [[$cell getMaster] getName]]} {
      return $cell
    }
    if {$cell eq "NULL" && [llength [$net getBTerms]] > 0} {
      return ""
    }
    puts "tree_report: the scan input of [$inst getName] comes from neither a scan flop nor a port"
    exit 1
  }
  set next [dict create]
  set firsts {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set source [scan_source $inst]
    if {$source eq ""} {
      lappend firsts $inst
    } else {
      if {[dict exists $next [$source getName]]} {
        puts "tree_report: [$source getName] drives two scan inputs"
        exit 1
      }
      dict set next [$source getName] $inst
    }
  }
  set crossings [dict create branch {} region {} clock {}]
  set reentered {}
  set covered 0
  foreach first $firsts {
    set chain [list $first]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    incr covered [llength $chain]
    set places [lmap inst $chain {clock_place $inst}]
    set runs 0
    set previous ""
    foreach place $places {
      if {[lindex $place 0] ne $previous} {
        incr runs
      }
      set previous [lindex $place 0]
    }
    set leaves [llength [lsort -unique [lmap place $places {lindex $place 0}]]]
    if {$runs != $leaves} {
      lappend reentered "[[lindex $chain 0] getName] ([expr {$runs - $leaves}] re-entries)"
    }
    for {set index 1} {$index < [llength $chain]} {incr index} {
      lassign [lindex $places [expr {$index - 1}]] launch_leaf launch_branch launch_region
      lassign [lindex $places $index] capture_leaf capture_branch capture_region
      if {$launch_leaf eq $capture_leaf} continue
      set relation [expr {$launch_branch eq $capture_branch ? "branch" : ($launch_region eq $capture_region ? "region" : "clock")}]
      set launch [lindex $chain [expr {$index - 1}]]
      set capture [lindex $chain $index]
      set clock [expr {[string match mac_clk* [[lindex $chain 0] getName]] ? "mac_clk" : "core_clk"}]
      set times {}
      foreach inst [list $launch $capture] {
        set name [string map {\\ ""} "[$inst getName]/CLK"]
        set time [arrival [get_pins $name] core_clk]
        if {$time eq ""} {
          set time [arrival [get_pins $name] mac_clk]
        }
        if {$time eq ""} {
          puts "tree_report: no clock arrival at $name"
          exit 1
        }
        lappend times $time
      }
      dict lappend crossings $relation [list [expr {[lindex $times 1] - [lindex $times 0]}] [$launch getName] [$capture getName]]
    }
  }
  if {$covered != $flops} {
    puts "tree_report: chains from the scan ports hold $covered of $flops scan flops"
    exit 1
  }
  set report [open $::env(SMC_REPORT) a]
  foreach channel [list stdout $report] {
    puts $channel [format "scan chains: %d from the ports, %d scan flops, each chain entering each of its leaves once: %s" \
      [llength $firsts] $flops [expr {[llength $reentered] == 0 ? "yes" : "no, [join $reentered {, }]"}]]
    dict for {relation entries} $crossings {
      if {[llength $entries] == 0} {
        puts $channel [format "%-34s %10d" "crossings within a $relation" 0]
        continue
      }
      set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
      puts $channel [format "%-34s %10d  latest capture %.1f ps after its launch, %s to %s" \
        [expr {$relation eq "clock" ? "crossings between regions" : "crossings within a $relation"}] \
        [llength $entries] {*}$worst]
    }
  }
  close $report
  if {[llength $reentered] > 0} {
    set failed 1
  }
}

if {$failed} {
  puts "tree_report: FAIL at the $corner corner"
  exit 1
}
puts "tree_report: pass at the $corner corner"
