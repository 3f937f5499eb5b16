include = "signoff/smc.limits.toml"
name = "smc-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/smc/base/results/1_synth.v"
odb = "build/flow/smc/base/results/6_final.odb"
gds = "build/flow/smc/base/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["sdc/smc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/smc_shift.sdc"]

# a change of timing alone must fail the comparison with the first passing RTL
[[fault]]
patch = "tests/faults/late_config_valid.patch"
command = "make compare-first COMPARE_TESTS=config"
says = "outputs differ"
