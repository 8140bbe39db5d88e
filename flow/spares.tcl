# Spare cells

source [file join [file dirname [info script]] setup.tcl]
load_design 4_1_global_place
set block [ord::get_db_block]
set db [$block getDb]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc box_um {box {grow 0.0}} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
    [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
}

# Look up the cluster's masters, ties last
set masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell master $name"
  }
  lappend masters $master
}
set cluster_width 0.0
foreach master $masters {
  set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
}

# Size the cluster's footprint as a few rows of cells
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set footprint_x [expr {$cluster_width / $cluster_rows + 4 * $site_width}]
set footprint_y [expr {$cluster_rows * $row_height}]

# Find the core and the keep-outs: macro halos, pin channels and the stage columns
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [box_um [$inst getBBox] $::env(MACRO_HALO)]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [box_um [$blockage getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [box_um $box]
  }
}
puts "spares: [llength $keep_outs] keep-outs from the macros, channels and stage columns"

# Tell whether a cluster centered at a point stays inside the core and clear of every keep-out
proc clear_at {x y} {
  global keep_outs footprint_x footprint_y core_x0 core_y0 core_x1 core_y1
  set x0 [expr {$x - $footprint_x / 2.0}]
  set y0 [expr {$y - $footprint_y / 2.0}]
  set x1 [expr {$x + $footprint_x / 2.0}]
  set y1 [expr {$y + $footprint_y / 2.0}]
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 0
    }
  }
  return 1
}

# Move a point just out of the keep-outs that it falls in, at most a reach away, or give nothing
proc clear_point {x y reach} {
  global keep_outs footprint_x footprint_y core_x0 core_y0 core_x1 core_y1
  if {[clear_at $x $y]} {
    return [list $x $y]
  }
  set half_x [expr {$footprint_x / 2.0 + 0.01}]
  set half_y [expr {$footprint_y / 2.0 + 0.01}]
  set candidates [list [list [expr {$core_x0 + $half_x}] $y] [list [expr {$core_x1 - $half_x}] $y] \
    [list $x [expr {$core_y0 + $half_y}]] [list $x [expr {$core_y1 - $half_y}]]]
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    lappend candidates [list [expr {$bx0 - $half_x}] $y] [list [expr {$bx1 + $half_x}] $y] \
      [list $x [expr {$by0 - $half_y}]] [list $x [expr {$by1 + $half_y}]]
  }
  set best {}
  set best_distance $reach
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $best_distance && [clear_at $cx $cy]} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Lay the grid over the core, each point moved out of the keep-outs or dropped
set pitch $::env(SPARE_PITCH)
set columns [expr {max(1, int(round(($core_x1 - $core_x0) / $pitch)))}]
set rows [expr {max(1, int(round(($core_y1 - $core_y0) / $pitch)))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set points {}
set dropped 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set x [expr {$core_x0 + ($column_index + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row_index + 0.5) * $pitch_y}]
    set point [clear_point $x $y [expr {min($pitch_x, $pitch_y) / 2.0}]]
    if {$point eq ""} {
      incr dropped
      continue
    }
    lappend points [concat $point grid]
  }
}
puts [format "spares: grid of %d x %d points at %.2f x %.2f um, %d kept, %d dropped in keep-outs" \
  $columns $rows $pitch_x $pitch_y [llength $points] $dropped]

# Add a cluster in the middle of each unit that takes late changes most often
# Each pattern's fields up to its last one name a unit, so a lane pattern gives one unit a lane.
set units [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern $::env(SPARE_DENSE_CELLS) {
    if {[string match $pattern $name]} {
      set unit [join [lrange [split $name .] 0 [expr {[llength [split $pattern .]] - 2}]] .]
      lassign [$inst getLocation] x y
      dict lappend units $unit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      break
    }
  }
}
foreach pattern $::env(SPARE_DENSE_CELLS) {
  if {![llength [lsearch -all -glob [dict keys $units] [join [lrange [split $pattern .] 0 end-1] .]]]} {
    error "no placed cells match $pattern"
  }
}
foreach unit [lsort [dict keys $units]] {
  set locations [dict get $units $unit]
  set middle [expr {[llength $locations] / 2}]
  set x [lindex [lsort -real [lmap location $locations {lindex $location 0}]] $middle]
  set y [lindex [lsort -real [lmap location $locations {lindex $location 1}]] $middle]
  set point [clear_point $x $y $pitch]
  if {$point eq ""} {
    error "no room for the spare cluster of $unit near ([format %.1f $x], [format %.1f $y])"
  }
  lappend points [concat $point $unit]
  puts [format "spares: cluster at (%.1f, %.1f) for %s, %d cells" {*}$point $unit [llength $locations]]
}

# Place each cluster's cells in rows around its point, on the site grid, for the legalizer to settle
# Every input is tied, and every output left open. The NOR2 inputs are tied high and all others low, so that
# the series transistors of every gate are off. Gates are dont_touch. The flops are left free, because a
# dont_touch flop stops the tree builder, and their clock pins are tied low, so that no tree reaches them.
set tied_high $::env(SPARE_TIED_HIGH)
set list_file [open $results/spares.txt w]
puts $list_file "# Spare cells placed by the spare stage, written with 4_2_spares"
puts $list_file "# cluster <number> <x um> <y um> <grid or unit>, then spare <instance> <master> <cluster>"
set gates {}
set tie_nets {}
set spare_area 0.0
set cluster 0
foreach point $points {
  lassign $point x y origin
  set label [format %02d $cluster]
  puts $list_file [format "cluster %d %.3f %.3f %s" $cluster $x $y $origin]
  set low [odb::dbNet_create $block ${prefix}${label}_tie_low]
  set high [odb::dbNet_create $block ${prefix}${label}_tie_high]
  lappend tie_nets [$low getName] [$high getName]
  set kinds [dict create]
  set x0 [expr {$core_x0 + round(($x - $footprint_x / 2.0 - $core_x0) / $site_width) * $site_width}]
  set y0 [expr {$core_y0 + round(($y - $footprint_y / 2.0 - $core_y0) / $row_height) * $row_height}]
  set cursor 0.0
  set row_index 0
  foreach master $masters {
    set master_name [$master getName]
    if {![regexp {^([A-Z]+[0-9]*?)x} $master_name -> kind]} {
      error "cannot name the kind of $master_name"
    }
    set kind [string tolower $kind]
    set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$number + 1}]
    set name ${prefix}${label}_${kind}_$number
    set inst [odb::dbInst_create $block $master $name]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$cursor > 0 && $cursor + $width > $footprint_x} {
      set cursor 0.0
      incr row_index
    }
    $inst setLocation [expr {round(($x0 + $cursor) * $dbu)}] [expr {round(($y0 + $row_index * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$master_name eq $::env(SPARE_TIE_LOW)} {
        $iterm connect $low
      } elseif {$master_name eq $::env(SPARE_TIE_HIGH)} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[string match $tied_high $master_name] ? $high : $low}]
      }
    }
    if {![regexp {^(SDF|DFF)} $master_name]} {
      lappend gates $name
    }
    puts $list_file "spare $name $master_name $cluster"
  }
  incr cluster
}
close $list_file

# Keep repair, tie repair and buffer removal off the gates and the tie nets
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]
set spare_count [expr {$cluster * [llength $masters]}]
puts [format "spares: %d clusters of %d cells, %d cells and %.1f um2 in all, %d of them dont_touch" \
  $cluster [llength $masters] $spare_count $spare_area [llength $gates]]
report_area "spare cells"
save_stage 4_2_spares
