# Woldgate-TAP final views

source flow/common.tcl
open_stage 8_eco
set ::clock_tree_built 1
read_constraints

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout
file mkdir $build_dir/final
save_stage 9_final
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
write_verilog -include_pwr_gnd $build_dir/final/${design}_pg.v
write_abstract_lef $build_dir/final/$design.lef

# Write parasitics and both modes' constraints
file copy -force [time_extracted 9_final] $build_dir/final/$design.spef
foreach mode {func shift} {
  set_mode $mode
  write_sdc $build_dir/final/${design}_$mode.sdc
}
set_mode func
report_stage 9_final
