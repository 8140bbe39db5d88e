# Clone pads

# Measure a clone's registers at the slow corner: mean, earliest and latest arrival of their clock pins
# The ring's registers below the test clock mux are left out, since they take the ring clock in func.
set ring_registers [dict create]
foreach inst [$block getInsts] {
  if {[string match $::env(RING_CLOCK_MUX_CELL) [plain_name $inst]]} {
    foreach register [registers_below [[output_of $inst] getNet]] {
      dict set ring_registers $register 1
    }
  }
}
# A root gate that drives the memories is measured at their clock pins.
proc clone_arrivals {key} {
  global ring_registers clones memory_gates
  set arrivals {}
  if {[lindex $key 1] eq "memories"} {
    foreach iterm [dict get $memory_gates [lindex $key 0]] {
      lappend arrivals [pin_arrival $iterm]
    }
  } else {
    foreach register [registers_below [lindex [dict get $clones $key] 1]] {
      if {![dict exists $ring_registers $register]} {
        lappend arrivals [pin_arrival [$register findITerm CLK]]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  return [list [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end] \
    [llength $arrivals]]
}

# Put one more pad buffer between a clone and its tree, next to the clone
proc add_pad {key} {
  global clones pads block dbu
  lassign [dict get $clones $key] clone gated_net
  set number [expr {[dict exists $pads $key] ? [dict get $pads $key] : 0}]
  lassign [$clone getLocation] x y
  set name clock_pad_[string map {" " _} $key]_$number
  set master [expr {$number == 0 ? $::env(CLOCK_CLONE_BUFFER) : $::env(CLOCK_PAD_BUFFER)}]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$pad findITerm A] connect $gated_net
  [$pad findITerm Y] connect $net
  dict set pads $key [expr {$number + 1}]
}

# Take the pad next to a clone out again
proc remove_pad {key} {
  global clones pads
  lassign [dict get $clones $key] clone gated_net
  set iterm [lindex [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
  set pad [$iterm getInst]
  set net [[$pad findITerm Y] getNet]
  odb::dbInst_destroy $pad
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $gated_net
  }
  odb::dbNet_destroy $net
  dict set pads $key [expr {[dict get $pads $key] - 1}]
}

# Pad every clone up to one target latency
# The pad sits between the clone and its tree, so that it is gated with the clone and moves no other clone. The
# target is a setting of the grade, taken with headroom above the slowest clone's first build, so that a change
# in one tree is taken up by that clone's own pad. Pads are added by their measured delay, then one at a time
# where one more or one fewer lands nearer the target.
set pads [dict create]
set first [dict create]
foreach key [dict keys $clones] {
  dict set pads $key 0
  dict set first $key [clone_arrivals $key]
}
set slowest [tcl::mathfunc::max {*}[lmap {key arrivals} $first {expr {[lindex $key 1] eq "memories" ? [continue] : [lindex $arrivals 0]}}]]
set target $::env(CLOCK_TARGET_LATENCY)
if {$target eq ""} {
  set target [expr {$slowest + $::env(CLOCK_LATENCY_HEADROOM)}]
}

# Aim the root gates of the memories at the target less the memories' advance
proc key_target {key} {
  global target
  return [expr {[lindex $key 1] eq "memories" ? $target - $::env(MACRO_CLOCK_ADVANCE) : $target}]
}
puts [format "clone pads: slowest clone %.1f ps before padding, target %.1f ps" $slowest $target]
if {$slowest > $target} {
  puts [format "clone pads: the slowest clone stands %.1f ps over the target latency" [expr {$slowest - $target}]]
}
# Add pads round by round to every clone that stands more than half a pad's delay under the target, then take
# one off again where that lands nearer
# The first pad is a strong buffer that drives the tree in the clone's place, and the others are small buffers
# between the clone and it.
set means [dict map {key arrivals} $first {lindex $arrivals 0}]
for {set round 0} {$round < $::env(CLOCK_PAD_ROUNDS)} {incr round} {
  set added 0
  foreach key [dict keys $clones] {
    if {[dict get $means $key] < [key_target $key] - $::env(CLOCK_PAD_STEP) / 2.0} {
      add_pad $key
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set previous $means
  set means [dict map {key arrivals} $means {lindex [clone_arrivals $key] 0}]
}
set removed 0
foreach key [dict keys $clones] {
  if {[dict get $pads $key] > 1 && [dict get $means $key] > [key_target $key] + $::env(CLOCK_PAD_STEP) / 2.0} {
    remove_pad $key
    incr removed
  }
}
if {$removed > 0} {
  estimate_parasitics -placement
}
puts "clone pads: [tcl::mathop::+ {*}[dict values $pads]] pads after $round rounds, $removed taken off again"

# Trim each buffer that drives registers to the target by its size
# A buffer whose registers arrive early steps down one size, a late one up, for a few rounds. Sizes keep the
# distribution's cells and levels as they are. A buffer never steps below the floor of its load, because a BUFx5
# that drove 49 registers gave them 83 ps of slew at TT, over the 60 ps limit.
set trim_masters $::env(CLOCK_TRIM_BUFFERS)
set tolerance $::env(CLOCK_TRIM_TOLERANCE)
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(local_.*_0_\d+|gate_buffer_\d+|ring_0_\d+)$} [$inst getName]]} {
    lappend leaf_drivers $inst
  }
}
set steps [dict create]
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach inst $leaf_drivers {
    if {[string match clock_ring_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [pin_arrival $iterm]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    set index [lsearch -exact $trim_masters [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    set floor 0
    foreach {loads master} $::env(CLOCK_TRIM_FLOORS) {
      if {[llength $arrivals] > $loads} {
        set floor [lsearch -exact $trim_masters $master]
      }
    }
    set step 0
    if {$mean > $target + $tolerance && $index < [llength $trim_masters] - 1} {
      set step 1
    } elseif {$mean < $target - $tolerance && $index > $floor} {
      set step -1
    }
    if {$step == 0 || ([dict exists $steps $inst] && [dict get $steps $inst] != $step)} {
      continue
    }
    dict set steps $inst $step
    incr index $step
    $inst swapMaster [[ord::get_db] findMaster [lindex $trim_masters $index]]
    incr resized
  }
  estimate_parasitics -placement
  puts "clone pads: trim round $round resized $resized buffers that drive registers"
  if {$resized == 0} {
    break
  }
}

# Put a small buffer in front of each buffer whose registers still arrive early by more than a pad's delay
# Sizing cannot slow a buffer that drives few registers near a fast branch, such as the capture stage's registers
# at the west and east edges that join a clone of another region.
set leaf_pads 0
for {set round 0} {$round < $::env(CLOCK_LEAF_PAD_ROUNDS)} {incr round} {
  set added 0
  foreach inst $leaf_drivers {
    if {[string match clock_ring_* [$inst getName]]} {
      continue
    }
    set arrivals {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [pin_arrival $iterm]
      }
    }
    if {[llength $arrivals] == 0 || [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] > $target - $::env(CLOCK_PAD_STEP)} {
      continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    set name clock_leaf_pad_$leaf_pads
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] $name]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$pad findITerm A] connect $parent
    [$pad findITerm Y] connect $net
    incr leaf_pads
    incr added
  }
  estimate_parasitics -placement
  puts "clone pads: leaf pad round $round added $added"
  if {$added == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# Report the distribution level by level
set trunk_arrivals [lmap key [dict keys $clones] {pin_arrival [[lindex [dict get $clones $key] 0] findITerm CLK]}]
puts [format "trunk: clones reached in %.1f to %.1f ps" [tcl::mathfunc::min {*}$trunk_arrivals] [tcl::mathfunc::max {*}$trunk_arrivals]]
set all_min 1e12
set all_max 0
set total 0.0
set registers 0
set buffers 0
set pad_count 0
foreach key [lsort [dict keys $clones]] {
  lassign [clone_arrivals $key] mean earliest latest count
  if {[lindex $key 1] eq "memories"} {
    puts [format "memories of group %s: %d clock pins, %d pads, arrival %.1f ps (%.1f to %.1f), %.1f ps ahead of the target" \
      [lindex $key 0] $count [dict get $pads $key] $mean $earliest $latest [expr {$target - $mean}]]
    incr pad_count [dict get $pads $key]
    continue
  }
  lassign [dict get $local_trees $key] height tree_buffers clone_registers top
  puts [format "clone of group %s in %-11s %5d registers, %d levels, %4d buffers, %d pads, arrival %.1f ps (%.1f to %.1f)" \
    {*}$key $count $height $tree_buffers [dict get $pads $key] $mean $earliest $latest]
  set all_min [expr {min($all_min, $earliest)}]
  set all_max [expr {max($all_max, $latest)}]
  set total [expr {$total + $mean * $count}]
  incr registers $count
  incr buffers $tree_buffers
  incr pad_count [dict get $pads $key]
}
puts [format "distribution: %d clones, %d trunk buffers, %d local tree buffers, %d pads, %d gate buffers, %d leaf pads" \
  [llength [lsearch -all -not -glob [dict keys $clones] "* memories"]] [expr {1 + [dict size $column_nets]}] $buffers \
  $pad_count $gate_buffers $leaf_pads]
puts [format "distribution: %d registers, mean arrival %.1f ps, %.1f to %.1f ps, skew %.1f ps at the slow corner" \
  $registers [expr {$total / $registers}] $all_min $all_max [expr {$all_max - $all_min}]]
