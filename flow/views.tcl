# Woldgate-TAP timing view of one corner

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS fast FF} $corner]

# Read the final layout with this corner's libraries alone
# A metal-only change names its own database; the SRAM views stay the base's.
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/9_final.odb"}]
set liberty_dir [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$build_dir/liberty"}]
read_db $database
# Read the stages' SRAM views, which are marked as macros
foreach lib $macro_libs {
  set copy [file join $liberty_dir [file tail $lib]]
  if {![file exists $copy]} { error "views: no SRAM view at $copy" }
  lappend libs $copy
}
foreach lib [concat [corner_libs $code] $libs] { read_liberty $lib }

# Read the functional constraints without their drivers
# The top drives the ports with its own cells, and a driver named from the
# slow library would give the fast view slow input transitions.
set source [open $func_sdc]
set undriven [open $build_dir/func_undriven.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $undriven $line }
}
close $source
close $undriven
# Read the wires before the constraints, which measure the clock arrivals
set ::clock_tree_built 1
read_spef $build_dir/final/$design.spef
read_sdc $build_dir/func_undriven.sdc
set_propagated_clock [all_clocks]
# Leave the derates to the top, which applies its own to the model's arcs
unset_timing_derate
read_spef $build_dir/final/$design.spef

# Write the view
set view $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
if {![file exists $view] || [file size $view] == 0} { error "views: no timing model written at $corner" }
puts "views: wrote ${design}_$corner.lib"
