# Woldgate-TAP floorplan

source flow/common.tcl

# Read the netlist
read_lefs
read_libs
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Use LVT clock gates
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|SL)$} $master -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  }
}

# Make the die and rows from the fixed abstract
source flow/abstract/woldgate_tap_abstract.tcl
set die_urx [lindex $abstract_die 2]
lassign $abstract_core core_llx core_lly core_urx core_ury
initialize_floorplan -die_area $abstract_die -core_area $abstract_core -site $abstract_site
puts [format "core %.2f x %.2f um from the fixed abstract" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

# Measure the macro rows
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}
lassign [macro_size fakeregfile_64x64] regfile_width regfile_height
lassign [macro_size fakeram7_128x64] control_width control_height
lassign [macro_size fakeram_256x64] video_width video_height
set row_width [expr {2 * $regfile_width + 5 * $video_width + 3 * $macro_channel + 3 * $macro_halo}]

# Make routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

# Find the macros by master and link
# Links 0 and 1 go to the north edge, 2 and 3 to the south edge, with the
# outer link of each pair next to the edge.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  if {![regexp {link[^0-9]*([0-3])} $name -> link]} {
    error "macro $name names no link"
  }
  dict lappend macros $master,$link $name
}
foreach key [dict keys $macros] {
  dict set macros $key [lsort [dict get $macros $key]]
}
dict for {key names} $macros {
  puts "macros $key: $names"
}

# Place one macro row, pins facing the shared channels
# Pins sit on the west side in R0. Each pair of facing macros shares one
# channel, and the video banks of a link stand back to back.
proc place_macro_row {edge outer inner} {
  global macros core_llx core_lly core_urx core_ury macro_halo macro_channel
  global macro_east_margin macro_west_limit
  global regfile_width regfile_height control_width control_height video_width video_height row_width
  set x [expr {$core_urx - $macro_east_margin - $row_width}]
  if {$x < $macro_west_limit} {
    puts "WARNING: macro row starts at x = [format %.2f $x] um, west of $macro_west_limit um"
  }
  set x [expr {round($x / 0.054) * 0.054}]
  # Orientation names for pins east and pins west, on the north and south edge
  if {$edge eq "north"} {
    set east_pins MY
    set west_pins R0
  } else {
    set east_pins R180
    set west_pins MX
  }
  set places {}
  lappend places [list fakeregfile_64x64 $outer 0 $x $regfile_height $east_pins]
  set x [expr {$x + $regfile_width + $macro_channel}]
  lappend places [list fakeregfile_64x64 $inner 0 $x $regfile_height $west_pins]
  set x [expr {$x + $regfile_width + $macro_halo}]
  lappend places [list fakeram7_128x64 $outer 0 $x $control_height $east_pins]
  lappend places [list fakeram7_128x64 $inner 0 $x [expr {2 * $control_height + $macro_halo}] $east_pins]
  set x [expr {$x + $control_width + $macro_channel}]
  foreach link [list $outer $inner] {
    lappend places [list fakeram_256x64 $link 0 $x $video_height $west_pins]
    set x [expr {$x + $video_width + $macro_halo}]
    lappend places [list fakeram_256x64 $link 1 $x $video_height $east_pins]
    set x [expr {$x + $video_width + $macro_channel}]
  }
  foreach place $places {
    lassign $place master link index x depth orient
    set name [lindex [dict get $macros $master,$link] $index]
    if {$edge eq "north"} {
      set y [expr {$core_ury - $depth}]
    } else {
      set y [expr {$core_lly + $depth - [lindex [macro_size $master] 1]}]
    }
    set y [expr {floor($y / 0.27) * 0.27}]
    if {$edge eq "south"} { set y [expr {ceil(($core_lly + $depth - [lindex [macro_size $master] 1]) / 0.27) * 0.27}] }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "placed $name ($master, link $link) at [format {%.3f %.3f} $x $y] $orient"
  }
}
place_macro_row north 0 1
place_macro_row south 3 2

# Insert taps and cut rows around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins from the fixed abstract
# DEF writes a FIRM pin as FIXED, so the abstract's FIXED pins go back in as
# FIRM, the status they had in release 1.1.
set tech [[ord::get_db] getTech]
foreach {name layer llx lly urx ury status} $abstract_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "abstract pin $name is no port of the netlist" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without an abstract pin: $unplaced" }
puts "pins: [expr {[llength $abstract_pins] / 7}] from the fixed abstract"

# Tell the placer which quarter each link's pins belong to
# The pins are fixed already. Without these constraints the scan stage's rough
# placement drew lane 1's and lane 3's registers about 140 um east of their
# pins (flow runs r19 and r20), and the lane trees grew to 176 ps.
set quarter [expr {($core_ury - $core_lly) / 4.0}]
foreach n {0 1 2 3} {
  set top [expr {$core_ury - $n * $quarter}]
  set bottom [expr {$top - $quarter}]
  set link_middle [expr {($top + $bottom) / 2.0}]
  set_io_pin_constraint -pin_names lane_clk$n -region left:[expr {$link_middle - 0.5}]-[expr {$link_middle + 0.5}]
  set_io_pin_constraint -pin_names [list lane${n}_data* lane${n}_valid lane${n}_status* lane_rst_n$n "scan_in\[$n\]" "scan_out\[$n\]"] \
    -region left:[expr {$bottom + 1}]-[expr {$top - 1}]
}
set middle [expr {($core_lly + $core_ury) / 2.0}]

# Gather instances into a placement region
proc make_region {name box instances} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances { $group addInst $inst }
  puts "region $name: [llength $instances] instances in {$box}"
}

proc flops_where {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Hold the Gray launch register at the middle of the west column
lassign $gray_region_size gray_width gray_height
set gray_flops [flops_where {*stamp_counter*gray*}]
set column_middle [expr {$core_llx + $west_column_width / 2.0}]
make_region gray_launch [list [expr {$column_middle - $gray_width / 2}] [expr {$middle - $gray_height / 2}] \
  [expr {$column_middle + $gray_width / 2}] [expr {$middle + $gray_height / 2}]] $gray_flops

# Hold the east-edge port registers next to their pins
# A port register is the first flop behind an input port, or the last one
# ahead of an output port, whatever logic lies between.
proc port_flops {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set found {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    if {$inst ni $found} { lappend found $inst }
  }
  return $found
}
set east_inputs [get_ports {cfg_data* cfg_valid cfg_last time_base* out_credit}]
set east_outputs [get_ports {out_data* out_valid out_sop out_eop cfg_ready}]
set east_flops [port_flops $east_inputs $east_outputs]

# Span the east pins
set dbu [[ord::get_db_block] getDefUnits]
set east_low $core_ury
set east_high $core_lly
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] < round($die_urx * $dbu) - 1} continue
    set east_low [expr {min($east_low, [$box yMin] / double($dbu))}]
    set east_high [expr {max($east_high, [$box yMax] / double($dbu))}]
  }
}
set east_low [expr {max($core_lly, $east_low - $east_region_margin)}]
set east_high [expr {min($core_ury, $east_high + $east_region_margin)}]
make_region east_ports [list [expr {$core_urx - $east_register_depth}] $east_low $core_urx $east_high] $east_flops

# Choose the spare cells from the netlist's own counts
# Each function takes its most used drive, summed over the thresholds; the
# buffer takes the most used of x4 and up, to drive a long wire.
set db [ord::get_db]
set drive_counts {}
foreach inst [$block getInsts] {
  if {[regexp {^([A-Z0-9]+?)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> family drive]} {
    dict incr drive_counts $family,$drive
  }
}
proc most_used {family {least 0}} {
  global drive_counts
  set best ""
  set best_count 0
  dict for {key count} $drive_counts {
    lassign [split $key ,] name drive
    if {$name ne $family || [scan $drive %d] < $least} continue
    if {$count > $best_count} {
      set best $drive
      set best_count $count
    }
  }
  if {$best eq ""} { error "spares: the netlist has no $family cell" }
  return $best
}
proc family_count {family} {
  global drive_counts
  dict get $drive_counts $family,[most_used $family]
}
set complex_pair {AOI22 OAI22}
if {[family_count AO22] + [family_count OA22] > [family_count AOI22] + [family_count OAI22]} {
  set complex_pair {AO22 OA22}
}
set spare_families [dict create nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 inv_0 INV inv_1 INV \
  aoi22 [lindex $complex_pair 0] oai22 [lindex $complex_pair 1] xor2 XOR2 and2 AND2 or2 OR2 buf BUF]
set spare_drives {}
dict for {role family} $spare_families {
  dict set spare_drives $role [expr {$family eq "BUF" ? [most_used BUF 4] : [most_used $family]}]
}
dict set spare_families flop SDFH
dict set spare_drives flop [most_used DFFHQN]
dict set spare_families tielo TIELO
dict set spare_drives tielo 1
dict set spare_families tiehi TIEHI
dict set spare_drives tiehi 1
proc spare_master {role threshold} {
  global spare_families spare_drives
  # Flops stay at low threshold, as every flop of the design
  if {$role eq "flop"} { set threshold L }
  set name [dict get $spare_families $role]x[dict get $spare_drives $role]_ASAP7_75t_$threshold
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}
puts "spares: [join [lmap role [dict keys $spare_families] { format %s=%s $role [[spare_master $role R] getName] }] {, }]"

# Write the rows, macros, regions and placed cells for the group plan
proc box_list {box} {
  format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {{"x": %d, "y": %d, "count": %d, "orient": "%s"}} [$box xMin] [$box yMin] [$row getSiteCount] [$row getOrient]]
}
set macro_boxes {}
set placed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_list [$inst getBBox]]
  } else {
    lappend placed_boxes [box_list [$inst getBBox]]
  }
}
# The Gray launch region stays clear of spares. The east port region may
# hold them, because its registers need groups within reach.
set region_boxes {}
foreach region [$block getRegions] {
  if {[$region getName] eq "east_ports"} continue
  foreach box [$region getBoundaries] { lappend region_boxes [box_list $box] }
}
set site [[lindex [$block getRows] 0] getSite]
set layout {}
foreach row $spare_rows {
  lappend layout "\[[join [lmap role $row { format {["%s", %.3f]} $role [expr {max([[spare_master $role L] getWidth], [[spare_master $role R] getWidth]) / double($dbu)}] }] {, }]\]"
}
set core_box [$block getCoreArea]
file mkdir $build_dir/spares
set file [open $build_dir/spares/floorplan.json w]
set settings [list halo $macro_halo pitch $spare_pitch dense_pitch $spare_dense_pitch \
  dense_area "\[[join $spare_dense_area {, }]\]" edge_offset $spare_edge_offset min_spacing $spare_min_spacing \
  site_reach $spare_site_reach reach $spare_reach search $spare_search west_input_depth $spare_west_input_depth \
  west_column_width $west_column_width layout "\[[join $layout {, }]\]"]
puts $file "\{\"dbu\": $dbu, \"site\": \[[$site getWidth], [$site getHeight]\], \"core\": [box_list $core_box],"
puts $file "\"rows\": \[[join $rows {, }]\],"
puts $file "\"macros\": \[[join $macro_boxes {, }]\],"
puts $file "\"placed\": \[[join $placed_boxes {, }]\],"
puts $file "\"keep_out_regions\": \[[join $region_boxes {, }]\],"
puts $file "\"settings\": \{[join [lmap {key value} $settings { format {"%s": %s} $key $value }] {, }]\}\}"
close $file

# Plan the groups and check their reach over every free site
puts [exec python3 scripts/spare_plan.py $build_dir/spares/floorplan.json $build_dir/spares/plan.tcl 2>@1]
source $build_dir/spares/plan.tcl

# Make the groups, fixed where the plan puts them
# Each group has its own tie cells. Ties, tie nets and logic are dont_touch,
# so that the placement stage's tie repair leaves the group's ties shared;
# the flop is left free, because the tree builder can't connect a dont_touch
# flop to its clock.
set spare_count 0
foreach group $spare_plan {
  lassign $group index threshold clock_port cells
  set untouchable {}
  set index [format %03d $index]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  set clock [[$block findBTerm $clock_port] getNet]
  foreach cell $cells {
    lassign $cell role x y orient
    set master [spare_master $role $threshold]
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr spare_count
    switch $role {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock
        continue
      }
      default {
        set tie [expr {$role in $spare_high_roles ? $high : $low}]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            [$inst findITerm [$mterm getName]] connect $tie
          }
        }
      }
    }
    lappend untouchable $inst
  }
  foreach item [concat $untouchable [list $low $high]] { $item setDoNotTouch 1 }
}
puts "spares: [llength $spare_plan] groups, $spare_count cells, fixed"

report_design_area
save_stage 1_floorplan
