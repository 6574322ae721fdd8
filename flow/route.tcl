# Woldgate-TAP detailed route

source flow/common.tcl
open_stage 6_groute
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally again for the guides
global_route

# Route in detail on M2 to M7; M8 and M9 stay for power
# M1 keeps to the cells' pins. Router wires on M1 ran across pin contacts
# whose M1 is exactly as wide as the V0, which breaks V0.M1.AUX.3.
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]

check_antennas

# Save before extraction, which drops the router's patches
save_stage 7_route

time_extracted 7_route
report_stage 7_route
