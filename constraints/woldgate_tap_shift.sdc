# Woldgate-TAP scan shift mode

# Times in ps, capacitance in fF
set shift_period 10000

# Shift clock
# The tester drives all five clock pins with one clock, so every chain and
# every crossing between trees is timed against it, and repaired for hold.
create_clock -name scan_clk -period $shift_period [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high while shifting
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so the project's OpenSTA reports set shift_enable_at_flops and hold the scan
# flops' own enables instead. Every clock gate is open while shifting anyway.
if {[info exists ::shift_enable_at_flops] && $::shift_enable_at_flops} {
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads
# The tester reaches the block through the same neighbours as in function.
set data_inputs [get_ports {lane*_data* lane*_valid lane*_status* lane_rst_n* cfg_data* cfg_valid cfg_last time_base* out_credit core_rst_n scan_in*}]
set data_outputs [get_ports {out_data* out_valid out_sop out_eop cfg_ready scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
# About four receiver inputs and 20 um of wire at the neighbour
set_load 4 $data_outputs

# Tester timing
# Inputs change between 1 and 2 ns after the shift edge. Outputs are strobed
# once, 2 ns before the next edge, so that strobe bounds both setup and hold.
# The tester's edges reach the block through the chip's balanced tree, so
# they count from the mean arrival.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 $data_inputs
set_input_delay {*}$tester -min 1000 $data_inputs
set_output_delay {*}$tester -max 2000 $data_outputs
set_output_delay {*}$tester -min 2000 $data_outputs

# Crossing registers
# While shifting, scan_en is high and every scan flop takes SI, so a path
# from one clock domain's register into another domain's D pin is never
# captured. The scan flop still checks hold on D whatever SE holds, and one
# shift clock on all five trees turns these paths into hold misses of up to
# the trees' difference in insertion. Their hold checks are dropped here by
# source and target register, towards D pins only, so that every SI path
# keeps its checks.
set handshake_sources [get_cells [list \
  {u_stamp_counter.count_gray*} \
  {link*.u_lane_link.u_elastic_buffer.write_gray*} \
  {link*.u_lane_link.u_elastic_buffer.read_gray*} \
  {link*.u_lane_link.u_elastic_buffer.flush_request*} \
  {link*.u_lane_link.u_elastic_buffer.flush_acknowledge*} \
  {link*.u_lane_link.u_elastic_buffer.lane_heartbeat*} \
  {link*.u_lane_link.u_settings_sender.request*} \
  {link*.u_lane_link.u_settings_sender.held*} \
  {link*.u_lane_link.u_settings_receiver.acknowledge*}]]
set handshake_targets [get_pins -of_objects [get_cells [list \
  {link*.u_lane_link.u_count_sync.first_stage*} \
  {link*.u_lane_link.u_elastic_buffer.u_*_sync.first_stage*} \
  {link*.u_lane_link.u_settings_sender.u_acknowledge_sync.first_stage*} \
  {link*.u_lane_link.u_settings_receiver.u_request_sync.first_stage*} \
  {link*.u_lane_link.u_settings_receiver.settings*}]] -filter "lib_pin_name == D"]
set_false_path -hold -from $handshake_sources -to $handshake_targets

# The elastic buffers' entries are written by the lane and read only by the
# core, so every D pin that they reach is in the core domain.
set buffer_entries [get_cells {link*.u_lane_link.u_elastic_buffer.storage*}]
set_false_path -hold -from $buffer_entries -to [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
