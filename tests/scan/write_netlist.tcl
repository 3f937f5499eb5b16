if {![file exists $::env(CHECKS_ODB)]} {
  puts "no database $::env(CHECKS_ODB)"
  exit 1
}
read_db $::env(CHECKS_ODB)
write_verilog $::env(CHECKS_NETLIST)
