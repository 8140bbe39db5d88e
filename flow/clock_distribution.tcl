# Designed clock distribution

# Split the core into regions along the bands and the lane slices
# The bands stack from the south edge as the floorplan stacks them: lanes, corridor, front end. The columns
# follow the lane slices, and the middle of the south edge, where a design has one, is shared by the two
# middle columns.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set frontend_y0 [expr {$core_y1 - $::env(FRONTEND_HEIGHT)}]
set corridor_y0 [expr {$frontend_y0 - $::env(CORRIDOR_HEIGHT)}]
set lane_width [expr {($core_x1 - $core_x0) / 4.0}]
if {$::env(LANE_SLICE_WIDTH) ne ""} {
  set lane_width $::env(LANE_SLICE_WIDTH)
}
set column_edges [list $core_x0 [expr {$core_x0 + $lane_width}] [expr {($core_x0 + $core_x1) / 2.0}] \
  [expr {$core_x1 - $lane_width}] $core_x1]
set band_edges [list lanes $core_y0 $corridor_y0 corridor $corridor_y0 $frontend_y0 frontend $frontend_y0 $core_y1]
set regions {}
foreach {band y0 y1} $band_edges {
  foreach column {a b c d} x0 [lrange $column_edges 0 3] x1 [lrange $column_edges 1 4] {
    lappend regions ${band}_$column [list $x0 $y0 $x1 $y1]
    puts [format "region %s_%s: %.2f to %.2f um by %.2f to %.2f um" $band $column $x0 $x1 $y0 $y1]
  }
}

proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 + 1e-6 && $y >= $y0 && $y < $y1 + 1e-6} {
      return $name
    }
  }
  error "($x, $y) lies in no region"
}

proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[plain_name $inst] has no output"
}

# Split placed items {object x y ...} into parts of near equal count, cutting the longer side each time
proc split_by_location {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $items]) * $low_parts / $parts))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Make a placed cell and the net that it drives
proc new_driver {master_name name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "could not make $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_of $inst] connect $net
  return [list $inst $net]
}

proc mean_point {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Drive clusters of pins {iterm x y} by one buffer each at the cluster's center, and give back the buffers'
# inputs as items of the level above
# A cluster wider than the span setting takes the wide buffer, so that its wire does not slow it.
proc span_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc drive_clusters {items fanout master_name wide_master_name prefix} {
  set above {}
  set number 0
  foreach cluster [split_by_location $items [expr {int(ceil(double([llength $items]) / $fanout))}]] {
    lassign [mean_point $cluster] x y
    if {[span_of $cluster] > $::env(CLOCK_CLUSTER_SPAN)} {
      set master_name $wide_master_name
    }
    lassign [new_driver $master_name ${prefix}_$number $x $y] buffer net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend above [list [$buffer findITerm A] $x $y]
    incr number
  }
  return $above
}

# Move each functional clock gate below a root gate to the middle of its registers
# The placer puts a gate where its enable pulls it, up to 25 um from the registers that it clocks.
set gates_moved 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match $::env(STAGGER_GATE_CELLS) $name] ||
      [string match $::env(SPARE_PREFIX)* $name]} {
    continue
  }
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  set points [lmap register $registers {concat $register [center_of $register]}]
  lassign [mean_point $points] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr gates_moved
}
puts "moved $gates_moved functional clock gates to the middle of their registers"

# Describe a clock sink {iterm x y kind count}
# A sink is a register, a functional clock gate with the registers behind it, or the test clock mux with the
# ring's registers, and it counts the registers that it clocks. A gate with more registers than it drives alone,
# or spread wider, is a large gate and gets a buffer beside it.
set gate_direct_max $::env(CLOCK_GATE_DIRECT_MAX)
proc sink_of {iterm} {
  global gate_direct_max
  set sink [$iterm getInst]
  set master [[$sink getMaster] getName]
  lassign [center_of $sink] x y
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $iterm $x $y register 1]
  } elseif {[string match ICG* $master]} {
    set registers [registers_below [[$sink findITerm GCLK] getNet]]
    set span [span_of [lmap register $registers {concat $register [center_of $register]}]]
    set large [expr {[llength $registers] > $gate_direct_max || $span > $::env(CLOCK_GATE_DIRECT_SPAN)}]
    return [list $iterm $x $y [expr {$large ? "large_gate" : "gate"}] [llength $registers]]
  } elseif {[string match $::env(RING_CLOCK_MUX_CELL) [plain_name $sink]]} {
    return [list $iterm $x $y mux [llength [registers_below [[output_of $sink] getNet]]]]
  }
  error "unexpected clock sink [plain_name $sink] ($master)"
}

# Find the sinks of each stagger group's root gate
set root_gates [dict create]
set sinks [dict create]
set weights [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $::env(STAGGER_GATE_CELLS) $name]} {
    continue
  }
  if {![regexp {\[(\d+)\]} $name -> group]} {
    error "no group number in the root gate $name"
  }
  dict set root_gates $group $inst
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [sink_of $iterm] iterm x y kind count
    set region [region_of $x $y]
    dict lappend sinks $group [list $iterm $x $y $kind $count $region]
    dict incr weights "$group $region" $count
  }
}
if {[lsort [dict keys $root_gates]] ne {0 1 2 3}} {
  error "root gates found for groups [dict keys $root_gates]"
}

# Give each group a clone of its root gate in every region where it clocks enough registers, at the middle of the
# group's sinks in the region
set clone_minimum $::env(CLOCK_CLONE_MIN_REGISTERS)
set clone_points [dict create]
foreach group [lsort [dict keys $root_gates]] {
  set largest ""
  set largest_count 0
  foreach {region box} $regions {
    set count [expr {[dict exists $weights "$group $region"] ? [dict get $weights "$group $region"] : 0}]
    if {$count >= $clone_minimum} {
      set inside [lmap item [dict get $sinks $group] {expr {[lindex $item 5] eq $region ? $item : [continue]}}]
      dict set clone_points "$group $region" [mean_point $inside]
    }
    if {$count > $largest_count} {
      set largest $region
      set largest_count $count
    }
  }
  if {[llength [lsearch -all -glob [dict keys $clone_points] "$group *"]] == 0} {
    set inside [lmap item [dict get $sinks $group] {expr {[lindex $item 5] eq $largest ? $item : [continue]}}]
    dict set clone_points "$group $largest" [mean_point $inside]
  }
}

# Find the nearest of a set of named points
proc nearest {points x y} {
  set best ""
  set best_distance 1e12
  foreach name [dict keys $points] {
    lassign [dict get $points $name] point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Give every sink to the clone of its group in its region, or else to the group's nearest clone
set clone_sinks [dict create]
foreach group [lsort [dict keys $sinks]] {
  set group_points [dict filter $clone_points key "$group *"]
  foreach item [dict get $sinks $group] {
    lassign $item iterm x y kind count region
    set key "$group $region"
    if {![dict exists $clone_points $key]} {
      set key [nearest $group_points $x $y]
    }
    dict lappend clone_sinks $key $item
  }
}

# Build the trunk from the clock pin to the taps
# The pin's buffer drives one buffer for each column, on a spine that runs east to west at the top of the lane
# band, or at the middle of the clones where that lies lower. A column's net is the tap of the column's regions
# and reaches each clone in them, so the trunk crosses the corridor on the vertical layers alone and every clone
# is two strong buffers below the pin.
set clock_port [$block findBTerm $::env(SCAN_CLOCK_PORT)]
set clock_net [$clock_port getNet]
set clone_ys [lmap {key point} $clone_points {lindex $point 1}]
set spine_y [expr {min(([tcl::mathfunc::min {*}$clone_ys] + [tcl::mathfunc::max {*}$clone_ys]) / 2.0, \
  $corridor_y0 - $::env(CLOCK_SPINE_SETBACK))}]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_loads [$clock_net getITerms]
lassign [new_driver $::env(CLOCK_ROOT_BUFFER) clock_trunk_pin $pin_x [expr {$core_y0 + 0.3}]] pin_buffer pin_net
[$pin_buffer findITerm A] connect $clock_net
set tap_nets [dict create]
set taps [dict create]
set column_nets [dict create]
foreach letter {a b c d} x0 [lrange $column_edges 0 3] x1 [lrange $column_edges 1 4] {
  set column_points [dict filter $clone_points script {key point} {string match *_$letter [lindex $key 1]}]
  if {[dict size $column_points] == 0} {
    continue
  }
  set column_x [expr {($x0 + $x1) / 2.0}]
  lassign [new_driver $::env(CLOCK_TRUNK_BUFFER) clock_trunk_column_$letter $column_x $spine_y] column_buffer column_net
  [$column_buffer findITerm A] connect $pin_net
  dict set column_nets $letter $column_net
  foreach key [dict keys $column_points] {
    dict set tap_nets [lindex $key 1] $column_net
  }
  dict set taps $letter [list $column_x $spine_y]
}
puts [format "trunk: %d columns, %d regions with clones, spine at %.2f um" [dict size $taps] [dict size $tap_nets] $spine_y]

# Move the phase counter and every other load of the clock pin onto the nearest column
# The stagger enables are then launched by a clock that arrives with the clones' own.
foreach iterm $trunk_loads {
  set inst [$iterm getInst]
  if {[lsearch -exact [dict values $root_gates] $inst] >= 0} {
    continue
  }
  lassign [center_of $inst] x y
  set letter [nearest $taps $x $y]
  $iterm disconnect
  $iterm connect [dict get $column_nets $letter]
  puts "[plain_name $inst]/[[$iterm getMTerm] getName] on the trunk's column $letter"
}

# Find each group's memories, from the root gate that their clock pins hung on
set macro_groups [dict create]
foreach inst [dict keys $macro_clocks] {
  set pins [dict get $macro_clocks $inst]
  set group ""
  foreach candidate [dict keys $root_gates] {
    if {[[[dict get $root_gates $candidate] findITerm GCLK] getNet] eq [lindex $pins 0 1]} {
      set group $candidate
    }
  }
  if {$group eq ""} {
    error "the clock pins of [plain_name $inst] hung on no root gate"
  }
  dict set macro_groups $inst $group
}

# Make the clones of each root gate, and keep the root gate itself for the group's memories
# The sign-off's comparison of the final netlist with the RTL follows a memory's clock pin to the root gate by its
# name, and memories behind clones failed it (runs/pnr-32-designed-clock.rst). The root gate therefore stands at the
# middle of its group's memories and drives only their clock buffers, one beside each memory, and is padded to the
# registers' target less the memories' advance. A group without memories keeps its root gate as the clone of its
# largest region. A clone takes the root gate's enable and a test enable tied low as the root gate's is. Clones and
# root gates are a stronger gate than the one that synthesis keeps, because each drives the top of a tree across
# its region.
set clones [dict create]
set memory_gates [dict create]
set memory_buffers [dict create]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_CLONE_GATE)]
foreach group [lsort [dict keys $root_gates]] {
  set root [dict get $root_gates $group]
  $root swapMaster $gate_master
  [$root findITerm CLK] disconnect
  set memories [lmap inst [dict keys $macro_groups] {expr {[dict get $macro_groups $inst] == $group ? $inst : [continue]}}]
  set regions [lmap key [dict keys $clone_points] {expr {[lindex $key 0] == $group ? [lindex $key 1] : [continue]}}]
  if {[llength $memories] > 0} {
    set points [lmap inst $memories {concat $inst [center_of $inst]}]
    lassign [mean_point $points] x y
    $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set root_net [[$root findITerm GCLK] getNet]
    $root_net setSigType CLOCK
    set column [nearest $taps $x $y]
    [$root findITerm CLK] connect [dict get $column_nets $column]
    foreach inst $memories {
      set pins [dict get $macro_clocks $inst]
      set box [[lindex $pins 0 0] getBBox]
      lassign [new_driver $::env(MACRO_CLOCK_BUFFER) macro_clock_buffer_[dict size $memory_buffers] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] buffer net
      foreach entry $pins {
        [lindex $entry 0] connect $net
      }
      [$buffer findITerm A] connect $root_net
      dict set memory_buffers $inst $buffer
      dict lappend memory_gates $group {*}[lmap entry $pins {lindex $entry 0}]
    }
    dict set clones "$group memories" [list $root $root_net]
    puts [format "root gate of group %s at (%.1f, %.1f) on column %s, for %d memories" $group $x $y $column \
      [llength $memories]]
    set largest ""
  } else {
    set largest [lindex [lsort -command [list apply {{group a b} {
      global weights
      expr {[dict get $weights "$group $b"] - [dict get $weights "$group $a"]}
    }} $group] $regions] 0]
  }
  foreach region $regions {
    set key "$group $region"
    lassign [dict get $clone_points $key] x y
    if {$region eq $largest} {
      set clone $root
      $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set gated_net [[$clone findITerm GCLK] getNet]
    } else {
      lassign [new_driver $::env(CLOCK_CLONE_GATE) [$root getName]_$region $x $y] clone gated_net
      [$clone findITerm ENA] connect [[$root findITerm ENA] getNet]
      set test_net [[$root findITerm SE] getNet]
      set test_driver [$test_net getFirstOutput]
      if {$test_driver ne "NULL" && [string match TIE* [[[$test_driver getInst] getMaster] getName]]} {
        set tie [odb::dbInst_create $block [[$test_driver getInst] getMaster] [$root getName]_${region}_tie]
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set test_net [odb::dbNet_create $block [$root getName]_${region}_tie_net]
        [output_of $tie] connect $test_net
      }
      [$clone findITerm SE] connect $test_net
    }
    [$clone findITerm CLK] connect [dict get $tap_nets $region]
    $gated_net setSigType CLOCK
    dict set clones $key [list $clone $gated_net]
  }
}
set macro_clocks [dict create]
puts "clones: [dict size $clones] of the four root gates"

# Build a tree of fixed levels below a net, from its sinks {iterm x y height}
# Sinks are taken up level by level from the lowest height, each level clustered by location into buffers of
# the level's fanout, until every sink stands at one height and the net drives at most the top fanout. Every
# register then lies the same number of cells below the net, set by the sinks' counts and not by where they
# stand.
set leaf_fanout $::env(CLOCK_LEAF_FANOUT)
set branch_fanout $::env(CLOCK_BRANCH_FANOUT)
proc build_tree {net items prefix top_fanout} {
  global leaf_fanout branch_fanout
  set height 0
  set buffers 0
  while {1} {
    set level [lmap item $items {expr {[lindex $item 3] == $height ? $item : [continue]}}]
    set higher [lmap item $items {expr {[lindex $item 3] > $height ? $item : [continue]}}]
    if {[llength $higher] == 0 && [llength $level] <= $top_fanout} {
      break
    }
    if {[llength $level] == 0} {
      incr height
      continue
    }
    set fanout [expr {$height == 0 ? $leaf_fanout : $branch_fanout}]
    set master [expr {$height == 0 ? $::env(CLOCK_LEAF_BUFFER) : $::env(CLOCK_BRANCH_BUFFER)}]
    set wide_master [expr {$height == 0 ? $::env(CLOCK_WIDE_LEAF_BUFFER) : $::env(CLOCK_BRANCH_BUFFER)}]
    set above [drive_clusters $level $fanout $master $wide_master ${prefix}_$height]
    incr buffers [llength $above]
    incr height
    set items [concat $higher [lmap item $above {concat $item $height}]]
  }
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  return [list $height $buffers [llength $items]]
}

# Drive the registers of each large gate by one buffer beside the gate
# The gate is a weak cell, and a tree of its own below it would take two levels.
set ring_mux ""
set ring_sinks {}
foreach inst [$block getInsts] {
  if {[string match $::env(RING_CLOCK_MUX_CELL) [plain_name $inst]]} {
    set ring_mux $inst
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ring_sinks [sink_of $iterm]
      }
    }
  }
}
set gate_buffers 0
foreach item [concat {*}[dict values $clone_sinks] $ring_sinks] {
  lassign $item iterm x y kind count
  if {$kind ne "large_gate"} {
    continue
  }
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [center_of $gate] x y
  lassign [new_driver $::env(CLOCK_GATE_BUFFER) clock_gate_buffer_$gate_buffers $x $y] buffer net
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $net
    }
  }
  [$buffer findITerm A] connect $gated_net
  incr gate_buffers
}
puts "functional clock gates: $gate_buffers with more than $gate_direct_max registers or wider than $::env(CLOCK_GATE_DIRECT_SPAN) um, each with a buffer beside it"

# Build the ring's tree below the test clock mux, behind a strong buffer beside the mux, and give the ring clock
# pin a buffer of its own
# Each sink stands as high as the cells between it and its registers: a register 0, a gate that drives its
# registers alone 1, a large gate 2.
set heights [dict create register 0 gate 1 large_gate 2]
set mux_height 1
if {$ring_mux ne ""} {
  lassign [center_of $ring_mux] x y
  lassign [new_driver $::env(CLOCK_CLONE_BUFFER) clock_ring_driver $x $y] driver driver_net
  set mux_net [[output_of $ring_mux] getNet]
  foreach load [$mux_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
    }
  }
  [$driver findITerm A] connect $mux_net
  set items [lmap item $ring_sinks {lassign $item iterm x y kind; list $iterm $x $y [dict get $heights $kind]}]
  lassign [build_tree $driver_net $items clock_ring $::env(CLOCK_RING_TOP_FANOUT)] ring_height ring_buffers
  set mux_height [expr {$ring_height + 2}]
  puts "ring: $ring_buffers buffers in $ring_height levels below the test clock mux's buffer"
  set ring_port [$block findBTerm $::env(SCAN_RING_CLOCK_PORT)]
  set ring_net [$ring_port getNet]
  set box [$ring_port getBBox]
  lassign [new_driver $::env(CLOCK_RING_PIN_BUFFER) clock_ring_pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {$core_y0 + 0.3}]] pin_buffer pin_buffer_net
  foreach load [$ring_net getITerms] {
    $load disconnect
    $load connect $pin_buffer_net
  }
  [$pin_buffer findITerm A] connect $ring_net
}
dict set heights mux $mux_height

# Build each clone's local tree, the test clock mux standing above the ring's tree
set local_trees [dict create]
foreach key [lsort [dict keys $clone_sinks]] {
  set items {}
  set registers 0
  foreach item [dict get $clone_sinks $key] {
    lassign $item iterm x y kind count
    set height [dict get $heights $kind]
    lappend items [list $iterm $x $y $height]
    incr registers $count
  }
  set prefix clock_local_[string map {" " _} $key]
  lassign [build_tree [lindex [dict get $clones $key] 1] $items $prefix $::env(CLOCK_TOP_FANOUT)] height buffers top
  dict set local_trees $key [list $height $buffers $registers $top]
  puts [format "clone of group %s in %s: %d registers, %d sinks, %d levels, %d buffers, %d at the top" \
    {*}$key $registers [llength $items] $height $buffers $top]
}

# Legalize the new cells and time the clocks as built
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
