set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl
set output $::env(SMC_HANDOFF_DIR)
set step $::env(SMC_HANDOFF_STEP)

proc fail {message} {
  puts "handoff: $message"
  exit 1
}

if {$step eq "views"} {
  # the abstract and the models against the database's own ports
  read_db $::env(SMC_INPUT_ODB)
  set block [ord::get_db_block]
  set ports {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort $ports]
  if {[llength $ports] == 0 || [lsort $supplies] ne {VDD VSS}} {
    fail "database has [llength $ports] signal ports and supplies '$supplies'"
  }

  read_lef $output/smc.lef
  set master [[ord::get_db] findMaster smc]
  if {$master eq "NULL"} {
    fail "smc.lef holds no macro smc"
  }
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "smc.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      fail "smc.lef pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            fail "smc.lef supply [$mterm getName] has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
    } else {
      lappend pins [$mterm getName]
    }
  }
  if {[lsort $pins] ne $ports} {
    fail "smc.lef signal pins differ from the database's ports"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
      fail "smc.lef has no obstruction on $layer"
    }
  }
  puts "handoff: smc.lef [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $pins] signal pins, supplies on M9, obstructions on [llength [lsort -unique $obstructed]] layers"

  foreach corner {ss tt ff} {
    read_liberty $output/smc_$corner.lib
    set cell [get_lib_cells -quiet smc_$corner/smc]
    if {$cell eq ""} {
      fail "smc_$corner.lib holds no cell smc"
    }
    # the model lists the supplies as plain inputs, and each bus beside its bits
    set names [lmap pin [get_lib_pins smc_$corner/smc/*] {get_name $pin}]
    set model_ports [lsort [lmap name $names {
      if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
      set name
    }]]
    if {$model_ports ne [lsort [concat $ports $supplies]]} {
      fail "smc_$corner.lib ports differ from the database's ([llength $model_ports] against [llength $ports] and supplies)"
    }
    set arcs 0
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      incr arcs
      dict incr roles [$arc_set role]
    }
    foreach role {setup hold "Reg Clk to Q" "max clock tree path" "min clock tree path"} {
      if {![dict exists $roles $role]} {
        fail "smc_$corner.lib has no $role arc ([dict keys $roles])"
      }
    }
    puts "handoff: smc_$corner.lib [llength $model_ports] ports, $arcs arc sets ($roles)"
  }

} elseif {$step eq "netlist"} {
  # the netlist and the parasitics read together, and one mode's constraints on them
  read_lef $::env(SMC_TECH_LEF)
  foreach lef $::env(SMC_CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SMC_LIBS) {
    read_liberty $lib
  }
  read_verilog $output/smc.v
  link_design smc
  read_spef $output/smc.spef

  # only outputs that drive nothing, such as the tree's dummy loads, may lack parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
    fail "no parasitic annotation report"
  }
  set unloaded 0
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      fail "smc.spef has no parasitics for the net of $name"
    }
    incr unloaded
  }
  if {$unloaded != $count || $partial != 0} {
    fail "smc.spef: $count drivers unannotated, $partial partially"
  }
  puts "handoff: smc.spef annotates every loaded net of smc.v ($count outputs drive nothing)"
  set ::clock_tree_built 1
  set mode $::env(SMC_MODE)
  read_sdc $output/smc_$mode.sdc
  # a slack covers only the registers that a clock edge reaches: every register's clock pin must have an arrival
  set clock_pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $clock_pins] == 0 || [llength $unclocked] > 0} {
    fail "$mode mode: [llength $unclocked] of [llength $clock_pins] register clock pins have no clock arrival,\
      such as [lrange $unclocked 0 2]"
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "handoff: %s mode on smc.v and smc.spef, %s, setup WNS %.1f ps, hold WNS %.1f ps,\
    a clock at all %d register clock pins" $mode $::env(SMC_CORNER) $setup $hold [llength $clock_pins]]

} elseif {$step eq "power"} {
  # the netlist with supplies: every cell on VDD and VSS
  read_lef $::env(SMC_TECH_LEF)
  foreach lef $::env(SMC_CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $output/smc_pg.v
  link_design smc
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        fail "smc_pg.v leaves $supply of [$inst getName] off its net"
      }
    }
    incr cells
  }
  puts "handoff: smc_pg.v links, $cells cells each on VDD and VSS"

} else {
  fail "unknown step $step"
}
