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
set_case_analysis 1 [get_ports scan_en]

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
