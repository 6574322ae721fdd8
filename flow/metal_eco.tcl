# Woldgate-TAP metal-only change

source flow/common.tcl
open_stage 9_final
set ::clock_tree_built 1
read_constraints

# Write everything into the change's own folder
set base_dir $build_dir
set build_dir $::env(ECO_FLOW)
file mkdir $build_dir/logs $build_dir/reports $build_dir/final
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every cell's master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Find a cell by its name as the netlist writes it or as the database keeps it
proc find_cell {name} {
  set block [ord::get_db_block]
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Read the change file
# Each line is "connect INSTANCE PIN NET": the pin leaves its net and joins
# NET, which is made if it does not exist. NET written as @INSTANCE/PIN is
# the net on that pin in the base, which stays right when repair buffers
# renamed the nets of the synthesized netlist. Only a spare may take a new
# input or drive a new net; a cell of the base may only move an input pin.
set changes {}
set file [open $::env(ECO_CHANGE)]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
  if {[llength $words] != 4 || [lindex $words 0] ne "connect"} {
    error "change file line $line_number: expected connect INSTANCE PIN NET, got: $line"
  }
  lassign $words command inst_name pin_name net_name
  set inst [find_cell $inst_name]
  if {$inst eq "NULL"} { error "change file line $line_number: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "change file line $line_number: $inst_name has no pin $pin_name" }
  set spare [string match spare_* [$inst getName]]
  if {!$spare && [$iterm isOutputSignal]} {
    error "change file line $line_number: $inst_name/$pin_name drives a net of the base"
  }
  if {[string index $net_name 0] eq "@"} {
    set reference [string range $net_name 1 end]
    set slash [string last / $reference]
    set other [find_cell [string range $reference 0 [expr {$slash - 1}]]]
    if {$other eq "NULL"} { error "change file line $line_number: no instance in $net_name" }
    set other_pin [$other findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$other_pin eq "NULL" || [$other_pin getNet] eq "NULL"} {
      error "change file line $line_number: no net on $net_name"
    }
    set net_name [[$other_pin getNet] getName]
  }
  lappend changes [list $iterm $net_name $line_number]
}
close $file
puts "metal eco: [llength $changes] connections from $::env(ECO_CHANGE)"

# Check that every spare input taken still sits on its group's ties
foreach change $changes {
  lassign $change iterm net_name line_number
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![string match spare_* $name] || [$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  regexp {^(spare_[0-9]+)_} $name -> group
  if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
    error "change file line $line_number: $name/[[$iterm getMTerm] getName] is not on its group's ties"
  }
}

# Connect, keeping the list of nets whose pins change
global_route -start_incremental
set touched {}
foreach change $changes {
  lassign $change iterm net_name line_number
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "change file line $line_number: no net $net_name for an input"
    }
    set net [odb::dbNet_create $block $net_name]
  }

  # Lift dont_touch from the spare and its tie net while they change
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    if {$old ni $touched} { lappend touched $old }
  }
  $iterm connect $net
  if {$net ni $touched} { lappend touched $net }
  puts "metal eco: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal eco: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/reports/metal_eco_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
check_antennas

# Hold every cell where it stood
set after [cell_places]
set moved 0
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    puts "metal eco: cell $name changed: $place -> [expr {[dict exists $after $name] ? [dict get $after $name] : "removed"}]"
    incr moved
  }
}
if {[dict size $after] != [dict size $before] || $moved} {
  error "metal eco: $moved cells moved, resized or removed, [expr {[dict size $after] - [dict size $before]}] added"
}
puts "metal eco: [dict size $after] cells, none added, moved or resized"

# Write the layout
save_stage 10_metal_eco
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
write_verilog -include_pwr_gnd $build_dir/final/${design}_pg.v
write_abstract_lef $build_dir/final/$design.lef
set file [open $build_dir/reports/metal_eco_nets.txt w]
puts $file "# written by flow/metal_eco.tcl: nets routed again"
foreach net $touched { puts $file [$net getName] }
close $file

# Write parasitics and both modes' constraints
file copy -force [time_extracted 10_metal_eco] $build_dir/final/$design.spef
foreach mode {func shift} {
  set_mode $mode
  write_sdc $build_dir/final/${design}_$mode.sdc
}
set_mode func
report_stage 10_metal_eco
