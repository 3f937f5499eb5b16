source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

foreach lib $::env(SMC_LIBS) {
  read_liberty $lib
}
read_db $::env(SMC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
if {$::env(SMC_SPEF) ne ""} {
  read_spef $::env(SMC_SPEF)
} else {
  source $::env(SMC_PLATFORM)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_vcd -scope $::env(SMC_SCOPE) $::env(SMC_ACTIVITY)

# clock cells by kind; a buffer is gated when a clock gate lies above it in the tree
set block [ord::get_db_block]
proc gated {inst} {
  global gated_memo
  set name [$inst getName]
  if {[info exists gated_memo($name)]} {
    return $gated_memo($name)
  }
  set result 0
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set upstream [$driver getInst]
      if {[string match ICG* [[$upstream getMaster] getName]]} {
        set result 1
      } elseif {[regexp {^(clkbuf|delaybuf|latency)} [$upstream getName]]} {
        set result [gated $upstream]
      }
    }
  }
  set gated_memo($name) $result
  return $result
}

set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match clkload* $name]} {
    set kind "tree dummy loads"
  } elseif {[regexp {^(clkbuf|delaybuf|latency)} $name]} {
    set domain [expr {[string match *mac_clk* $name] ? "mac_clk" : "core_clk"}]
    set place [expr {[gated $inst] ? "below clock gates" : "ungated"}]
    if {[regexp {^(delaybuf|latency)} $name]} {
      set role "latency buffers"
    } elseif {[string match clkbuf_leaf_* $name]} {
      set role "leaf buffers"
    } else {
      set role "tree buffers"
    }
    set kind "$domain $role, $place"
  } elseif {[string match ICG* $cell]} {
    set kind [expr {[gated $inst] ? "clock gates, below clock gates" : "clock gates"}]
  } else {
    continue
  }
  dict lappend kinds $kind [get_cells $name]
}

sta::redirect_string_begin
report_power -digits 6
set total [sta::redirect_string_end]
puts $total
dict for {kind insts} $kinds {
  sta::redirect_string_begin
  report_power -instances $insts -digits 6
  set text [sta::redirect_string_end]
  set sum 0.0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      set sum [expr {$sum + [lindex $line 3]}]
    }
  }
  puts [format "breakdown: %-34s %4d cells %.4f mW" $kind [llength $insts] [expr {$sum * 1e3}]]
}
