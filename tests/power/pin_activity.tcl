read_db $::env(SMC_ODB)

# pins of every signal net, keyed by the net's name as the simulator prints it
set pins_of_net [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  foreach iterm [$net getITerms] {
    dict lappend pins_of_net $name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}

# The simulation traces the design's nets and not the cells' ports, which would slow it down many times. Each
# net's identifier is given here to the instance pins on it, in a scope for each instance, because read_vcd
# annotates pins and not nets.
set input [open $::env(SMC_VCD_IN)]
set output [open $::env(SMC_VCD_OUT) w]
set design_scope [split $::env(SMC_SCOPE) /]
set scopes {}
set nets 0
set unknown 0
set pins_of_instance [dict create]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> scope]} {
    lappend scopes $scope
  } elseif {[regexp {^\s*\$upscope} $line]} {
    if {$scopes eq $design_scope} {
      dict for {instance pins} $pins_of_instance {
        puts $output "\$scope module $instance \$end"
        foreach pin $pins {
          puts $output "\$var wire 1 [lindex $pin 0] [lindex $pin 1] \$end"
        }
        puts $output "\$upscope \$end"
      }
    }
    set scopes [lrange $scopes 0 end-1]
  } elseif {$scopes eq $design_scope && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end} $line -> code name]} {
    if {[dict exists $pins_of_net $name]} {
      incr nets
      foreach pin [dict get $pins_of_net $name] {
        dict lappend pins_of_instance [lindex $pin 0] [list $code [lindex $pin 1]]
      }
    } else {
      incr unknown
    }
  }
  puts $output $line
  if {[string match {*$enddefinitions*} $line]} {
    break
  }
}
fcopy $input $output
close $input
close $output

set pins 0
dict for {instance pin_list} $pins_of_instance {
  incr pins [llength $pin_list]
}
puts "pin activity: $nets of [dict size $pins_of_net] nets traced, $pins pins on them, $unknown traced names not in the database"
if {$nets == 0} {
  puts "pin activity: no net of the database traced in $::env(SMC_VCD_IN)"
  exit 1
}
