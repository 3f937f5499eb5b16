# unit clock gates, beside the root
set unit_gates {}
foreach iterm [[$block findNet core_clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_unit_gate* [$inst getName]]} {
    lappend unit_gates $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set column 0
foreach inst $unit_gates {
  set side [expr {$column % 2 ? 1 : -1}]
  set x [expr {$root_x + $side * (2 + $column / 2) * 600}]
  set y [expr {$root_y + (($column / 2) % 3 - 1) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr column
}
utl::info FLW 941 "[llength $unit_gates] unit clock gates beside the root"

# the core reset synchronizer sits by the south pin, away from every branch, where the tree reached it
# through repair buffers with 98 ps of clock slew; beside the root it takes a short leaf, and the
# synchronous reset fans out from the middle of the die
set column 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset.* [$inst getName]]} continue
  $inst setLocation [expr {$root_x + (2 + $column) * 1200}] [expr {$root_y + 2 * $row_height}]
  $inst setPlacementStatus PLACED
  incr column
}
utl::info FLW 946 "$column core reset synchronizer flops beside the root"

# SRAM clock gates leave the tree builder, which would otherwise pad their empty branches with delay
# buffers to the latency of the register branches; each drives an SRAM clock pin of about 30 fF, on
# which an ICGx1 gives 500 ps of slew, so it takes an ICGx5
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    $gate swapMaster $sram_gate_master
    set clock [$gate findITerm CLK]
    lappend sram_gates [list $gate [$clock getNet]]
    $clock disconnect
  }
}
utl::info FLW 942 "[llength $sram_gates] SRAM clock gates held out of the tree"

# tree; the builder makes its latency-balancing buffers of the root cell, and these run ungated
# at 800 MHz, so the root cell is a BUFx8: a BUFx16f root gave 0.617 mW of ungated trunk in idle
# and a BUFx8 0.429 mW with setup unchanged at the tree (runs/idle_power_2.rst)
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# root buffer of the register tree to the band centre, fed from the south clock pin
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
  utl::error FLW 945 "the tree builder left no root buffer clkbuf_0_core_clk"
}
utl::info FLW 943 [format "root buffer %s moved from %.2f %.2f um" [$root getName] \
  [expr {double([lindex [$root getLocation] 0]) / $dbu}] [expr {double([lindex [$root getLocation] 1]) / $dbu}]]
$root setLocation [expr {$root_x - [[$root getMaster] getWidth] / 2}] $root_y

# each SRAM gate hangs on its lane's branch one buffer above the lane's merge gate, so the SRAM clock
# leads the lane registers by that buffer and their gated branch, which covers the SRAM's hold; the
# FIFO's gates take the nearest gate of their own clock
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc clock_source {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -index 0 $sram_gates $inst] < 0} {
    lappend register_gates $inst
  }
}
foreach entry $sram_gates {
  lassign $entry gate source
  set branch ""
  if {[regexp {^(g_lane.*\.u_lane)\.} [$gate getName] -> lane]} {
    set branch [[[$block findInst $lane.u_merge_gate.u_cell] findITerm CLK] getNet]
    set driver [[$branch getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set branch [[$driver findITerm A] getNet]
    }
  } else {
    set best ""
    foreach other $register_gates {
      set net [[$other findITerm CLK] getNet]
      if {[clock_source $net] ne $source} continue
      if {$best eq "" || [distance $gate $other] < [distance $gate $best]} {
        set best $other
        set branch $net
      }
    }
  }
  [$gate findITerm CLK] connect $branch
  utl::info FLW 944 "[$gate getName] on [$branch getName]"
}

# latency buffers that the builder put above a clock gate run in idle with the trunk; each chain moves
# below its gate, where it stops with the gated branch, and a chain shared by several gates is copied
# for each (runs/idle_power_3.rst)
proc latency_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match delaybuf_*_core_clk [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $chain]
}
set moved_gates 0
set moved_buffers 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  lassign [latency_chain $gate] tap chain
  if {[llength $chain] == 0} continue
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  lassign [$gate getLocation] x y
  set net $output
  set index 0
  foreach buffer $chain {
    set name "latency_${moved_buffers}_core_clk"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    incr moved_buffers
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr moved_gates
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_core_clk [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getITermCount] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}
utl::info FLW 947 "$moved_buffers latency buffers below $moved_gates clock gates"


# a register that the builder hung on a leaf buffer far from it gets a buffer of its own beside it, fed
# from the leaf buffer's input; route 3's core reset synchronizer hung on a leaf 90 um away
set far_limit [expr {int($::env(SMC_CLOCK_SINK_REACH_UM) * $dbu)}]
set sink_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "clkbuf_sink_$sink_buffers"
  set buffer [odb::dbInst_create $block $sink_master $name]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set sink_net [odb::dbNet_create $block "clknet_sink_$sink_buffers"]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $sink_net
  foreach iterm $far {
    utl::info FLW 948 "[[$iterm getInst] getName]/CLK from [$net getName] to $name"
    $iterm disconnect
    $iterm connect $sink_net
  }
  incr sink_buffers
}
utl::info FLW 949 "$sink_buffers clock buffers beside far register clock pins"
