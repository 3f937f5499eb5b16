# Revision B's last setup round, on the routed database after the hold round (SMC_INPUT_ODB) and its own extraction
# (SMC_SPEF): while the worst setup slack at SS is below SMC_SETUP_MARGIN_PS, the slowest stage of the worst path
# whose cell has an SLVT flavour of the same size takes that flavour, the ECO's own cells ahead of the base's. A flavour
# has the same footprint and pins, so no cell moves and no wire changes; a base cell so swapped counts as resized
# against the change's bound, and at most SMC_SWAP_LIMIT cells are swapped. A swap that takes the hold slack at FF
# below SMC_HOLD_FLOOR_PS is undone. ECO 9's hold round ended at -0.5 ps at SS on the path from
# u_parse.sec_slot_q[2], whose leaf the base's skew step delays, through the change's cells to an expander entry's
# clock gate enable (runs/eco_9.rst).
set_thread_count $::env(SMC_THREADS)
source $::env(SMC_PLATFORM)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(SMC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SMC_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SMC_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SMC_SDC)
read_spef -corner slow $::env(SMC_SPEF)
read_spef -corner fast $::env(SMC_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr {$::env(SMC_SETUP_MARGIN_PS) * 1e-12}]
set hold_floor [expr {$::env(SMC_HOLD_FLOOR_PS) * 1e-12}]
set limit $::env(SMC_SWAP_LIMIT)
set base_cells {}
foreach name [split [string trim [exec sh -c "sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $::env(SMC_BASE_DEF) | awk '\$1 == \"-\" {print \$2}'"]] \n] {
  dict set base_cells [string map {\\ ""} $name] 1
}
if {[dict size $base_cells] < 1000} {
  utl::error FLW 904 "only [dict size $base_cells] components read from $::env(SMC_BASE_DEF)"
}
set dont_use {}
foreach pattern $::env(SMC_DONT_USE) {
  foreach lib_cell [get_lib_cells -quiet */$pattern] {
    dict set dont_use [get_name $lib_cell] 1
  }
}

proc slack {corner side} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc report {stage} {
  utl::info FLW 905 [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $stage \
    [expr {[slack slow max] * 1e12}] [expr {[slack fast min] * 1e12}]]
}

# the SLVT flavour of a standard cell of the same size, or nothing
proc slvt_of {master} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    return ""
  }
  set name "${stem}SL"
  if {[$::db findMaster $name] eq "NULL" || [dict exists $::dont_use $name]} {
    return ""
  }
  return $name
}

report "before the swaps"
set swapped {}
set tried {}
while {[slack slow max] < $margin && [llength $swapped] < $limit} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set target [slvt_of $master]
      if {$target ne "" && ![dict exists $tried $name] && ![$inst isDoNotTouch]} {
        # the change's own cells first: a base cell counts as resized
        set delay [expr {$arrival - $previous}]
        set weight [expr {[dict exists $base_cells $name] ? $delay : $delay + 1e6}]
        if {$weight > $best_delay} {
          set best $inst
          set best_delay $weight
        }
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 906 "no cell of the worst path has an SLVT flavour left to take"
    break
  }
  set name [$best getName]
  set master [[$best getMaster] getName]
  dict set tried $name 1
  $best swapMaster [$db findMaster [slvt_of $master]]
  if {[slack fast min] < $hold_floor} {
    $best swapMaster [$db findMaster $master]
    utl::info FLW 907 "$name: $master kept, SLVT would take hold at FF below $::env(SMC_HOLD_FLOOR_PS) ps"
    continue
  }
  lappend swapped $name
  utl::info FLW 908 [format "%s: %s to %s (%s), setup WNS now %.1f ps" $name $master [slvt_of $master] \
    [expr {[dict exists $base_cells $name] ? "base cell" : "the change's cell"}] [expr {[slack slow max] * 1e12}]]
}
report "after [llength $swapped] swaps"
if {[slack slow max] < 0} {
  utl::warn FLW 909 "setup at SS is still negative after [llength $swapped] swaps"
}
write_db $::env(SMC_OUTPUT_ODB)
