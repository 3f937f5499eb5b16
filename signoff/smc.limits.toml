# Shutdown mask compiler, one carrier: limits of the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.075]

# scan shift, both clock ports driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# ingress stream, MAC clock
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# symbol timing
[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port activity mask
[[timing.port]]
name = "mask_*"
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# status stream
[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift: tester timing on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained merge rate: a slot of eight 14-symbol sections
[[goal]]
figure = "bench_merge_cycles"
max = 112

# outline at RTL freeze: the frozen netlist's cells and SRAMs at 54% of the core, 1.6:1
[[goal]]
figure = "die_area_um2"
min = 15226
max = 15227

# standard-cell power on the workload, at least 10% below the first release's 2.976 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 2.68
