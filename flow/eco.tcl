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
time_extracted 8_eco

# Give a copy still beyond the bound another threshold
# The sizing above works on the wires of the first routing, before this
# stage's repair and routing move them. On the routed result a copy can still
# lie beyond the plan's 10 ps at one corner: clockgate$_37 read +10.0 ps at SS
# in flow run r37, where every size of the copy and of its buffers below had
# been tried. A cell of another threshold has the same footprint and pins, so
# the swap keeps every placement and wire, and the extraction above stays
# true. A copy more than 9 ps from its siblings at SS or FF (the bound less
# 1 ps for the difference between this two-corner session and the clock
# report's one-corner sessions) tries the other thresholds of the copy, then
# of its buffers below all at one threshold, and keeps the one that brings its
# registers closest. The project's don't-use list keeps the tree's own repair
# off the other thresholds of ICG; this step names them on purpose, and SLVT
# stays where the clock path needs it.
proc threshold_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} { return "" }
  if {![llength [get_lib_cells -quiet ${stem}$vt]]} { return "" }
  return ${stem}$vt
}

proc gate_siblings {name} {
  set net [get_nets -of_objects [get_pins $name/CLK]]
  set level 0
  set siblings [registers_below $net]
  while {![llength $siblings] && $level < 3} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    incr level
    set siblings [registers_below $net]
  }
  return $siblings
}

proc swap_gate_thresholds {beyond} {
  array unset ::clock_register
  foreach cell [all_registers -edge_triggered -cells] { set ::clock_register([get_full_name $cell]) 1 }
  set before {}
  set after {}
  set swapped {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {![llength [get_nets -quiet -of_objects [get_pins $name/CLK]]]} continue
    set gated_net [get_nets -of_objects [get_pins $name/GCLK]]
    set gated [registers_below $gated_net]
    if {![llength $gated]} continue
    set free {}
    set siblings [gate_siblings $name]
    foreach scene {slow fast} { dict set free $scene [mean_arrival $siblings $scene] }
    if {[dict get $free slow] eq "" || [dict get $free fast] eq "" || [mean_arrival $gated slow] eq ""} continue
    set offset [copy_offset $gated $free]
    lappend before $offset
    if {abs($offset) > $beyond} {
      set start $offset
      set buffers [lmap pin [clock_loads $gated_net] {
        set inst [get_cells -of_objects $pin]
        if {![string match BUF* [get_property $inst ref_name]]} continue
        set inst
      }]
      foreach insts [list [list $gate] $buffers] {
        if {![llength $insts] || abs($offset) <= $beyond} continue
        set kept [lmap inst $insts { get_property $inst ref_name }]
        set best $kept
        foreach vt {L R SL} {
          set masters [lmap master $kept { threshold_twin $master $vt }]
          if {"" in $masters || $masters eq $kept} continue
          foreach inst $insts master $masters { replace_cell $inst $master }
          set trial [copy_offset $gated $free]
          if {abs($trial) < abs($offset)} {
            set offset $trial
            set best $masters
          }
        }
        foreach inst $insts master $best { replace_cell $inst $master }
      }
      lappend swapped [format "%s %s %+.1f to %+.1f ps" $name [get_property $gate ref_name] $start $offset]
    }
    lappend after $offset
  }
  if {![llength $before]} { error "eco: no clock gate copy with free siblings" }
  foreach line $swapped { puts "eco: threshold of $line" }
  puts [format "eco: %d of %d gate copies beyond %.0f ps tried other thresholds; registers from %+.1f..%+.1f to %+.1f..%+.1f ps of their free siblings" \
    [llength $swapped] [llength $before] $beyond \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
swap_gate_thresholds 9.0

save_stage 8_eco
write_verilog $build_dir/8_eco.v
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
