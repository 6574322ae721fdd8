# Woldgate-TAP scan insertion

source flow/common.tcl
open_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Leave synchronizers off the chains
# Their first stage must take any arrival, and a chain through them would
# time a crossing. Reset synchronizers have no scan twin anyway.
proc is_synchronizer {name} {
  if {[regexp {first_stage|release_stages} $name]} { return 1 }
  if {[regexp {^(.*)\.q(\[\d+\])?\$} $name -> prefix]} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string first "$prefix.first_stage" [$inst getName]] == 0} { return 1 }
    }
  }
  return 0
}

# Find where each flop's clock comes from
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Swap flops for scan flops
# The kit's scan flops have no reset and only an inverted output, as the
# plain flops that synthesis chose.
set swapped {}
set synchronizer_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> size]} continue
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend synchronizer_names $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  lappend swapped $scan_inst
}
puts "scan: swapped [llength $swapped] flops, left [llength $synchronizer_names] synchronizer flops"

# Chain the spare flops with their clock domain's flops
# A spare flop's D alone is tied, so that a chain through it shifts as
# through any other flop.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} { lappend spare_flops $inst }
}
lappend swapped {*}$spare_flops
puts "scan: [llength $spare_flops] spare flops join the chains"
global_connect

# Place roughly, to stitch by location
global_placement -density $place_density -skip_io

# Sort each domain's flops into chains
set domains {}
foreach inst $swapped {
  dict lappend domains [clock_source $inst] $inst
}
dict for {source insts} $domains {
  puts "scan: domain $source has [llength $insts] flops"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Order a chain as a loop from its pins' edge and back
# The upper half runs away from the edge and the lower half comes back, so
# both ends lie next to the pins.
proc loop_order {insts from_west} {
  set points [lmap inst $insts { list $inst {*}[location $inst] }]
  set by_y [lsort -integer -index 2 $points]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  if {$from_west} {
    set order [concat [lsort -integer -increasing -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]]
  } else {
    set order [concat [lsort -integer -decreasing -index 1 $upper] [lsort -integer -increasing -index 1 $lower]]
  }
  lmap point $order { lindex $point 0 }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# Stitch one chain from scan_in[n] to scan_out[n]
proc stitch {index insts} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  # Drive scan_out from the last flop, through the port's own buffer if any
  set out_net [port_net "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver_inst ne "" && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    [$driver_inst findITerm A] disconnect
    [$driver_inst findITerm A] connect $net
  } else {
    if {$driver ne ""} { $driver disconnect }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    $bterm connect $net
  }
  puts "scan: chain $index has [llength $insts] flops"
}

# Lane chains, one a lane on the west edge
foreach n $lane_chains {
  if {![dict exists $domains lane_clk$n]} { error "no flops on lane_clk$n" }
  stitch $n [loop_order [dict get $domains lane_clk$n] 1]
}

# Core chains in horizontal bands, each a loop from the east edge
set core_flops [lsort -integer -index 2 [lmap inst [dict get $domains core_clk] { list $inst {*}[location $inst] }]]
set band_count [llength $core_chains]
set per_band [expr {int(ceil([llength $core_flops] / double($band_count)))}]
foreach n $core_chains band [lrange {0 1 2 3 4 5 6 7 8 9 10 11} 0 [expr {$band_count - 1}]] {
  set members [lrange $core_flops [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
  stitch $n [loop_order [lmap point $members { lindex $point 0 }] 0]
}
set unchained [expr {[llength $swapped] - [llength [dict get $domains core_clk]]}]
foreach n $lane_chains { incr unchained -[llength [dict get $domains lane_clk$n]] }
if {$unchained != 0} { error "$unchained scan flops are on no known clock" }

# Tie every scan enable to scan_en through a buffer tree
# Each level groups up to scan_en_fanout loads by location under a buffer
# at their centre, until the port drives few enough.
set loads {}
foreach inst $swapped { lappend loads [$inst findITerm SE] }
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { lappend loads $pin }
  }
}
set buffer_master [$db findMaster $scan_en_buffer]
set level 0
while {[llength $loads] > $scan_en_fanout} {
  set points [lsort -integer -index 1 [lmap load $loads {
    lassign [[$load getInst] getLocation] x y
    list $load $x $y
  }]]
  set columns [expr {int(ceil(sqrt([llength $points] / double($scan_en_fanout))))}]
  set per_column [expr {int(ceil([llength $points] / double($columns)))}]
  set next {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $points [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
    for {set i 0} {$i < [llength $column]} {incr i $scan_en_fanout} {
      set group [lrange $column $i [expr {$i + $scan_en_fanout - 1}]]
      set name "scan_en_tree_${level}_[llength $next]_$c"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sx 0
      set sy 0
      foreach point $group {
        lassign $point load x y
        incr sx $x
        incr sy $y
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
  }
  puts "scan: scan_en level $level has [llength $next] buffers"
  set loads $next
  incr level
}
set scan_en_net [port_net scan_en]
foreach load $loads {
  $load disconnect
  $load connect $scan_en_net
}
global_connect

# Time with the chains in place
estimate_parasitics -placement
report_stage 3_scan
save_stage 3_scan
