yosys -import

set rtl_files $::env(SMC_RTL)
set netlist $::env(SMC_NETLIST)
set reports $::env(SMC_REPORTS)
file mkdir [file dirname $netlist] $reports

# worst-case libraries, three threshold flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set sram_lib $lib_dir/fakeregfile_128x64.lib

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SMC_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# cells and the SRAM as black boxes
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top smc]
if {[info exists ::env(SMC_LANES)] && $::env(SMC_LANES) ne ""} {
  lappend slang_args -G LANES=$::env(SMC_LANES)
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top smc

# register outputs keep their own names through flattening, ahead of port aliases
setattr -set keep 1 -set smc_register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

synth -flatten -top smc -noabc -run :fine
synth -top smc -noabc -run fine:
chformal -remove
delete {t:$print}
opt -purge

# flops take their register names; the keep then goes, so that unread registers are still removed
splitnets
yosys rename -wire t:*DFF*
setattr -unset keep -unset smc_register {a:smc_register}
opt_clean -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(SMC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
check -assert -mapped
write_verilog -noexpr -nohex -nodec $netlist
