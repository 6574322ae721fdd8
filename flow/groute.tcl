# Woldgate-TAP global route

source flow/common.tcl
open_stage 5_cts
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Every round is run, without the router's early end.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100 -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_groute
save_stage 6_groute
