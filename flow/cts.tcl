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

# Split each register clock gate by placement
# The tree builder hung each inferred gate about 128 ps above its registers,
# so a register under a gate shared little clock path with its neighbours and
# hold paid the derates on the rest. Each cluster of a gate's registers gets
# its own copy of the gate, with the same enables, and the builder balances
# the copies as sinks that drive their registers directly.
proc split_cluster {sinks} {
  global clone_size clone_span
  set count [llength $sinks]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set parts [expr {int(ceil($count / double($clone_size)))}]
  if {$parts < 2 && $count >= 8 && $width + $height > $clone_span} { set parts 2 }
  if {$parts < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {int(round($count * floor($parts / 2.0) / $parts))}]
  concat [split_cluster [lrange $sorted 0 $cut-1]] [split_cluster [lrange $sorted $cut end]]
}

set clone_master [[ord::get_db] findMaster $clone_gate]
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} { set sinks {}; break }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks]} { lappend register_gates [list $inst $sinks] }
}

# Copy each gate once for every cluster but the first, which keeps it
# The map from copy to gate serves the register record and the power report.
file mkdir $build_dir/reports
set clone_map [open $build_dir/reports/clock_gate_clones.tsv w]
puts $clone_map "# written by flow/cts.tcl: clone, inferred gate, registers"
set clone_count 0
foreach entry $register_gates {
  lassign $entry gate sinks
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach cluster [split_cluster $sinks] {
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    if {$index == 0} {
      set clone $gate
      $gate swapMaster $clone_master
    } else {
      set clone [odb::dbInst_create $block $clone_master ${name}_clone$index]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    $clone setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $clone setPlacementStatus PLACED
    puts $clone_map "[$clone getName]\t$name\t[llength $cluster]"
    incr clone_count
    incr index
  }
}
close $clone_map
puts "cts: split [llength $register_gates] register clock gates into $clone_count copies"

# Build the trees
# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $clone_dont_use
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $core_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Take the branching level out of the lane trees
# On lane 3 the tree builder can put two buffers of fanout two between the
# root and the branch buffers, which cost about 16 ps at SS against the lane
# trees' 150 ps bound (flow run r23), and on lane 0 a single buffer of fanout
# five 60 um from the root (trial t4). Where the buffers under the root drive
# no more than six branch buffers in all, the root drives them itself, as it
# did in release 1.1, where it took five of them.
foreach lane {0 1 2 3} {
  set top_net ""
  foreach iterm [[[$block findBTerm lane_clk$lane] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set top_net [[[$iterm getInst] findITerm Y] getNet] }
  }
  set middles {}
  set branches {}
  foreach iterm [$top_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set loads {}
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} { set loads {}; break }
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} { set middles {}; break }
    lappend middles $inst
    lappend branches {*}$loads
  }
  if {[llength $middles] == 0 || [llength $branches] > 6} continue
  foreach inst $middles {
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $top_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "cts: lane_clk$lane root drives [llength $branches] branch buffers, [llength $middles] removed"
}

# Place and size the top of each lane tree
# The tree builder puts a lane root at the middle of its sinks, so the port's
# driver alone drives up to 90 um of clock wire, and it sizes the root and
# branch buffers by load alone. The root is moved halfway to the buffers it
# drives, each branch buffer to the corner of its loads nearest the root, and
# the root and branch buffers try the two largest clock buffers. A change is
# kept only where the lane's latest register is no later (derated figures).
proc lane_latest {clock} {
  estimate_parasitics -placement
  set latest 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc latest_register {clock} {
  set latest 0
  set found ""
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
      set latest $arrival
      set found [get_full_name $pin]
    }
  }
  return $found
}

proc buffer_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

set top_sizes [list [lindex $clock_buffers end] $clock_root_buffer]
foreach lane {0 1 2 3} {
  set clock lane_clk$lane
  set port [$block findBTerm $clock]
  set root ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root [$iterm getInst] }
  }
  set branches [buffer_loads $root]
  if {$root eq "" || [llength $branches] == 0} continue
  set before [lane_latest $clock]

  # Move the root halfway to its loads
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set sum_x 0
  set sum_y 0
  foreach inst $branches {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $branches]
  lassign [$root getLocation] old_x old_y
  $root setLocation [expr {($pin_x + $sum_x / $count) / 2}] [expr {($pin_y + $sum_y / $count) / 2}]
  set latest [lane_latest $clock]
  if {$latest >= $before} {
    $root setLocation $old_x $old_y
    set latest $before
  }

  # Move each branch buffer toward the root
  lassign [$root getLocation] root_x root_y
  foreach inst $branches {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $root_x))}] \
      [expr {max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $root_y))}]
    set trial [lane_latest $clock]
    if {$trial > $latest} {
      $inst setLocation $old_x $old_y
    } else {
      set latest $trial
    }
  }

  # Size the root and branch buffers
  foreach inst [concat [list $root] $branches] {
    set best [[$inst getMaster] getName]
    foreach master $top_sizes {
      if {$master eq $best} continue
      replace_cell [get_cells [$inst getName]] $master
      set trial [lane_latest $clock]
      if {$trial < $latest} {
        set latest $trial
        set best $master
      }
    }
    replace_cell [get_cells [$inst getName]] $best
  }
  puts [format "cts: %s top of tree, latest register %.1f -> %.1f ps derated" $clock $before $latest]
}

# Take out repeaters beside their only load, and size the latest register's path
# The tree builder can leave a buffer of fanout one within a few um of the
# buffer that it drives, a stage of delay with no wire to drive: two on lane
# 2's second level in flow run r31, whose latest register was then 0.2 ps over
# the 150 ps bound. The load joins the repeater's input net, and the repeater
# goes where the lane's latest register is no later. Then each buffer from the
# root to the latest register tries the two largest clock buffers, again kept
# only where the latest register is no later (derated figures).
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found $inst
    lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
  }
  return $found
}

foreach lane {0 1 2 3} {
  set clock lane_clk$lane
  set removed 0
  set latest [lane_latest $clock]
  set before $latest
  set port_net [[$block findBTerm $clock] getNet]
  foreach inst [tree_buffers $port_net] {
    if {[[$inst findITerm A] getNet] eq $port_net} continue
    set out_net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) > 10 * [$block getDefUnits]} continue
    set in_net [[$inst findITerm A] getNet]
    $load disconnect
    $load connect $in_net
    set trial [lane_latest $clock]
    if {$trial > $latest} {
      $load disconnect
      $load connect $out_net
      continue
    }
    set latest $trial
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }

  # Size the buffers above the latest register
  set sized 0
  foreach round {1 2} {
    set path {}
    set net [get_nets -of_objects [get_pins [latest_register $clock]]]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} break
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} break
      set inst [$block findInst [get_full_name $cell]]
      lappend path $inst
      if {[[$inst findITerm A] getNet] eq $port_net} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    foreach inst $path {
      set best [[$inst getMaster] getName]
      foreach master $top_sizes {
        if {$master eq $best} continue
        replace_cell [get_cells [$inst getName]] $master
        set trial [lane_latest $clock]
        if {$trial < $latest} {
          set latest $trial
          set best $master
          incr sized
        }
      }
      replace_cell [get_cells [$inst getName]] $best
    }
  }
  puts [format "cts: %s lost %d repeaters beside their load and resized %d buffers above its latest register, latest register %.1f -> %.1f ps derated" $clock $removed $sized $before $latest]
}

# Even out the gate copies against their free siblings
# On estimated wires the builder left the registers of the copies 6.5 ps
# ahead of the free registers beside them on average at SS, and 95 copies
# beyond 10 ps (flow run r23). The routed repair sizes them again on the
# extracted wires.
estimate_parasitics -placement
balance_gate_copies cts $clone_trim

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
# Reorder each scan chain by clock leaf
# Stitched by location alone, most shift hops joined registers on different
# leaves of the tree, and hold repair buffered them. The chains keep their
# registers and ends; within each, the registers of one leaf net now follow
# each other, and the leaves keep the order of the old chain.
proc scan_hop {net} {
  set found {}
  set passed {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        if {$inverted} { error "scan input of [$inst getName] is inverted from the chain" }
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend passed $inst
          lappend nets [list [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
        }
      }
    }
  }
  list $found $passed
}
proc chain_registers {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set registers {}
  set passed {}
  while 1 {
    lassign [scan_hop $net] found buffers
    lappend passed {*}$buffers
    if {[llength $found] == 0} break
    if {[llength $found] > 1} { error "scan chain $index forks after [llength $registers] registers" }
    set inst [[lindex $found 0] getInst]
    if {[llength $registers] > 30000} { error "scan chain $index loops" }
    lappend registers $inst
    set net [[$inst findITerm QN] getNet]
  }
  list $registers $passed
}
set chained 0
foreach index [concat $lane_chains $core_chains] {
  lassign [chain_registers $index] registers passed
  if {[llength $registers] == 0} { error "scan chain $index has no registers" }
  set head [[[lindex $registers 0] findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq ""} { error "scan_out\[$index\] has no port buffer" }
  if {$out_buffer ni $passed} { error "scan chain $index ends after [llength $registers] registers, short of scan_out\[$index\]" }
  incr chained [llength $registers]

  # Group by leaf net, in the old order
  set position 0
  set groups {}
  foreach inst $registers {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend keyed [list [expr {$sum / double([llength $members])}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] { lappend order [lindex $member 1] }
  }
  set old_hops 0
  set previous ""
  foreach inst $registers {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous} { incr old_hops }
    set previous $leaf
  }

  # Stitch again in the new order
  foreach inst $registers { [$inst findITerm SI] disconnect }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net

  # Remove the buffers left driving nothing
  set removed 0
  foreach inst [lreverse $passed] {
    if {$inst eq $out_buffer} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "cts: scan chain $index, [llength $order] registers on [dict size $groups] leaf nets, leaf changes [expr {$old_hops - 1}] -> [expr {[dict size $groups] - 1}], $removed buffers removed"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { error "scan chains hold $chained of $scan_flops scan flops" }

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
