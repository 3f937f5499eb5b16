# scan shift: the tester clocks both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mac_clk}]

# scan_en is left free, so its input delay times the scan enable tree to every SE pin and to the clock
# gates' test enables, and the capture paths are timed at the shift clock as well

# the tester holds both resets released while it shifts, as the scan protocol requires
set_case_analysis 1 [get_ports {core_rst_n mac_rst_n}]

# on-chip variation; the SRAM has a typical view only and takes 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# tester side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# chain 0 and the ingress side shift on mac_clk, every other port on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set mac_inputs [get_ports {mac_rst_n ing_tdata* ing_tkeep* ing_tlast ing_tvalid scan_in[0]}]
set core_inputs [get_ports [concat core_rst_n scan_en tim_* sts_tready $core_scan_in]]
set mac_outputs [get_ports {ing_tready scan_out[0]}]
set core_outputs [get_ports [concat mask_* sts_tdata* sts_tvalid sts_tlast $core_scan_out]]
set_input_delay {*}$mac_outside -max 3000 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$mac_outside -max 3000 $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs


# Gray pointers and the flush handshake, each into the first stage of a two-flop synchronizer. The bound of
# one core period less the skew keeps a sample of a Gray pointer to one step. It is taken from the whole
# launching domain, because synthesis shares the Gray pointer's top bit with the binary pointer's register.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] \
  -to [get_pins {u_fifo.u_write_gray_sync.meta_q*/D u_fifo.u_flush_ack_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks mac_clk] \
  -to [get_pins {u_fifo.u_write_gray_sync.meta_q*/D u_fifo.u_flush_ack_sync.meta_q*/D}] ;# unrelated clocks, no hold relation
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins {u_fifo.u_read_gray_sync.meta_q*/D u_fifo.u_flush_request_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins {u_fifo.u_read_gray_sync.meta_q*/D u_fifo.u_flush_request_sync.meta_q*/D}] ;# unrelated clocks, no hold relation

# end-of-message flags are written a word ahead of the pointer and read only behind the synchronized
# write pointer, so they are stable when sampled; the bound keeps their skew inside the pointer's
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.flag_q*] -to [get_cells u_fifo.fifo_flag_q*]
set_false_path -hold -from [get_cells u_fifo.flag_q*] -to [get_cells u_fifo.fifo_flag_q*] ;# unrelated clocks, no hold relation
