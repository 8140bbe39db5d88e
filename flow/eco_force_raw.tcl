# Metal-only ECO force_raw

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set started [clock seconds]
load_design $::env(ECO_FROM)
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)

# Name an object without the escapes of the database
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find an instance or net by the name that netlists and chain files give it
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the base layout"
}

# Center of a cell in microns
proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean of points in microns
proc mean_point {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# Move a pin to a net; the dont_touch that spares and the RTL's own cells carry is lifted for the move alone
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set nets [lsort -unique [list [$iterm getNet] $net]]
  set kept [$inst isDoNotTouch]
  set kept_nets [lmap item $nets {expr {$item eq "NULL" ? 0 : [$item isDoNotTouch]}}]
  $inst setDoNotTouch 0
  foreach item $nets {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  foreach item $nets kept_net $kept_nets {
    if {$item ne "NULL"} {
      $item setDoNotTouch $kept_net
    }
  }
}

# Count the scan inputs behind a pin's instance, through buffers and delay cells, and its other loads
# Hold repair pads scan links with such cells, and a link that passes through the change would shift the
# changed value instead of the flop's.
proc scan_loads {inst} {
  set scan 0
  set other 0
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return [list 0 1]
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return [list 0 0]
  }
  incr other [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr scan
      continue
    }
    lassign [scan_loads [$iterm getInst]] more_scan more_other
    incr scan $more_scan
    incr other $more_other
  }
  return [list $scan $other]
}

# Place of a net: its driver, or the mean of its pins
proc net_point {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center_of [$iterm getInst]]
    }
    lappend points [center_of [$iterm getInst]]
  }
  if {[llength $points] == 0} {
    error "net [plain_name $net] has no pins"
  }
  return [mean_point $points]
}

# Note every cell's master, place and orientation, and every net's pins, to prove later what changed
proc layout_state {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    dict set nets [$net getName] [concat $pins [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return [list $cells $nets]
}
lassign [layout_state] cells_before nets_before

# Edit inside an incremental routing session, so that the router follows every connection
global_route -start_incremental

# List the free spares by kind: a spare is free while its outputs are open
set spare_pattern $::env(SPARE_PREFIX)*
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [plain_name $inst]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    lappend ties $inst
    continue
  }
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> kind]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}
dict for {kind list} $free {
  puts "free spares $kind: [llength $list]"
}
if {[llength $ties] == 0} {
  error "no spare tie cells match $spare_pattern"
}

# Take the free spare of a kind nearest to a point
proc take_spare {kind point} {
  global free
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "no free spare $kind left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [center_of $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set list [dict get $free $kind]
  dict set free $kind [lreplace $list [lsearch -exact $list $best] [lsearch -exact $list $best]]
  puts [format "spare %s for %s at (%.2f, %.2f), %.1f um from its goal" [plain_name $best] $kind \
    {*}[center_of $best] $best_distance]
  return $best
}

# Tie a spare input to the nearest spare tie cell of a level
proc tie_net {level point} {
  global ties
  set master_pattern [expr {$level ? "TIEHI*" : "TIELO*"}]
  set best ""
  set best_distance 0
  foreach inst $ties {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center_of $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare tie cell for level $level"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [plain_name $best] has no output net"
}

# Take the register block's clock leaf from its reference flop, and a spare flop beside it
set reference [find_object Inst $::env(ECO_CLOCK_FLOP)]
set leaf [[$reference findITerm CLK] getNet]
puts "clock leaf [plain_name $leaf] of [plain_name $reference], [llength [$leaf getITerms]] pins"
set flop [take_spare SDFH [center_of $reference]]
set register_net [odb::dbNet_create $block eco_force_raw_bit]
rewire [$flop findITerm QN] $register_net

# Build the planned gates, each from the free spare nearest to the signals that it joins
set gate_nets [dict create]
proc signal_net {value point} {
  global gate_nets register_net
  switch -glob -- $value {
    register { return $register_net }
    low { return [tie_net 0 $point] }
    high { return [tie_net 1 $point] }
    gate:* { return [dict get $gate_nets [string range $value 5 end]] }
    net:* { return [find_object Net [string range $value 4 end]] }
  }
  error "unknown signal $value in the plan"
}

set used_spares [list [list force_raw SDFH [plain_name $flop]]]
foreach gate $eco_plan(gates) {
  lassign $gate name kind pins move
  # Aim at the signals that the gate joins, leaving out the new bit, whose long wire is paid once anyway
  set points {}
  foreach {pin value} $pins {
    if {$value ni {low high register}} {
      lappend points [net_point [signal_net $value {0 0}]]
    }
  }
  if {[llength $points] == 0} {
    lappend points [center_of $flop]
  }
  if {$move ne ""} {
    set moved [find_object Net $move]
    set load_points {}
    foreach iterm [$moved getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_points [center_of [$iterm getInst]]
      }
    }
    lappend points [mean_point $load_points] [mean_point $load_points]
  }
  set goal [mean_point $points]
  set inst [take_spare $kind $goal]
  lappend used_spares [list $name $kind [plain_name $inst]]
  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    rewire $iterm [signal_net $value [center_of $inst]]
  }
  set output [odb::dbNet_create $block eco_force_raw_$name]
  rewire [$inst findITerm Y] $output
  dict set gate_nets $name $output

  # Hand the loads of a rectified net to the gate, keeping scan inputs on the old net, also behind hold buffers
  if {$move ne ""} {
    set count 0
    set kept 0
    foreach iterm [$moved getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[string match $spare_pattern [plain_name [$iterm getInst]]]} {
        continue
      }
      lassign [scan_loads [$iterm getInst]] scan other
      if {$scan > 0 && $other == 0} {
        incr kept
        continue
      }
      if {$scan > 0} {
        error "[plain_name [$iterm getInst]] on [plain_name $moved] drives $scan scan inputs and $other other loads"
      }
      rewire $iterm $output
      incr count
    }
    foreach bterm [$moved getBTerms] {
      $bterm disconnect
      $bterm connect $output
      incr count
    }
    puts "$name: [plain_name $inst] takes $count loads of [plain_name $moved], which keeps $kept scan links"
  }
}

# Clock the new flop from the leaf and feed it the planned next state
foreach {pin net} [list CLK $leaf D [signal_net $eco_plan(data) {0 0}]] {
  set iterm [$flop findITerm $pin]
  rewire $iterm $net
}

# Read the base chains
set chains {}
set stream [open $::env(ECO_CHAINS_FROM)]
set header {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[string match "chain *" $line]} {
    lappend chains [list [lrange $line 1 end] {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}
close $stream

# Stitch the new flop behind the nearest chained flop on its own clock leaf
set best ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set distance [expr {abs([lindex [center_of $inst] 0] - [lindex [center_of $flop] 0]) +
                      abs([lindex [center_of $inst] 1] - [lindex [center_of $flop] 1])}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set neighbour [plain_name $best]
set chain_index -1
foreach chain $chains {
  incr chain_index
  set position [lsearch -exact [lindex $chain 1] $neighbour]
  if {$position >= 0} {
    break
  }
}
if {$position < 0} {
  error "flop $neighbour is in no chain"
}
lassign [lindex $chains $chain_index 0] number group scan_in scan_out length
set order [lindex $chains $chain_index 1]
if {$position == [llength $order] - 1} {
  set following [[find_object Inst scan_out_buffer_$number] findITerm A]
} else {
  set following [[find_object Inst [lindex $order $position+1]] findITerm SI]
}

# Follow the link through the buffers and delay cells that hold repair may have put on it; the new flop takes
# the link where the following flop took it, so that those cells keep padding the neighbour's path
set link [$following getNet]
set net [[$best findITerm QN] getNet]
for {set step 0} {$net ne $link && $step < 16} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
if {$net ne $link} {
  error "the chain file does not match the layout after $neighbour"
}
rewire $following $register_net
foreach {pin net} [list SI $link SE [[$best findITerm SE] getNet]] {
  set iterm [$flop findITerm $pin]
  rewire $iterm $net
}
set order [linsert $order $position+1 [plain_name $flop]]
lset chains $chain_index [list [list $number $group $scan_in $scan_out [llength $order]] $order]
puts [format "scan: [plain_name $flop] follows %s in chain %d of group %d, %.1f um apart" $neighbour $number \
  $group $best_distance]

# Drive the far loads of the new bit through a spare buffer beside the flop, since a x1 flop cannot drive the
# wire to every lane within the slew limit
set reach $::env(ECO_BUFFER_REACH)
set far {}
lassign [center_of $flop] flop_x flop_y
foreach iterm [$register_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [center_of [$iterm getInst]] x y
  if {abs($x - $flop_x) + abs($y - $flop_y) > $reach} {
    lappend far $iterm
  }
}
if {[llength $far] > 0} {
  set buffer [take_spare BUF [center_of $flop]]
  lappend used_spares [list bit_buffer BUF [plain_name $buffer]]
  set far_net [odb::dbNet_create $block eco_force_raw_bit_far]
  rewire [$buffer findITerm A] $register_net
  rewire [$buffer findITerm Y] $far_net
  foreach iterm $far {
    rewire $iterm $far_net
  }
  puts "bit_buffer: [plain_name $buffer] drives [llength $far] loads over $reach um from the flop"
}

# Write the chains
file mkdir [file dirname $::env(ECO_CHAINS_TO)]
set stream [open $::env(ECO_CHAINS_TO) w]
puts $stream [join $header \n]
foreach chain $chains {
  puts $stream "chain [join [lindex $chain 0] { }]"
  puts $stream [join [lindex $chain 1] \n]
}
close $stream

# Prove that no cell was added, removed, resized or moved, and list the nets whose pins changed
lassign [layout_state] cells_after nets_after
if {$cells_after ne $cells_before} {
  error "the edit changed cells"
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name [dict keys $nets_before] {
  if {![dict exists $nets_after $name]} {
    lappend touched $name
  }
}
puts "eco force_raw: [llength $used_spares] spares used, [llength $touched] nets with other pins"

# Route the touched nets again; the incremental session must have been open while they were edited
proc route_touched {names} {
  global block results
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/9_force_raw_drc.rpt \
    -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_SIGNAL_LAYER) \
    {*}$::env(PNR_ECO_ROUTE_OPTIONS)
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the detailed route left no category of DRC markers"
  }
  puts "eco force_raw: [$category getMarkerCount] routing markers"
}
route_touched $touched

# Pad the ECO's paths that miss the hold goal at either corner with spare delay cells at their ends
source [file join $flow_dir eco_paths.tcl]
set goal $::env(ECO_HOLD_GOAL)
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set names [lmap row $used_spares {lindex $row 2}]
  set ends [dict create]
  foreach path [eco_paths $names min 50] {
    if {[get_property $path slack] < $goal} {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  puts [format "hold round %d: ECO hold WNS %+.1f ps, %d ends under %s ps" $round [eco_worst_slack $names min] \
    [dict size $ends] $goal]
  if {[dict size $ends] == 0} {
    break
  }
  global_route -start_incremental
  set padded {}
  dict for {end slack} $ends {
    set inst [find_object Inst [file dirname $end]]
    set iterm [$inst findITerm [file tail $end]]
    set net [$iterm getNet]
    set delay [take_spare $::env(ECO_DELAY_SPARE) [center_of $inst]]
    lappend used_spares [list hold_[llength $used_spares] $::env(ECO_DELAY_SPARE) [plain_name $delay]]
    set padded_net [odb::dbNet_create $block eco_force_raw_hold_[llength $used_spares]]
    rewire [$delay findITerm A] $net
    rewire [$delay findITerm Y] $padded_net
    rewire $iterm $padded_net
    lappend padded [$net getName] [$padded_net getName]
    puts [format "hold round %d: %s pads %s (%+.1f ps)" $round [plain_name $delay] $end $slack]
  }
  lappend touched {*}$padded
  route_touched $padded
}

# List the spares in use
set stream [open $results/eco_spares.txt w]
puts $stream "# role kind spare"
foreach row $used_spares {
  puts $stream [join $row " "]
}
close $stream

# The router must not have added or moved a cell either
lassign [layout_state] cells_routed
if {$cells_routed ne $cells_before} {
  error "the route changed cells"
}
puts "eco force_raw: [llength $used_spares] spares used, [llength [lsort -unique $touched]] nets routed again"

# Report timing and the electrical limits on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco force_raw: $electrical slew and capacitance violations"
save_stage $::env(ECO_TO)
if {$electrical > 0} {
  error "the ECO leaves $electrical slew and capacitance violations"
}
puts "eco force_raw: [expr {[clock seconds] - $started}] s"
