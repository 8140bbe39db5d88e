# Scan chain stitching

set block [ord::get_db_block]
set db [$block getDb]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the registers below a clock net, through buffers, inverters, gates and the test clock mux
proc registers_below {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
          dict set seen [$output getNet] 1
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Split placed items {object x y} into parts of near equal count, cutting the longer side each time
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

# Order items in bands from south to north, alternating west-east and east-west
proc serpentine_order {items band} {
  set ordered {}
  set ys [lmap item $items {lindex $item 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int(([lindex $item 2] - $y0) / $band)}] $item
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
  }
  return $ordered
}

# Order items gate by gate, so that flops behind one clock gate follow each other in the chain
# Neighbours that share their clock branch down to the gate lose little shift hold to on-chip variation. The
# gated branches and the flops on a group's own tree are taken as a serpentine of their centers.
proc branch_order {items band} {
  set branches [dict create]
  set clusters {}
  foreach item $items {
    set net [[[lindex $item 0] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && ![string match $::env(STAGGER_GATE_CELLS) [plain_name [$driver getInst]]]} {
      dict lappend branches $net $item
    } else {
      lappend clusters [list [list $item] [lindex $item 1] [lindex $item 2]]
    }
  }
  dict for {net members} $branches {
    set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
    lappend clusters [list $members $x $y]
  }
  set ordered {}
  foreach cluster [serpentine_order $clusters $band] {
    lappend ordered {*}[serpentine_order [lindex $cluster 0] $band]
  }
  return $ordered
}

# Find the four stagger gates, numbered by their group
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(STAGGER_GATE_CELLS) [plain_name $inst]]} {
    if {![regexp {(\d+)} [plain_name $inst] -> group]} {
      error "no group number in clock gate [plain_name $inst]"
    }
    dict set gates $group $inst
  }
}
if {[lsort [dict keys $gates]] ne {0 1 2 3}} {
  error "stagger gates found for groups [lsort [dict keys $gates]], expected 0 to 3"
}

# Give every scan flop the group of the gate that clocks it
set group_of [dict create]
set members [dict create]
dict for {group gate} $gates {
  foreach inst [registers_below [[$gate findITerm GCLK] getNet]] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $group_of $inst]} {
      error "flop [plain_name $inst] is below the gates of groups [dict get $group_of $inst] and $group"
    }
    dict set group_of $inst $group
    dict lappend members $group $inst
  }
}
# Leave out the unused spare flops, whose clock pins are tied low: they join a chain only once a change puts
# them to use, and are then stitched as any other flop
set orphans {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $group_of $inst]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
  } else {
    lappend orphans [plain_name $inst]
  }
}
if {[llength $orphans] > 0} {
  error "[llength $orphans] scan flops are below no stagger gate, such as [lrange $orphans 0 4]"
}
dict for {group list} $members {
  puts "stagger group $group: [llength $list] scan flops"
}
puts "$spare_flops unused spare flops left out of the chains"

# Mark the ring domain, which the ring clock reaches through the test clock mux
set ring_domain [dict create]
foreach inst [registers_below [[$block findBTerm $::env(SCAN_RING_CLOCK_PORT)] getNet]] {
  dict set ring_domain $inst 1
}

# Find synchronizer first stages, which a chain must not end on
# A first stage samples an asynchronous input or a register of the other domain, through buffers or
# inverters at most, or carries the first-stage name of the synchronizer wrapper.
proc driver_of {net} {
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set first_stages [dict create]
dict for {inst group} $group_of {
  lassign [driver_of [[$inst findITerm D] getNet]] kind driver
  if {[string match $::env(SYNC_FIRST_STAGE_CELLS) [plain_name $inst]]} {
    dict set first_stages $inst 1
  } elseif {$kind eq "port" && [lsearch -exact $::env(ASYNC_INPUTS) $driver] >= 0} {
    dict set first_stages $inst 1
  } elseif {$kind eq "cell" && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]
            && [dict exists $ring_domain $driver] != [dict exists $ring_domain $inst]} {
    dict set first_stages $inst 1
  }
}
puts "synchronizer first stages: [join [lsort [lmap inst [dict keys $first_stages] {plain_name $inst}]] {, }]"

# Cut each group into four chains by location and order each chain by clock branch
set per_group $::env(SCAN_CHAINS_PER_GROUP)
set band $::env(SCAN_ORDER_BAND)
set chains {}
foreach group [lsort -integer [dict keys $members]] {
  set items [lmap inst [dict get $members $group] {concat $inst [center_of $inst]}]
  set parts [split_by_location $items $per_group]
  set parts [lsort -command {apply {{a b} {
    set ax [tcl::mathop::+ {*}[lmap item $a {lindex $item 1}]]
    set bx [tcl::mathop::+ {*}[lmap item $b {lindex $item 1}]]
    expr {$ax / [llength $a] < $bx / [llength $b] ? -1 : 1}
  }}} $parts]
  foreach part $parts {
    set order [lmap item [branch_order $part $band] {lindex $item 0}]
    # End the chain on its last flop that is no synchronizer first stage
    set position [expr {[llength $order] - 1}]
    while {$position >= 0 && [dict exists $first_stages [lindex $order $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "a chain of group $group holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    lappend chains [list $group $order]
  }
}

# Tell whether a cell only passes on a constant, through buffers and inverters from a tie cell
proc constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV)} $master]} {
    return 0
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [constant_driver [$driver getInst]]}]
}

# Free a port bit's net of constant drivers, or give the port a net of its own where it shares one
proc port_net {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [constant_driver [$iterm getInst]]} {
        $iterm disconnect
      }
    }
    if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 0} {
      return $net
    }
    if {[llength [$net getBTerms]] == 1} {
      error "port $port_name already drives or is driven by [llength [$net getITerms]] pins"
    }
    $bterm disconnect
  }
  set net [odb::dbNet_create $block [string map {[ _ ] {}} $port_name]_chain]
  $bterm connect $net
  return $net
}

# Give a flop output a net, making one if the output is open
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block scan_link_[$inst getId]]
  }
  return [$iterm getNet]
}

# Add a buffer between two nets, at a place in microns
proc insert_driver {name master input output x y} {
  global block dbu
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# Stitch the chains, chain 4k+j on scan_in and scan_out bit 4k+j, and drive each scan output by a buffer
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set index 0
foreach chain $chains {
  lassign $chain group order
  [[lindex $order 0] findITerm SI] connect [port_net "scan_in\[$index\]"]
  for {set position 1} {$position < [llength $order]} {incr position} {
    [[lindex $order $position] findITerm SI] connect [output_net [lindex $order $position-1]]
  }
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
  }
  set last [lindex $order end]
  lassign [center_of $last] x y
  insert_driver scan_out_buffer_$index $out_buffer [output_net $last] [port_net "scan_out\[$index\]"] $x $y
  incr index
}

# Remove the ties and buffers that held the scan outputs low and now drive nothing
# Unused spares drive nothing by design and stay.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] || [unused_spare $inst]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      puts "removed [plain_name $inst], which drove nothing"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Take the placer's buffers off scan_en, where a grade asks for it, so that the tree below covers every load
# The placer buffers the clock gates' test enables by load alone, and on the 850 MHz base of release 1.4 one of its
# buffers drove 62 of them.
if {$::env(SCAN_ENABLE_KEEP_TREE) ne ""} {
  set placer_buffers 0
  while {1} {
    set buffers [lmap iterm [$scan_enable getITerms] {
      expr {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $buffers] == 0} {
      break
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $scan_enable
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr placer_buffers
    }
  }
  puts "took $placer_buffers placer buffers off scan_en"
}

# Fan scan_en out through a buffer tree, clustered by location, level by level
set fanout $::env(SCAN_ENABLE_FANOUT)
set tree_buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
for {set level 1} {1} {incr level} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat $iterm [center_of [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $fanout} {
    break
  }
  set number 0
  foreach cluster [split_by_location $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$number]
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    insert_driver scan_en_buffer_${level}_$number $tree_buffer $scan_enable $net $x $y
    incr number
  }
  puts "scan_en tree level $level: $number buffers"
}

# Count the scan flops and functional clock gates that the tree reaches, through the tree's buffers and the
# buffers, delay cells and inverters that placement put on scan_en
set tree_nets [list [list $scan_enable 0]]
set reached [dict create flops 0 gates 0 inverted 0]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  lassign [lindex $tree_nets $index] net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend tree_nets [list [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    } elseif {$inversions % 2} {
      dict incr reached inverted
    } elseif {[string match SDFH* $master]} {
      dict incr reached flops
    } elseif {[string match ICG* $master]} {
      dict incr reached gates
    }
  }
}
# The unused spares keep their scan and test enables tied low, since they clock nothing in any mode
set gate_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[unused_spare $inst]} {
    continue
  } elseif {[string match ICG* $master] && ![string match $::env(STAGGER_GATE_CELLS) [plain_name $inst]]} {
    incr gate_count
  } elseif {[string match SDFH* $master]} {
    incr flop_count
  }
}
puts "scan_en tree reaches [dict get $reached flops] of $flop_count scan flops and [dict get $reached gates] of $gate_count functional clock gates, [dict get $reached inverted] enables inverted"
if {[dict get $reached flops] != $flop_count || [dict get $reached gates] != $gate_count || [dict get $reached inverted]} {
  error "the scan_en tree misses scan enable pins"
}

# Write the chain definition for the shift simulation and hand-off
set chain_file [open $results/chains.txt w]
puts $chain_file "# chain group scan_in scan_out length, then the flops from scan_in to scan_out"
puts $chain_file "# Every SDFH takes SI and gives out QN, so each flop inverts the shifted bit."
set index 0
foreach chain $chains {
  lassign $chain group order
  puts $chain_file "chain $index $group scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach inst $order {
    puts $chain_file [plain_name $inst]
  }
  incr index
}
close $chain_file
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
set link_length 0.0
foreach chain $chains {
  set order [lindex $chain 1]
  for {set position 1} {$position < [llength $order]} {incr position} {
    lassign [center_of [lindex $order $position-1]] x0 y0
    lassign [center_of [lindex $order $position]] x1 y1
    set link_length [expr {$link_length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
puts [format "stitched %d chains, lengths %d to %d, %.0f um of links" [llength $chains] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $link_length]

save_stage 4_3_scan_stitch
