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

# Repair slew and load on the extracted wires
# Setup repair before routing can leave a small driver on a long net, which
# only the extracted wires show.
global_route -start_incremental

# Size the gate copies again on the extracted wires
# On the tree stage's estimated wires the router's timer placed some copies
# up to 8 ps later than the open timer does on the routed block (trial t3).
# Sizing keeps every net and its extracted wire; only a copy still more than
# 10 ps early gets a delay buffer, which the incremental routing below joins.
balance_gate_copies eco 10.0

repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
puts "eco: upsized [upsize_slew_drivers 7_route] drivers over the slew limit"

# Repair what falls short of the targets, then route the touched nets again
repair_timing -setup -setup_margin $routed_setup_target
repair_timing -hold -hold_margin $routed_hold_target

# Buffer every port that meets logic directly
# Setup repair can take out a port's own buffer, which sign-off wants between
# every port and the logic. core_rst_n lost its buffer so in flow run r17.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min([$box xMin] / double($dbu), $core_east - 2.0)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers
  puts "eco: buffered port [$bterm getName]"
}
puts "eco: $port_buffers ports buffered"
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/reports/eco_drc.rpt
set route_violations [detailed_route_num_drvs]
save_stage 8_eco
write_verilog $build_dir/8_eco.v

time_extracted 8_eco
report_stage 8_eco

# Check slew again on the repaired wires
set ::env(EXTRACT_DEF) $build_dir/8_eco.def
set ::env(EXTRACT_SPEF) $build_dir/8_eco.spef
set ::env(SLEW_DRIVERS) $build_dir/reports/8_eco_slew_drivers.txt
exec openroad -no_init -no_splash -exit flow/slew_check.tcl > $build_dir/logs/slew_check_8_eco.log 2>@1
set file [open $::env(SLEW_DRIVERS)]
set slew_drivers 0
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { incr slew_drivers }
}
close $file
set out [open $build_dir/reports/8_eco.rpt a]
puts $out "slew drivers over the limit $slew_drivers"
close $out
puts "eco: $slew_drivers drivers over the slew limit after repair"
