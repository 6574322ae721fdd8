# Woldgate-TAP stage helpers

source flow/settings.tcl
set_thread_count $thread_count

# Mark the SRAM views as macros
# The kit's SRAM Liberty files carry no is_macro_cell. Under the router the
# constraints' mean-arrival helper tells a macro by that flag alone, so it took
# the SRAM clock pins for sinks of the tree, which sign-off leaves out by their
# LEF class. The stages read copies that carry the flag.
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
set macro_libs [lmap lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub {\n\s*cell\s*\([^)]*\)\s*\{} $text "&\n    is_macro_cell : true;" text]} {
    error "macro liberty: no cell group in $lib"
  }
  set copy [file join $liberty_dir [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  set copy
}]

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

# Read both modes
# The functional mode keeps the slow and fast scenes of define_corners; the
# shift mode gets two scenes of its own on the same libraries, so that every
# repair sees shift hold as well.
proc read_constraints {{modes {func shift}}} {
  global func_sdc shift_sdc macro_libs platform_dir dont_use_cells
  foreach mode $modes {
    set_mode $mode
    read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  }
  if {"shift" in $modes && ![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty [concat [corner_libs SS] $macro_libs]
    define_scene shift_fast -mode shift -liberty [concat [corner_libs FF] $macro_libs]
    set ::shift_scenes {shift_slow shift_fast}
  }
  set_mode func
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Time on extracted wires
# The router's own extraction read about a quarter more capacitance than the
# open extractor that sign-off uses, which left fast-corner hold 4 ps better
# here than at sign-off. The routed DEF is therefore extracted by the open
# extractor, and its SPEF is read for every scene.
proc time_extracted {name} {
  global build_dir
  set def $build_dir/$name.def
  set spef $build_dir/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $build_dir/logs/extract_$name.log 2>@1
  read_spef $spef

  # Read the constraints again on the extracted wires
  # The core-side and tester port budgets count from the register nearest the
  # mean clock arrival, which the constraints measure when they are read. On
  # the unextracted tree that register lay 4.6 ps early at SS and 5.8 ps early
  # at FF (release 1.1), so input paths read that much better than at sign-off.
  # The SPEF is read once more afterwards, as sign-off does, because the
  # measurement leaves each net's reduced model behind.
  read_constraints
  read_spef $spef
  return $spef
}

# Upsize the drivers of nets over the slew limit
# The open timer finds them on the extracted wires. Each driver takes the
# smallest cell of its kind and threshold with at least twice its drive.
proc upsize_slew_drivers {name} {
  global build_dir
  set ::env(EXTRACT_DEF) $build_dir/$name.def
  set ::env(EXTRACT_SPEF) $build_dir/$name.spef
  set ::env(SLEW_DRIVERS) $build_dir/reports/${name}_slew_drivers.txt
  exec openroad -no_init -no_splash -exit flow/slew_check.tcl > $build_dir/logs/slew_check_$name.log 2>@1
  set file [open $::env(SLEW_DRIVERS)]
  set lines [split [string trim [read $file]] \n]
  close $file
  set count 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line inst master
    if {![regexp {^(.*)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind drive vt]} {
      error "upsize: no drive in master $master of $inst"
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells "${kind}x*_$vt"] {
      set cell_name [get_property $cell name]
      if {![regexp {^(.*)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $cell_name -> cell_kind cell_drive cell_vt]} continue
      if {$cell_kind ne $kind || $cell_vt ne $vt || $cell_drive < 2 * $drive} continue
      if {$best eq "" || $cell_drive < $best_drive} {
        set best $cell_name
        set best_drive $cell_drive
      }
    }
    if {$best eq ""} { error "upsize: no stronger cell than $master for $inst" }
    replace_cell [get_cells $inst] $best
    puts "upsize: $inst from $master to $best"
    incr count
  }
  return $count
}

proc open_stage {name {modes {func shift}}} {
  global build_dir
  read_db $build_dir/$name.odb
  read_libs
  read_constraints $modes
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
  set summary {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend summary [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  if {[info exists ::route_violations]} {
    lappend summary "router violations $::route_violations"
  }
  set out [open $file w]
  puts $out [join $summary \n]
  puts $out "tns [total_negative_slack -max] ps, hold tns [total_negative_slack -min] ps"
  close $out
  foreach scenes {{slow fast} {shift_slow shift_fast}} {
    report_checks -scenes $scenes -path_delay max -group_path_count 10 -format full_clock_expanded >> $file
    report_checks -scenes $scenes -path_delay min -group_path_count 10 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "stage $name: [join $summary {, }], tns [format %.1f [total_negative_slack -max]] ps"
}
