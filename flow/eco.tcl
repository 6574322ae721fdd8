# Woldgate-TAP routed repair

source flow/common.tcl
open_stage 7_route
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Time the routed layout
time_extracted 7_route
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: routed setup $setup_slack ps, hold $hold_slack ps, both modes"

# Repair what falls short of the targets, then route the touched nets again
if {$setup_slack < $routed_setup_target || $hold_slack < $routed_hold_target} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_target
  repair_timing -hold -hold_margin $routed_hold_target
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/reports/eco_drc.rpt
  set route_violations [detailed_route_num_drvs]
}
save_stage 8_eco
write_verilog $build_dir/8_eco.v

time_extracted 8_eco
report_stage 8_eco
