# chains by location: chain 0 holds the mac_clk flops, chains 1 to 15 the core_clk flops
set block [ord::get_db_block]
set limit $::env(SMC_CHAIN_LENGTH)

set mac_flops {}
foreach cell [all_registers -clock mac_clk -edge_triggered] {
  dict set mac_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set mac_chain {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $mac_flops [$inst getName]]} {
    lappend mac_chain $inst
  } else {
    lappend core_flops $inst
  }
}

# serpentine order over 5 um columns, so that neighbours in a chain are neighbours on the die
proc by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / 5000}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# a chain never ends on a synchronizer's first stage, which would then drive a port
proc away_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 940 "chain of synchronizer stages only"
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

set chains [list [away_from_end [by_location $mac_chain]]]
set core_ordered [by_location $core_flops]
set core_chains [expr {$::env(SMC_SCAN_CHAINS) - 1}]
set per_chain [expr {int(ceil(double([llength $core_ordered]) / $core_chains))}]
for {set index 0} {$index < $core_chains} {incr index} {
  lappend chains [away_from_end [lrange $core_ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
}
foreach chain $chains {
  if {[llength $chain] > $limit || [llength $chain] == 0} {
    utl::error FLW 941 "scan chain of [llength $chain] flops, limit $limit"
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the input port's net, past its port buffer; port buffering skips the scan inputs that the RTL leaves
# unread, so those get a buffer here, at the pin
proc scan_input_net {port index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_port_$index"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [output_net [$iterm getInst] Y]
    }
  }
  set loads [$net getITerms]
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  $inst setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$inst findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  return $buffered
}

# the output port was tied low: its driver becomes a buffer fed by the chain's last flop
proc drive_scan_output {port index net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  set inst [$driver getInst]
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $port_net
  }
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [scan_input_net "scan_in\[$index\]" $index]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }
  drive_scan_output "scan_out\[$index\]" $index $previous
  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report
utl::info FLW 942 "scan chains: [lmap chain $chains {llength $chain}]"
