# every plain flop becomes its scan twin; SDFH has only QN, like DFFHQN. This runs without constraints
# loaded, because a flop made anew would drop out of the exceptions that name it.
read_db $::env(SMC_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[string match DFF* $master] || [string match ASYNC* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }

  # the pin sets differ, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # scan input waits on the flop's own data net until the chains are stitched
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}

utl::info FLW 911 "scan flops: $swapped swapped, [llength $kept] without a scan twin"
foreach name $kept {
  utl::info FLW 912 "no scan twin: $name"
}

write_db $::env(SMC_ODB)
