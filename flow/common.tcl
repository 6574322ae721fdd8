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

# Size the clock gate copies against their free siblings
# Each copy's free siblings are found as the clock report finds them: the
# free registers under the copy's clock net, or a level up. The SRAM clock
# gates are sized too, since the report counts an SRAM clock pin as a
# register. Where the copy's registers lie more than clone_trim from them at
# SS or FF, the buffers below the copy, all at one size, and then the copy
# itself take the size that brings them closest. A copy still more than
# delay_beyond early gets a small buffer ahead of its clock pin, and its clock
# net then loses its extracted wire until the stage routes it.
proc clock_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [clock_loads $net] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[info exists ::clock_register([get_full_name $inst])] || [lsearch -exact $::macro_masters $master] >= 0} {
        lappend found $pin
      }
      if {![string match BUF* [get_property $inst ref_name]]} continue
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $found
}

proc mean_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc copy_offset {gated free} {
  set worst 0.0
  foreach scene {slow fast} {
    set offset [expr {[mean_arrival $gated $scene] - [dict get $free $scene]}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# Worst clock slew at a list of register clock pins, over the loaded scenes
proc worst_clock_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Clock buffers anywhere below a net
proc subtree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found $inst
    lappend found {*}[subtree_buffers [[$inst findITerm Y] getNet]]
  }
  return $found
}

proc balance_gate_copies {stage delay_beyond} {
  global clone_trim clone_sizes clone_below_buffers clone_delay_buffers clone_size
  set block [ord::get_db_block]
  array unset ::clock_register
  foreach cell [all_registers -edge_triggered -cells] { set ::clock_register([get_full_name $cell]) 1 }
  set trimmed 0
  set delayed 0
  set ::gate_copies_raised 0
  set ::gate_copies_flattened 0
  set before {}
  set after {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set clock_net [get_nets -quiet -of_objects [get_pins $name/CLK]]
    if {![llength $clock_net]} continue
    set gated_net [get_nets -of_objects [get_pins $name/GCLK]]
    set gated [registers_below $gated_net]
    if {![llength $gated]} continue

    # Find the free siblings, a level up where the gate's own net has none
    set net $clock_net
    set level 0
    set siblings [registers_below $net]
    while {![llength $siblings] && $level < 3} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} break
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      incr level
      set siblings [registers_below $net]
    }
    set free {}
    foreach scene {slow fast} { dict set free $scene [mean_arrival $siblings $scene] }
    if {[dict get $free slow] eq "" || [dict get $free fast] eq "" || [mean_arrival $gated slow] eq ""} continue
    set offset [copy_offset $gated $free]
    lappend before $offset

    # Take out buffers below a copy whose registers fit one leaf
    # The tree builder can put several small buffers under a copy of a few
    # registers: three BUFx4 under five registers left clockgate$_37 17.2 ps
    # late in flow run r31, and a buffer over three BUFx8 under ten, within 4 ps
    # at the tree stage, came out 11.1 ps late once routed in r32. At the tree
    # stage the registers join the copy's own net and the buffers go, unless
    # that takes them farther from their free siblings than the trim or slows
    # their clock edge: five registers spread wide on an ICGx2 read 84 ps of
    # clock slew at TT in sign-off run s17, against 60.
    set buffers [lmap pin [clock_loads $gated_net] {
      set inst [get_cells -of_objects $pin]
      if {![string match BUF* [get_property $inst ref_name]]} continue
      set inst
    }]
    set subtree [subtree_buffers [[[$block findInst $name] findITerm GCLK] getNet]]
    if {$stage eq "cts" && [llength $subtree] > 1 && [llength $gated] <= $clone_size} {
      set copy_net [[[$block findInst $name] findITerm GCLK] getNet]
      set slew_before [worst_clock_slew $gated]
      set moved {}
      foreach inst $subtree {
        set below [[$inst findITerm Y] getNet]
        foreach iterm [$below getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
          $iterm disconnect
          $iterm connect $copy_net
          lappend moved [list $iterm $below]
        }
      }
      set trial [copy_offset $gated $free]
      if {abs($trial) <= max(abs($offset), $clone_trim) && [worst_clock_slew $gated] <= $slew_before} {
        set offset $trial
        foreach inst $subtree {
          set below [[$inst findITerm Y] getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $below
        }
        incr ::gate_copies_flattened
        set buffers {}
      } else {
        foreach pair $moved {
          lassign $pair iterm below
          $iterm disconnect
          $iterm connect $below
        }
      }
    }

    if {abs($offset) <= $clone_trim} {
      lappend after $offset
      continue
    }

    # Try the buffers below first, all at one size, then the copy
    set candidates {}
    if {[llength $buffers] >= 1} {
      lappend candidates [list $buffers $clone_below_buffers]
    }
    lappend candidates [list [list $gate] $clone_sizes]
    foreach candidate $candidates {
      lassign $candidate insts masters
      foreach master $masters {
        set kept [lmap inst $insts { get_property $inst ref_name }]
        if {[lsort -unique $kept] eq [list $master]} continue
        foreach inst $insts { replace_cell $inst $master }
        set trial [copy_offset $gated $free]
        if {abs($trial) < abs($offset)} {
          set offset $trial
        } else {
          foreach inst $insts old $kept { replace_cell $inst $old }
        }
      }
    }

    # Hang a copy still late on the net one level up
    # In flow run r26 one copy stayed 13.5 ps late with every size tried.
    if {$offset > $clone_trim} {
      set copy [$block findInst $name]
      set clock_iterm [$copy findITerm CLK]
      set tree_net [$clock_iterm getNet]
      set upper ""
      foreach iterm [$tree_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} { set upper [[$driver findITerm A] getNet] }
      }
      if {$upper ne "" && $upper ne "NULL"} {
        $clock_iterm disconnect
        $clock_iterm connect $upper
        set trial [copy_offset $gated $free]
        if {abs($trial) < abs($offset)} {
          set offset $trial
          incr ::gate_copies_raised
        } else {
          $clock_iterm disconnect
          $clock_iterm connect $tree_net
        }
      }
    }

    # Delay a copy still early by a buffer ahead of its clock pin
    # At the tree stage any copy beyond the trim, on the routed layout only a
    # copy beyond the plan's 10 ps: one stayed 10.2 ps early at FF after
    # sizing in flow run r35.
    if {$offset < -$delay_beyond} {
      set copy [$block findInst $name]
      set clock_iterm [$copy findITerm CLK]
      set tree_net [$clock_iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clone_delay_buffers 0]] ${name}_delay]
      set delayed_net [odb::dbNet_create $block ${name}_delay]
      $delayed_net setSigType CLOCK
      lassign [$copy getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $tree_net
      [$buffer findITerm Y] connect $delayed_net
      $clock_iterm disconnect
      $clock_iterm connect $delayed_net
      set delay_cell [get_cells ${name}_delay]
      set best ""
      foreach master $clone_delay_buffers {
        if {$master ne [get_property $delay_cell ref_name]} { replace_cell $delay_cell $master }
        set trial [copy_offset $gated $free]
        if {abs($trial) < abs($offset)} {
          set offset $trial
          set best $master
        }
      }
      if {$best eq ""} {
        $clock_iterm disconnect
        $clock_iterm connect $tree_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed_net
      } else {
        replace_cell $delay_cell $best
        incr delayed
      }
    }
    lappend after $offset
    incr trimmed
  }
  if {![llength $before]} { error "$stage: no clock gate copy with free siblings" }
  set limit 10.0
  set beyond_before [llength [lmap value $before { if {abs($value) <= $limit} continue; set value }]]
  set beyond_after [llength [lmap value $after { if {abs($value) <= $limit} continue; set value }]]
  puts [format "%s: sized %d of %d gate copies, %d behind a buffer, %d a level up, %d without their buffers below; beyond %.0f ps: %d before, %d after; registers from %+.1f..%+.1f to %+.1f..%+.1f ps of their free siblings" \
    $stage $trimmed [llength $before] $delayed $::gate_copies_raised $::gate_copies_flattened $limit $beyond_before $beyond_after \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
