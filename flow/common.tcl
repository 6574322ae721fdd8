# Woldgate-TAP stage helpers

source flow/settings.tcl
set_thread_count $thread_count

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_libs {} {
  global macro_libs
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach lib [corner_libs $code] { read_liberty -corner $corner $lib }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
  }
}

proc read_constraints {} {
  global func_sdc derate macro_derate platform_dir macro_masters dont_use_cells
  read_sdc $func_sdc
  set_timing_derate -early [expr {1 - $derate}]
  set_timing_derate -late [expr {1 + $derate}]
  foreach master $macro_masters {
    set cells [get_lib_cells */$master]
    set_timing_derate -cell_delay -early [expr {1 - $macro_derate}] $cells
    set_timing_derate -cell_delay -late [expr {1 + $macro_derate}] $cells
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc open_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libs
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "saved $name"
}

proc report_stage {name} {
  global build_dir
  set file $build_dir/reports/$name.rpt
  file mkdir [file dirname $file]
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_design_area >> $file
  puts "stage $name: setup [worst_slack -max] ps, hold [worst_slack -min] ps, tns [total_negative_slack -max] ps"
}
