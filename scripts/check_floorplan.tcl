# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
set chain_file $::env(CHECK_CHAINS)
foreach file [list $floorplan_def $placed_def $chain_file] {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}

set passed 0
set failed 0
proc check {name condition detail} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "ok   $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Plan targets, the outline, starting utilization and bands from the design's own settings
set target_utilization $::env(CORE_UTILIZATION)
set utilization_tolerance 2.0
set target_aspect $::env(CORE_ASPECT)
set aspect_tolerance 0.03
set target_width $::env(DIE_WIDTH)
set target_height $::env(DIE_HEIGHT)
set outline_tolerance 0.01
set band_density_max $::env(BAND_DENSITY_MAX)
set flush_tolerance 0.5
set through_bus_bits 513
set chain_count 16
set chain_balance 0.05
set top_signal_layer M7

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $placed_def
set block [ord::get_db_block]
set tech [$block getTech]
set db [$block getDb]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Hold the flow's settings to the targets
check "setting outline" {abs($target_width / $target_height - $target_aspect) <= $aspect_tolerance && $target_width > $target_height} \
  [format "DIE_WIDTH %s x DIE_HEIGHT %s um, ratio %.3f against CORE_ASPECT %s" $target_width $target_height \
    [expr {$target_width / $target_height}] $target_aspect]
check "setting bands" {$::env(FRONTEND_HEIGHT) + $::env(CORRIDOR_HEIGHT) < $target_height - 2 * $::env(CORE_MARGIN)} \
  "front-end band $::env(FRONTEND_HEIGHT) um, corridor $::env(CORRIDOR_HEIGHT) um, lane macros in a $::env(LANE_MACROS)"
check "setting signal layers" \
  {[layer_number $::env(MAX_SIGNAL_LAYER)] <= [layer_number $top_signal_layer] && [layer_number $::env(MIN_SIGNAL_LAYER)] >= 1} \
  "$::env(MIN_SIGNAL_LAYER) to $::env(MAX_SIGNAL_LAYER), clock from $::env(MIN_CLOCK_LAYER)"
check "setting chains" {4 * $::env(SCAN_CHAINS_PER_GROUP) == $chain_count} "$::env(SCAN_CHAINS_PER_GROUP) chains in each of 4 groups"

# Starting utilization of the floorplan's netlist, taps left out
set masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [list [$master getWidth] [$master getHeight] [$master getType]]
  }
}
set start_area 0.0
set stream [open $floorplan_def]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    lassign [dict get $masters $master] width height type
    if {$type ne "CORE_WELLTAP"} {
      set start_area [expr {$start_area + $width * $height / $dbu / $dbu}]
    }
  }
}
close $stream
set start_utilization [expr {100.0 * $start_area / $core_area}]
check "starting utilization" {abs($start_utilization - $target_utilization) <= $utilization_tolerance} \
  [format "%.1f%% of the core (%.0f um2 of cells and macros in %.0f um2)" $start_utilization $start_area $core_area]

# Outline
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
check "outline" {abs($width / $height - $target_aspect) <= $aspect_tolerance && abs($width - $target_width) <= $outline_tolerance
                 && abs($height - $target_height) <= $outline_tolerance} \
  [format "die %.3f x %.3f um against %s x %s, ratio %.3f, long axis west to east" $width $height $target_width \
    $target_height [expr {$width / $height}]]

# Corridor from the through-bus pins
set corridor_y0 1e9
set corridor_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match cap_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set corridor_y0 [expr {min($corridor_y0, [um [$box yMin]])}]
    set corridor_y1 [expr {max($corridor_y1, [um [$box yMax]])}]
  }
}

# Pins: side, layer and span
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $best $x $y]
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend buffers $inst
  }
}
set north_x0 -1e9
set north_x1 1e9
foreach inst $buffers {
  set box [$inst getBBox]
  if {[um [$box xMax]] < $center_x} {
    set north_x0 [um [$box xMax]]
  } else {
    set north_x1 [um [$box xMin]]
  }
}
set wrong {}
set bus_y [dict create]
set bus_counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side x y
  set layer [pin_layer $bterm]
  if {[string match cap_in_* $name]} {
    set expected west
  } elseif {[string match cap_out_* $name]} {
    set expected east
  } elseif {[string match in_* $name]} {
    set expected north
  } else {
    set expected south
  }
  if {$side ne $expected} {
    lappend wrong "$name on the $side edge"
  } elseif {$expected eq "north" && ($x < $north_x0 || $x > $north_x1)} {
    lappend wrong "$name at x [format %.2f $x], outside the span between the block buffers"
  } elseif {$expected eq "south" && abs($x - $center_x) > ($core_x1 - $core_x0) / 4.0} {
    lappend wrong "$name at x [format %.2f $x], outside the middle half of the south edge"
  } elseif {$expected in {west east}} {
    if {$layer ni {M4 M6}} {
      lappend wrong "$name on $layer"
    }
    dict incr bus_counts $expected
    dict set bus_y [string map {cap_in_ {} cap_out_ {}} $name] $expected $y
  }
  if {[layer_number $layer] > [layer_number $top_signal_layer]} {
    lappend wrong "$name on $layer, above $top_signal_layer"
  }
}
check "pin sides" {[llength $wrong] == 0} \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "stream north between the block buffers, ring, output, clock and test south"}]
set skewed 0
dict for {bit sides} $bus_y {
  if {![dict exists $sides west] || ![dict exists $sides east] || abs([dict get $sides west] - [dict get $sides east]) > 0.001} {
    incr skewed
  }
}
check "through-bus pins" \
  {[dict get $bus_counts west] == $through_bus_bits && [dict get $bus_counts east] == $through_bus_bits && $skewed == 0} \
  [format "%d west and %d east on M4 and M6, %d bits not straight across, corridor %.2f to %.2f um" \
    [dict get $bus_counts west] [dict get $bus_counts east] $skewed $corridor_y0 $corridor_y1]

# Macros: column places, orientation by the side of their pins, and the corridor kept free
proc pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set x [[$iterm getBBox] xMin]
    if {$x < $middle} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west > $east ? "west" : "east"}]
}
set lane_width [expr {($core_x1 - $core_x0) / 4.0}]
if {$::env(LANE_SLICE_WIDTH) ne ""} {
  set lane_width $::env(LANE_SLICE_WIDTH)
}
set middle_gap [expr {max(0.0, $core_x1 - $core_x0 - 4 * $lane_width)}]
set halo $::env(MACRO_HALO)
set faults {}
set lanes_seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set middle [expr {($x0 + $x1) / 2.0}]
  set edge [pin_edge $inst]
  if {$x0 < $core_x0 - 0.001 || $x1 > $core_x1 + 0.001 || $y0 < $core_y0 - 0.001 || $y1 > $core_y1 + 0.001} {
    lappend faults "$name outside the core"
  }
  if {$y1 > $corridor_y0 && $y0 < $corridor_y1} {
    lappend faults "$name in the corridor"
  }
  if {$master eq "fakeram7_128x64"} {
    set toward [expr {$middle < $center_x ? "east" : "west"}]
    if {$core_y1 - $y1 > $flush_tolerance} {
      lappend faults "$name not against the north edge"
    }
    if {$edge ne $toward} {
      lappend faults "$name has its pins $edge, away from the center"
    }
    continue
  }
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    lappend faults "$name has no lane number"
    continue
  }
  lappend lanes_seen $lane
  set slice_x0 [expr {$core_x0 + $lane * $lane_width + ($lane >= 2 ? $middle_gap : 0.0)}]
  set slice_x1 [expr {$slice_x0 + $lane_width}]
  set toward [expr {$middle < ($slice_x0 + $slice_x1) / 2.0 ? "east" : "west"}]
  if {$x0 < $slice_x0 - $flush_tolerance || $x1 > $slice_x1 + $flush_tolerance} {
    lappend faults "$name outside the slice of lane $lane"
  }
  if {$edge ne $toward} {
    lappend faults "$name has its pins $edge, away from the logic of lane $lane"
  }
  if {$::env(LANE_MACROS) eq "row"} {
    if {abs($slice_x1 - $x1) > $halo + $flush_tolerance && abs($x0 - $slice_x0) > $halo + $flush_tolerance} {
      lappend faults "$name on neither boundary of its slice"
    }
    if {$y0 - $core_y0 > $flush_tolerance} {
      lappend faults "$name not at the south edge"
    }
  } else {
    if {$lane % 2 == 0 && abs($slice_x1 - $x1) > $halo + $flush_tolerance} {
      lappend faults "$name not on the east boundary of its slice"
    }
    if {$lane % 2 == 1 && abs($x0 - $slice_x0) > $halo + $flush_tolerance} {
      lappend faults "$name not on the west boundary of its slice"
    }
    if {$master eq "fakeregfile_64x64" && $y0 - $core_y0 > $flush_tolerance} {
      lappend faults "$name not at the south end of its column"
    }
  }
  if {$y1 > $corridor_y0} {
    lappend faults "$name reaches into the corridor"
  }
}
check "macros" {[llength $faults] == 0 && [llength $lanes_seen] == 8 && [llength $buffers] == 2} \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "2 block buffers north, 4 lanes' macros south in a $::env(LANE_MACROS), pins toward their logic"}]

# Placed density of each band: the cells whose center lies in it, over its area less the macros and their halos
set frontend_y0 [expr {$core_y1 - $::env(FRONTEND_HEIGHT)}]
set lanes_y1 [expr {$frontend_y0 - $::env(CORRIDOR_HEIGHT)}]
set bands [list lanes $core_y0 $lanes_y1 corridor $lanes_y1 $frontend_y0 front-end $frontend_y0 $core_y1]
set band_cells [dict create lanes 0.0 corridor 0.0 front-end 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  foreach {band y0 y1} $bands {
    if {$y >= $y0 && $y < $y1} {
      dict set band_cells $band [expr {[dict get $band_cells $band] + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
}
set densities {}
set over 0
foreach {band y0 y1} $bands {
  set free [expr {($core_x1 - $core_x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set covered_x [expr {min($core_x1, [um [$box xMax]] + $halo) - max($core_x0, [um [$box xMin]] - $halo)}]
    set covered_y [expr {min($y1, [um [$box yMax]] + $halo) - max($y0, [um [$box yMin]] - $halo)}]
    if {$covered_x > 0 && $covered_y > 0} {
      set free [expr {$free - $covered_x * $covered_y}]
    }
  }
  set density [expr {100.0 * [dict get $band_cells $band] / $free}]
  if {$band_density_max ne "" && $density > $band_density_max} {
    incr over
  }
  lappend densities [format "%s %.2f to %.2f um %.1f%% (%.0f of %.0f um2)" $band $y0 $y1 $density \
    [dict get $band_cells $band] $free]
}
check "bands" {$over == 0} \
  "[join $densities {, }], [expr {$band_density_max eq "" ? "no bound set" : "bound $band_density_max%"}]"

# Keep-outs: no cell in a macro halo, and a channel along each macro's pins
set intruders 0
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $halo + 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo - 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo - 0.01}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$other getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
}
check "keep-outs" {$intruders == 0 && $channels >= 10} "$intruders cells within $halo um of a macro, $channels pin channels"

# Through-bus stages in their edge columns
set column $::env(CAPTURE_COLUMN_WIDTH)
set stray 0
set counts {0 0}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {[string match $::env(CAPTURE_STAGE1_CELLS) $name]} {
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    if {$x1 > $core_x0 + $column + 0.01 || $y < $corridor_y0 - 0.5 || $y > $corridor_y1 + 0.5} {
      incr stray
    }
  } elseif {[string match $::env(CAPTURE_STAGE2_CELLS) $name]} {
    lset counts 1 [expr {[lindex $counts 1] + 1}]
    if {$x0 < $core_x1 - $column - 0.01 || $y < $corridor_y0 - 0.5 || $y > $corridor_y1 + 0.5} {
      incr stray
    }
  }
}
check "through-bus stages" {[lindex $counts 0] == $through_bus_bits && [lindex $counts 1] == $through_bus_bits && $stray == 0} \
  "[lindex $counts 0] and [lindex $counts 1] flops, $stray outside their [format %.1f $column] um edge columns"

# M6 over the corridor: sparse against a band as high south of it, and short of the west and east edges by the
# flow's setback
set setback $::env(PDN_M6_CORRIDOR_SETBACK)
set corridor_height [expr {$corridor_y1 - $corridor_y0}]
set corridor_rows [dict create]
set outside_rows [dict create]
set corridor_straps {}
set nearest_edge 1e9
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      if {$y > $corridor_y0 && $y < $corridor_y1} {
        dict set corridor_rows "$net_name $y" 1
        lappend corridor_straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set nearest_edge [expr {min($nearest_edge, [um [$box xMin]] - $core_x0, $core_x1 - [um [$box xMax]])}]
      } elseif {$y > $corridor_y0 - $corridor_height && $y < $corridor_y0} {
        dict set outside_rows "$net_name $y" 1
      }
    }
  }
}
check "corridor straps" \
  {[dict size $corridor_rows] <= [dict size $outside_rows] / 2 && $nearest_edge >= $setback - 0.001} \
  [format "%d rows of M6 straps over the corridor against %d in as high a band south of it, %s" \
    [dict size $corridor_rows] [dict size $outside_rows] \
    [format "the nearest ending %.2f um from the core edge, setback %g um" $nearest_edge $setback]]

# M6 access of the through-bus pins
# A pin on M6 is reached along its own track from the die edge. That stretch, up to the core edge, must stay
# clear of straps by the layer's spacing, so that the router can leave the pin and drop to the lower layers.
set spacing [um [[$tech findLayer M6] getSpacing]]
set m6_pins 0
set blocked {}
foreach bterm [$block getBTerms] {
  if {![string match cap_* [$bterm getName]] || [pin_layer $bterm] ne "M6"} {
    continue
  }
  incr m6_pins
  set box [$bterm getBBox]
  if {[lindex [pin_side $bterm] 0] eq "west"} {
    set x0 [expr {$die_x0 - $spacing}]
    set x1 [expr {$core_x0 + $spacing}]
  } else {
    set x0 [expr {$core_x1 - $spacing}]
    set x1 [expr {$die_x1 + $spacing}]
  }
  set y0 [expr {[um [$box yMin]] - $spacing}]
  set y1 [expr {[um [$box yMax]] + $spacing}]
  foreach strap $corridor_straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
      lappend blocked [$bterm getName]
      break
    }
  }
}
set examples [expr {[llength $blocked] ? ", such as [join [lrange $blocked 0 2] {, }]" : ""}]
check "pin access" {$m6_pins > 0 && [llength $blocked] == 0} \
  "[llength $blocked] of $m6_pins through-bus pins on M6 with a strap over their track between the die and core edges$examples"

# Signal layers of the layout
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] ne "END_DECODE"} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > [layer_number $top_signal_layer]} {
      incr high
      break
    }
  }
}
check "signal layers" {$high == 0} "$high signal nets routed above $top_signal_layer"

# Chains: count, balance, one stagger group each, and stitched as written
proc registers_below {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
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
set group_of [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(STAGGER_GATE_CELLS) $name] && [regexp {(\d+)} $name -> group]} {
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
      dict set group_of [plain_name $register] $group
    }
  }
}
set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^#} $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+) (\d+)} $line -> index group scan_in scan_out length]} {
    lappend chains [list $index $group $scan_in $scan_out]
    set members($index) {}
  } else {
    lappend members($index) $line
  }
}
close $stream
# Trace a net back through buffers and inverter pairs to the flop or port that drives it
proc source_of {net} {
  set inverters 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [plain_name $inst] $inverters]
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $inverters]
}
set lengths [lmap chain $chains {llength $members([lindex $chain 0])}]
set faults {}
set chained [dict create]
foreach chain $chains {
  lassign $chain index group scan_in scan_out
  set previous $scan_in
  foreach name $members($index) {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      lappend faults "chain $index names $name, which the layout lacks"
      break
    }
    dict set chained $name 1
    if {![dict exists $group_of $name] || [dict get $group_of $name] != $group} {
      lappend faults "$name in chain $index is not clocked by group $group"
    }
    lassign [source_of [[$inst findITerm SI] getNet]] source inverters
    if {$source ne $previous || $inverters % 2} {
      lappend faults "$name in chain $index takes SI from $source, not from $previous"
    }
    set previous $name
  }
  if {$group != $index / 4} {
    lappend faults "chain $index is in group $group"
  }
  if {[string match $::env(SYNC_FIRST_STAGE_CELLS) $previous]} {
    lappend faults "chain $index ends on the synchronizer stage $previous"
  }
  lassign [source_of [[$block findBTerm $scan_out] getNet]] source inverters
  if {$source ne $previous || $inverters % 2} {
    lappend faults "$scan_out comes from $source, not from the end of chain $index"
  }
}
# Count the flops outside the chains
# Unused spare flops, told by their prefix, have their clock pins tied and belong in no chain. A spare that a
# change has put to use, by its output or its clock, counts as any other flop. The phase counter's flops are the
# only others.
proc unused_spare {inst} {
  set prefix $::env(SPARE_PREFIX)
  set name [plain_name $inst]
  if {![string match $prefix* $name]} {
    return 0
  }
  set tie [string match TIE* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      set owner [plain_name [$other getInst]]
      if {[$other getId] != [$iterm getId] && !($tie && [string match $prefix* $owner])} {
        return 0
      }
    }
  }
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set unchained 0
set unscanned 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [dict exists $chained [plain_name $inst]]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr unchained
  } else {
    incr unscanned
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set outside "$unchained scan flops, $unscanned other flops against $::env(SCAN_UNCHAINED_FLOPS), and $spare_flops unused spare flops"
check "chains" {[llength $chains] == $chain_count && [llength $faults] == 0 && $unchained == 0
                && $unscanned == $::env(SCAN_UNCHAINED_FLOPS)} \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[llength $chains] chains, 4 in each group; outside them $outside"}]
check "chain balance" {($longest - $shortest) <= $chain_balance * $longest} \
  "lengths $shortest to $longest, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]% of the longest"

# Scan enable through a buffer tree
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set tree_nets [list $scan_enable]
set worst_fanout 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - ($index > 0))}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^BUF} $master]} {
      lappend tree_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
check "scan enable tree" {$worst_fanout <= 2 * $::env(SCAN_ENABLE_FANOUT) && [llength $tree_nets] > 1} \
  "[expr {[llength $tree_nets] - 1}] buffers, largest fanout $worst_fanout"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
