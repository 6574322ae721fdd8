# Woldgate-TAP slew check on the open timer

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_def $::env(EXTRACT_DEF)
read_spef $::env(EXTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# Hold every pin to the limit less the margin
set limit [expr {$liberty_max_slew * (1.0 - $routed_slew_margin / 100.0)}]
set_max_transition $limit [current_design]

# List the drivers of the nets over it
# The router's timer leaves slew unpropagated on nets that carry no timed
# path, such as the scan enable tree, so its own repair never sees them.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name]
  }
}
set out [open $::env(SLEW_DRIVERS) w]
dict for {cell master} $drivers { puts $out "$cell $master" }
close $out
puts "slew check: [dict size $drivers] drivers over $limit ps or their load limit"
