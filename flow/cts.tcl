# Woldgate-TAP clock trees

source flow/common.tcl

# Build the trees against the functional mode alone
# With shift loaded, the tree builder delayed a lane tree by 16 ps toward
# the core tree, against the lane trees' 150 ps limit; hold repair covers
# shift hold instead.
open_stage 4_place func

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked far
# from the flops that talk to them; they join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: took [llength $macro_clocks] macro clock pins off the tree"

# Build the trees
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $core_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each SRAM clock pin on the register tree
# A new leaf buffer, a twin of the nearest register's, is driven from that
# buffer's own input, so the macro sees the registers' latency.
proc nearest_leaf_buffer {x y} {
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$clock getNet]
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "no driver on [$best getName]"
}
set block [ord::get_db_block]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf_buffer $x $y]
  set parent [[$leaf findITerm A] getNet]
  set name "macro_clock_buffer_$count"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
  incr count
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$parent getName]"
}
global_connect
detailed_placement

# Time against the built trees
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
