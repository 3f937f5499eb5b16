# Scan chains in the clock tree's order (plan, Scan), sourced by flow/clock.tcl once the region tree is built and
# balanced and before any repair. Placement stitched the chains by location; they are stitched again here from
# the tree:
# - chain 0 holds the mac_clk flops and chains 1 to 15 the core_clk flops, split evenly;
# - the flops of one leaf buffer stand together, in a nearest-neighbour walk from where the chain enters the leaf;
# - the leaves of one gated branch (clock gate or balance buffer) stand together, latest arrival first, and the
#   branches of a region likewise, so that where a chain crosses to another leaf its capture clock comes no later
#   than its launch clock, as far as the tree's balance allows;
# - regions follow one another from west to east.
# Needs from flow/clock.tcl: the dict region_leaves and the proc leaf_arrival (slow corner, placement estimate).

set chain_block [ord::get_db_block]

proc chain_driver_inst {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# the gated branch above a leaf: the first clock gate or balance buffer, past any delay buffers
proc chain_branch {leaf} {
  set inst [$::chain_block findInst $leaf]
  while {1} {
    set inst [chain_driver_inst [[$inst findITerm A] getNet]]
    if {$inst eq "NULL"} {
      utl::error FLW 990 "no branch above leaf $leaf"
    }
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_balance_* $name]} {
      return $name
    }
    if {![string match latency_* $name]} {
      utl::error FLW 991 "leaf $leaf hangs on $name, neither a gate nor a balance or delay buffer"
    }
  }
}

proc chain_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::chain_block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# a net left without loads loses its driving buffer, and so on upwards; flops and the scan-in buffers stay
proc chain_prune {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [chain_driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || \
        [string match scan_in_buffer_* [$driver getName]] || [$driver isDoNotTouch]} return
    set input [[$driver findITerm A] getNet]
    # a port's own buffer stays
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} return
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::chain_pruned
    set net $input
  }
}

# ends of chain i: the output of the buffer on scan_in[i], and the input pin of the buffers that drive
# scan_out[i] and nothing else
proc chain_start_net {index} {
  set net [[$::chain_block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 989 "scan_in\[$index\] has no buffer"
}

proc chain_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc chain_end_pin {index} {
  set net [[$::chain_block findBTerm "scan_out\[$index\]"] getNet]
  set pin ""
  while {[chain_sinks $net] == 1} {
    set driver [chain_driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    utl::error FLW 992 "scan_out\[$index\] has no buffer of its own to drive it"
  }
  return $pin
}

# flops by clock and leaf
set mac_names [dict create]
foreach cell [all_registers -clock mac_clk -edge_triggered] {
  dict set mac_names [[sta::sta_to_db_inst $cell] getName] 1
}
set leaf_flops [dict create]
set chain_flops 0
foreach inst [$chain_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [chain_driver_inst [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    utl::error FLW 993 "[$inst getName] is not on a leaf buffer"
  }
  dict lappend leaf_flops [$leaf getName] $inst
  incr chain_flops
}

# Leaves in chain order, for one clock's regions. Within a region the branches come latest first, and within a
# branch the leaves. Regions follow from west to east, each in that order or reversed, whichever costs less: a step
# from one leaf to the next costs its capture clock's lateness on its launch clock beyond SMC_CROSSING_FREE_PS
# (slow corner, placement estimate, in ps), which a scan input between neighbours meets without a hold cell.
proc chain_cost {arrivals previous} {
  set cost 0.0
  foreach arrival $arrivals {
    if {$previous ne ""} {
      set cost [expr {$cost + max(0.0, $arrival - $previous - $::env(SMC_CROSSING_FREE_PS))}]
    }
    set previous $arrival
  }
  return $cost
}

proc chain_leaf_order {regions} {
  set keyed {}
  foreach region $regions {
    set xs {}
    set branches [dict create]
    foreach leaf [dict get $::region_leaves $region] {
      if {![dict exists $::leaf_flops $leaf]} continue
      lassign [leaf_arrival $leaf] arrival sinks
      dict lappend branches [chain_branch $leaf] [list $leaf $arrival]
      lappend xs [lindex [[$::chain_block findInst $leaf] getLocation] 0]
    }
    if {[llength $xs] == 0} continue
    set ordered {}
    dict for {branch leaves} $branches {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $leaves {lindex $entry 1}]] / [llength $leaves]}]
      lappend ordered [list $mean [lsort -real -decreasing -index 1 $leaves]]
    }
    set leaves {}
    foreach entry [lsort -real -decreasing -index 0 $ordered] {
      lappend leaves {*}[lindex $entry 1]
    }
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $leaves]
  }
  set order {}
  set previous ""
  set reversed 0
  foreach entry [lsort -real -index 0 $keyed] {
    set leaves [lindex $entry 1]
    set forward [lmap leaf $leaves {lindex $leaf 1}]
    if {[chain_cost [lreverse $forward] $previous] < [chain_cost $forward $previous]} {
      set leaves [lreverse $leaves]
      incr reversed
    }
    lappend order {*}[lmap leaf $leaves {lindex $leaf 0}]
    set previous [lindex $leaves end 1]
  }
  utl::info FLW 988 "[llength $keyed] regions in chain order, $reversed of them reversed"
  return $order
}

# the flops of each leaf in a nearest-neighbour walk from the previous flop
proc chain_flop_order {leaves} {
  set order {}
  set last ""
  foreach leaf $leaves {
    set left [dict get $::leaf_flops $leaf]
    if {$last eq ""} {
      lassign [[$::chain_block findInst $leaf] getLocation] last_x last_y
    } else {
      lassign [$last getLocation] last_x last_y
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set last [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $last
      lassign [$last getLocation] last_x last_y
    }
  }
  return $order
}

# a chain never ends on a synchronizer's first stage, which would then drive a port
proc chain_away_from_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 994 "chain of synchronizer stages only"
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

set mac_regions {}
set core_regions {}
foreach region [dict keys $region_leaves] {
  if {[string match mac_clk_* $region]} {
    lappend mac_regions $region
  } else {
    lappend core_regions $region
  }
}
estimate_parasitics -placement
set mac_order [chain_flop_order [chain_leaf_order $mac_regions]]
set core_order [chain_flop_order [chain_leaf_order $core_regions]]
foreach inst $mac_order {
  if {![dict exists $mac_names [$inst getName]]} {
    utl::error FLW 995 "[$inst getName] is on a mac_clk leaf but not clocked by mac_clk"
  }
}
if {[llength $mac_order] + [llength $core_order] != $chain_flops} {
  utl::error FLW 996 "[expr {[llength $mac_order] + [llength $core_order]}] flops ordered of $chain_flops"
}

set chain_count $::env(SMC_SCAN_CHAINS)
set chain_limit $::env(SMC_CHAIN_LENGTH)
set chains [list [chain_away_from_end $mac_order]]
set per_chain [expr {int(ceil(double([llength $core_order]) / ($chain_count - 1)))}]
for {set index 0} {$index < $chain_count - 1} {incr index} {
  lappend chains [chain_away_from_end [lrange $core_order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
}
foreach chain $chains {
  if {[llength $chain] > $chain_limit || [llength $chain] == 0} {
    utl::error FLW 997 "scan chain of [llength $chain] flops, limit $chain_limit"
  }
}

# the chains' ends, before any net is pruned
set starts {}
set ends {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend starts [chain_start_net $index]
  lappend ends [chain_end_pin $index]
}

# every scan input and chain end is taken off its net, and buffers left driving nothing go
set chain_pruned 0
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
}
foreach pin $ends {
  lappend old_nets [[$pin getNet] getName]
  $pin disconnect
}
foreach name [lsort -unique $old_nets] {
  set net [$chain_block findNet $name]
  if {$net ne "NULL"} {
    chain_prune $net
  }
}

set report [open $::env(SMC_REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [lindex $starts $index]
  set leaves {}
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [chain_output_net $inst]
    lappend leaves [[chain_driver_inst [[$inst findITerm CLK] getNet]] getName]
  }
  [lindex $ends $index] connect $previous
  set entered [llength [lsort -unique $leaves]]
  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] leaves $entered"
  incr index
}
close $report
utl::info FLW 998 "scan chains by the tree: [lmap chain $chains {llength $chain}], $chain_pruned buffers removed"
