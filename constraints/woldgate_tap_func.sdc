# Woldgate-TAP functional mode

# Times in ps, capacitance in fF
set core_period 677.9
set lane_period 3998.8
set crossing_bound 678

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
foreach n {0 1 2 3} {
  create_clock -name lane_clk$n -period $lane_period [get_ports lane_clk$n]
  set_clock_uncertainty -setup 120 [get_clocks lane_clk$n]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$n]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held low in function. The flow reads this file with scan_en
# free (flow_scan_en_free), so that shift paths get hold repair as well.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads
# Lane ports are driven by the PHY's output buffers, the clocks by its
# clock drivers. East-edge ports face a neighbour's standard-cell logic.
set lane_inputs {}
foreach n {0 1 2 3} {
  lappend lane_inputs {*}[get_ports [list lane${n}_data* lane${n}_valid lane${n}_status* lane_rst_n$n]]
}
set core_inputs [get_ports {cfg_data* cfg_valid cfg_last time_base* out_credit core_rst_n scan_in*}]
set core_outputs [get_ports {out_data* out_valid out_sop out_eop cfg_ready scan_out*}]
set clock_ports [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
# About four receiver inputs and 20 um of wire at the neighbour
set_load 4 $core_outputs

# Lane inputs
# The PHY forwards its clock with the data, so delays count from the clock pin.
foreach n {0 1 2 3} {
  set ports [get_ports [list lane${n}_data* lane${n}_valid lane${n}_status*]]
  set_input_delay -clock lane_clk$n -max 1400 $ports
  set_input_delay -clock lane_clk$n -min 100 $ports
}

# Core-side ports
# The chip's balanced tree gives the neighbours the mean arrival of this block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 305 [get_ports {cfg_data* cfg_valid cfg_last}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_data* cfg_valid cfg_last}]
set_input_delay {*}$outside -max 373 [get_ports {time_base* out_credit}]
set_input_delay {*}$outside -min 0 [get_ports {time_base* out_credit}]
set_output_delay {*}$outside -max 340 [get_ports {out_data* out_valid out_sop out_eop cfg_ready}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid out_sop out_eop cfg_ready}]

# Scan ports
# The tester leaves them idle in function. They keep the budgets of the
# east-edge configuration ports, each against its chain's clock: chains 0 to
# 3 are the lanes', 4 to 11 the core's.
foreach n {0 1 2 3 4 5 6 7 8 9 10 11} {
  set chain_outside [at_mean_arrival [expr {$n < 4 ? "lane_clk$n" : "core_clk"}]]
  set_input_delay {*}$chain_outside -max 305 [get_ports "scan_in\[$n\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$n\]"]
  set_output_delay {*}$chain_outside -max 340 [get_ports "scan_out\[$n\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$n\]"]
}

# Reset ports
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach n {0 1 2 3} {
  set_input_delay -clock lane_clk$n 0 [get_ports lane_rst_n$n]
}
# Resets assert asynchronously and are released through synchronizers in
# every domain that they reach, so only their delay is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
# No hold check on a reset: the synchronizers take care of its release.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]

# Clock-domain crossings
foreach n {0 1 2 3} {
  # Gray count, read pointer, settings handshake and reset copies reach the
  # lane through synchronizers, so only their delay and spread are bounded.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks lane_clk$n]
  # The synchronizers' first stage takes any arrival, so hold is not checked.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$n]
  # Write pointer, settings acknowledge and flush acknowledge reach the core
  # through synchronizers; the words are qualified by the write pointer.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lane_clk$n] -to [get_clocks core_clk]
  # As above, the core's first stage takes any arrival.
  set_false_path -hold -from [get_clocks lane_clk$n] -to [get_clocks core_clk]
}
