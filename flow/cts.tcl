# Woldgate-TAP clock trees

source flow/common.tcl

# Build the trees against the functional mode alone
# With shift loaded, the tree builder delayed a lane tree by 16 ps toward
# the core tree, against the lane trees' 150 ps limit; hold repair covers
# shift hold instead.
open_stage 4_place func

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Take the SRAM clock gates off the tree
# The tree builder would put the macros on a macro tree of their own,
# clocked far from the flops that talk to them; their gates join the
# register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { set gate [$driver getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set clock [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm]
    $clock disconnect
  }
}
puts "cts: took [llength $macro_gates] macro clock gates off the tree"

# Build the trees
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $core_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each SRAM clock gate on the register tree
# The gate stands next to its macro pin and takes the net one level above the
# nearest ungated register leaf buffer. A gate driving a macro pin is slower
# than a leaf buffer, and on the leaf's own input net it put the macros 50 to
# 65 ps after the registers at SS.
proc free_clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[free_clock_nets [$output getNet]]
      }
    }
  }
  return $nets
}
foreach net [free_clock_nets [[$block findBTerm core_clk] getNet]] {
  set free_net([$net getName]) 1
}

proc nearest_leaf_buffer {x y} {
  global free_net
  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![info exists free_net([[$clock getNet] getName])]} continue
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
foreach entry $macro_gates {
  lassign $entry gate iterm
  lassign [$iterm getAvgXY] found x y
  $gate setLocation [expr {$x - 2000}] $y
  set leaf [nearest_leaf_buffer $x $y]
  set parent [[$leaf findITerm A] getNet]
  foreach driver [$parent getITerms] {
    if {[$driver isOutputSignal]} {
      set above [[[$driver getInst] findITerm A] getNet]
      if {$above ne "NULL"} { set parent $above }
    }
  }
  [$gate findITerm CLK] connect $parent
  puts "cts: [$gate getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$parent getName]"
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
