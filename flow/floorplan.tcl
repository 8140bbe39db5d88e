# Floorplan

source [file join [file dirname [info script]] setup.tcl]
load_design
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set design_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set design_area [expr {$design_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  error "expected 10 macros, found [llength $macros]"
}

# Report the outline that the netlist would take at the starting utilization
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_area [expr {$design_area / $utilization}]
set core_height [expr {(sqrt(pow(2 * $margin * ($aspect - 1), 2) + 4 * $aspect * $core_area) - 2 * $margin * ($aspect - 1)) / (2 * $aspect)}]
set core_width [expr {$aspect * ($core_height + 2 * $margin) - 2 * $margin}]
puts [format "netlist at %.0f%%: core %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# Take the outline frozen with the RTL
# It was sized from the frozen netlist at the starting utilization, and it no longer follows each netlist.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Check that the lane macros, corridor and front-end band fit the height
# A lane's context table and output buffer stand in a column (LANE_MACROS column) or side by side at the south
# edge (LANE_MACROS row).
set ctx_height [expr {[[[$block getDb] findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
set obuf_height [expr {[[[$block getDb] findMaster fakeregfile_64x64] getHeight] / double($dbu)}]
set corridor_height $::env(CORRIDOR_HEIGHT)
set frontend_height $::env(FRONTEND_HEIGHT)
set macro_halo $::env(MACRO_HALO)
set lane_macros $::env(LANE_MACROS)
if {$lane_macros eq "column"} {
  set lane_macro_height [expr {$ctx_height + $obuf_height + $macro_halo}]
} elseif {$lane_macros eq "row"} {
  set lane_macro_height [expr {max($ctx_height, $obuf_height)}]
} else {
  error "LANE_MACROS is $lane_macros, not column or row"
}
set least_height [expr {$lane_macro_height + $corridor_height + $frontend_height}]
if {$core_height < $least_height} {
  error [format "core height %.2f um is below the %.2f um that the lane macros need" $core_height $least_height]
}

# Make the die from whole rows and sites
foreach lib [[$block getDb] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
initialize_floorplan -site $::env(PLACE_SITE) -core_space $margin \
  -rows [expr {int(round($core_height / $row_height))}] \
  -sites [expr {int(round($core_width / $site_width))}]
source $platform/openRoad/make_tracks.tcl
align_tracks
report_area "floorplan"

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]

# Stack the bands from the south edge
set frontend_y0 [expr {$core_y1 - $frontend_height}]
set corridor_y1 $frontend_y0
set corridor_y0 [expr {$corridor_y1 - $corridor_height}]
set lane_width [expr {($core_x1 - $core_x0) / 4.0}]
if {$::env(LANE_SLICE_WIDTH) ne ""} {
  set lane_width $::env(LANE_SLICE_WIDTH)
}
set middle_gap [expr {$core_x1 - $core_x0 - 4 * $lane_width}]
if {$middle_gap < -1e-6} {
  error [format "four lane slices of %.2f um exceed the core's width" $lane_width]
}
puts [format "die %.2f x %.2f um, corridor %.2f to %.2f um, front-end band from %.2f um, lanes %.2f um wide" \
  $die_x1 $die_y1 $corridor_y0 $corridor_y1 $frontend_y0 $lane_width]
if {$middle_gap > 1e-6} {
  puts [format "middle of the south edge %.2f um wide, between lanes 1 and 2" $middle_gap]
}

# Find the west edge of a lane's slice, lanes 2 and 3 east of the middle
proc slice_x0 {lane} {
  global core_x0 lane_width middle_gap
  if {$lane >= 2 && $middle_gap > 1e-6} {
    return [expr {$core_x0 + $lane * $lane_width + $middle_gap}]
  }
  return [expr {$core_x0 + $lane * $lane_width}]
}

# Put an x position on the site grid of the rows
proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

# Place each lane's macros
# In a column, the output buffer stands at the south end. The columns of lanes 0 and 1, and of lanes 2 and 3,
# stand back to back on the slice boundary between them, under a VDD bump column, so that the macros draw their
# current close to a bump. Each column faces its pins into its own slice, and a gap of two halos keeps the
# columns' supply stripes apart.
# In a row, a lane's two macros stand at the south edge on either side of its slice, pins toward the lane's logic
# between them. Lanes 0 and 1, and lanes 2 and 3, stand back to back on their common boundary, and the output
# buffers of lanes 1 and 2 flank the middle of the south edge, where the packer reads them.
proc macro_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set lane_columns {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    continue
  }
  if {![regexp {lane\D*(\d+)} [macro_name $inst] -> lane]} {
    error "no lane number in macro [macro_name $inst]"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$lane_macros eq "column"} {
    if {$lane % 2 == 0} {
      set x [expr {$core_x0 + ($lane + 1) * $lane_width - $macro_halo - $width}]
      set orientation R0
    } else {
      set x [expr {$core_x0 + $lane * $lane_width + $macro_halo}]
      set orientation MY
    }
    if {$master eq "fakeregfile_64x64"} {
      set y $core_y0
    } else {
      set y [expr {$core_y0 + $obuf_height + $macro_halo}]
    }
  } else {
    set west [expr {($master eq "fakeregfile_128x64") == ($lane < 2)}]
    if {$west} {
      set x [expr {[slice_x0 $lane] + ($lane == 0 ? 0.0 : $macro_halo)}]
      set orientation MY
    } else {
      set x [expr {[slice_x0 $lane] + $lane_width - ($lane == 3 ? 0.0 : $macro_halo) - $width}]
      set orientation R0
    }
    set y $core_y0
  }
  place_macro -macro_name [$inst getName] -location [list [on_sites $x] $y] -orientation $orientation
  dict lappend lane_columns $lane $inst
}
if {[lsort [dict keys $lane_columns]] ne {0 1 2 3}} {
  error "lane macro columns found: [dict keys $lane_columns]"
}

# Place the block buffers either side of the input pins, pins toward the center
set buffers [lsort -command {apply {{a b} {string compare [macro_name $a] [macro_name $b]}}} \
  [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? $inst : [continue]}}]]
set input_gap $::env(INPUT_PIN_GAP)
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
# Leave one M4 pitch under the core edge, which the snap of the macro pins to their tracks may take up
set buffer_y [expr {$core_y1 - $buffer_height - [[$tech findLayer M4] getPitch] / double($dbu)}]
place_macro -macro_name [[lindex $buffers 0] getName] -orientation MY \
  -location [list [on_sites [expr {$center_x - $input_gap / 2.0 - $buffer_width}]] $buffer_y]
place_macro -macro_name [[lindex $buffers 1] getName] -orientation R0 \
  -location [list [on_sites [expr {$center_x + $input_gap / 2.0}]] $buffer_y]

# Keep every M5 track off the macro pins
# The context table's LEF ends its M4 supply stripes 24 nm from the signal pins. Where an M5 track crosses a
# pin, the router lands a via on it whose M4 enclosure breaks spacing and end-of-line rules to the stripe
# ends, so each macro moves by whole sites until its pins lie between two M5 tracks and are reached on M4.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
proc pins_on_track {inst} {
  global m5_origin m5_pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set track [expr {$m5_origin + int(ceil(double([$box xMin] - $m5_origin) / $m5_pitch)) * $m5_pitch}]
    if {$track <= [$box xMax]} {
      return 1
    }
  }
  return 0
}
# Check that a macro stays a halo clear of the others
proc overlaps_macro {inst} {
  global macros macro_halo dbu
  set clearance [expr {round($macro_halo * $dbu) - 1}]
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $clearance && [$other_box xMin] < [$box xMax] + $clearance &&
        [$box yMin] < [$other_box yMax] + $clearance && [$other_box yMin] < [$box yMax] + $clearance} {
      return 1
    }
  }
  return 0
}
set site_dbu [$site getWidth]
foreach inst $macros {
  lassign [$inst getLocation] x0 y0
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set width [[$inst getMaster] getWidth]
  set shift 0
  foreach sites {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x [expr {$x0 + $sites * $site_dbu}]
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
      continue
    }
    $inst setLocation $x $y0
    if {![pins_on_track $inst] && ![overlaps_macro $inst]} {
      set shift $sites
      break
    }
  }
  if {[pins_on_track $inst] || [overlaps_macro $inst]} {
    error "no site within 8 of its place keeps the M5 tracks off the pins of [macro_name $inst] and the macros apart"
  }
  $inst setPlacementStatus $status
  if {$shift != 0} {
    puts [format "moved %s by %d sites, so that its pins lie between M5 tracks" [macro_name $inst] $shift]
  }
}

# Keep the placer out of a channel along each macro's pins, where repair puts the hold buffers later
set pin_channel $::env(MACRO_PIN_CHANNEL)
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set channel [list $x1 $y0 [expr {min($x1 + $pin_channel, $core_x1)}] $y1]
  } else {
    set channel [list [expr {max($x0 - $pin_channel, $core_x0)}] $y0 $x0 $y1]
  }
  create_blockage -region $channel -soft
}

# Place the through-bus pins bit by bit across the corridor on M4 and M6, every second track
set slot_margin 0.5
set slots {}
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set index 0
  foreach track $tracks {
    set y [expr {$track / double($dbu)}]
    if {$y > $corridor_y0 + $slot_margin && $y < $corridor_y1 - $slot_margin} {
      if {$index % 2 == 0} {
        lappend slots [list $y $layer_name]
      }
      incr index
    }
  }
}
set slots [lsort -real -index 0 $slots]
set bus_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend bus_bits "data\[$bit\]"
}
lappend bus_bits valid
if {[llength $slots] < [llength $bus_bits]} {
  error "corridor has [llength $slots] pin slots for [llength $bus_bits] through-bus bits"
}
set step [expr {double([llength $slots]) / [llength $bus_bits]}]
suppress_message PPL 70
set left_x [expr {[$die xMin] / double($dbu)}]
foreach bit $bus_bits index [lsearch -all $bus_bits *] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer_name
  place_pin -pin_name cap_in_$bit -layer $layer_name -location [list $left_x $y] -force_to_die_boundary
  place_pin -pin_name cap_out_$bit -layer $layer_name -location [list $die_x1 $y] -force_to_die_boundary
}
puts "placed [llength $bus_bits] through-bus bits on each side in [llength $slots] slots"

# Constrain the stream, ring, clock and test pins to the middle of the north and south edges
set_io_pin_constraint -pin_names [get_ports in_*] \
  -region top:[expr {$center_x - $input_gap / 2.0 + 1}]-[expr {$center_x + $input_gap / 2.0 - 1}]
set south_groups [list [get_ports {ring_in_* ring_out_*}] [get_ports out_*] \
  [get_ports {clk rst_n ring_clk ring_rst_n scan_* test_mode}]]
if {$::env(SOUTH_PINS) eq "thirds"} {
  # Split the middle of the south edge in three, ring west, output stream in the middle, clock and test east
  set south_x0 [expr {$core_x0 + $lane_width + 2 * $pin_channel}]
  set south_x1 [expr {$core_x0 + 3 * $lane_width - 2 * $pin_channel}]
  set south_third [expr {($south_x1 - $south_x0) / 3.0}]
  set_io_pin_constraint -pin_names [lindex $south_groups 0] -region bottom:$south_x0-[expr {$south_x0 + $south_third}]
  set_io_pin_constraint -pin_names [lindex $south_groups 1] \
    -region bottom:[expr {$south_x0 + $south_third}]-[expr {$south_x0 + 2 * $south_third}]
  set_io_pin_constraint -pin_names [lindex $south_groups 2] -region bottom:[expr {$south_x0 + 2 * $south_third}]-$south_x1
} elseif {$::env(SOUTH_PINS) eq "free"} {
  # Put the pins where no macro stands at the south edge, within its middle half
  # The output stream and the clock and test pins share the free stretch nearest the center, and the ring takes
  # the nearest other stretch that holds it.
  set free [list [list [expr {$center_x - ($core_x1 - $core_x0) / 4.0 + 1}] [expr {$center_x + ($core_x1 - $core_x0) / 4.0 - 1}]]]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $core_y0 + 1.0} {
      continue
    }
    set cut_x0 [expr {[$box xMin] / double($dbu) - $macro_halo - ([$inst getOrient] eq "R0" ? $pin_channel : 0) - 1}]
    set cut_x1 [expr {[$box xMax] / double($dbu) + $macro_halo + ([$inst getOrient] eq "MY" ? $pin_channel : 0) + 1}]
    set pieces {}
    foreach stretch $free {
      lassign $stretch x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend pieces $stretch
        continue
      }
      if {$cut_x0 > $x0} {
        lappend pieces [list $x0 $cut_x0]
      }
      if {$cut_x1 < $x1} {
        lappend pieces [list $cut_x1 $x1]
      }
    }
    set free $pieces
  }
  set free [lsort -command {apply {{a b} {
    global center_x
    set difference [expr {abs(([lindex $a 0] + [lindex $a 1]) / 2.0 - $center_x) - abs(([lindex $b 0] + [lindex $b 1]) / 2.0 - $center_x)}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
  }}} $free]
  set pin_pitch [expr {2 * [[$tech findLayer M5] getPitch] / double($dbu)}]
  lassign [lindex $free 0] x0 x1
  set needed [expr {([llength [lindex $south_groups 1]] + [llength [lindex $south_groups 2]]) * $pin_pitch + 2}]
  if {$x1 - $x0 < $needed} {
    error [format "the free stretch of %.2f um nearest the south edge's center holds no %.2f um of pins" [expr {$x1 - $x0}] $needed]
  }
  set split [expr {$x0 + ($x1 - $x0) * [llength [lindex $south_groups 1]] / double([llength [lindex $south_groups 1]] + [llength [lindex $south_groups 2]])}]
  set_io_pin_constraint -pin_names [lindex $south_groups 1] -region bottom:$x0-$split
  set_io_pin_constraint -pin_names [lindex $south_groups 2] -region bottom:$split-$x1
  set ring_needed [expr {[llength [lindex $south_groups 0]] * $pin_pitch + 2}]
  set ring_stretch {}
  foreach stretch [lrange $free 1 end] {
    if {[lindex $stretch 1] - [lindex $stretch 0] >= $ring_needed} {
      set ring_stretch $stretch
      break
    }
  }
  if {$ring_stretch eq ""} {
    error [format "no free stretch of the south edge's middle half holds the ring's %.2f um of pins" $ring_needed]
  }
  set_io_pin_constraint -pin_names [lindex $south_groups 0] -region bottom:[join $ring_stretch -]
  puts [format "south pins: output, clock and test in %.2f to %.2f um, ring in %.2f to %.2f um" $x0 $x1 {*}$ring_stretch]
} else {
  error "SOUTH_PINS is $::env(SOUTH_PINS), not thirds or free"
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# Hold each through-bus stage in a column against its edge
proc stage_region {name pattern x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $region addInst $inst
      incr count
    }
  }
  puts "region $name holds $count cells of $pattern"
  if {$count == 0} {
    error "no cells match $pattern"
  }
}
set column $::env(CAPTURE_COLUMN_WIDTH)
stage_region capture_west $::env(CAPTURE_STAGE1_CELLS) $core_x0 $corridor_y0 [expr {$core_x0 + $column}] $corridor_y1
stage_region capture_east $::env(CAPTURE_STAGE2_CELLS) [expr {$core_x1 - $column}] $corridor_y0 $core_x1 $corridor_y1

# Insert taps and end caps, rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_area "floorplan with taps"
save_stage 1_floorplan
