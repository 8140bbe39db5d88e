# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_design 2_scan_swap
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the corridor from the through-bus pins
set corridor_y0 1e9
set corridor_y1 -1e9
foreach bterm [$block getBTerms] {
  if {[string match cap_in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set corridor_y0 [expr {min($corridor_y0, [$box yMin] / double($dbu))}]
    set corridor_y1 [expr {max($corridor_y1, [$box yMax] / double($dbu))}]
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
puts [format "corridor pins span %.2f to %.2f um" $corridor_y0 $corridor_y1]

# Thin the M6 straps over the corridor and stop them short of the west and east edges
# The grid cuts its straps around routing obstructions, which are removed again once it is built.
set m6_pitch $::env(PDN_M6_PITCH)
set m6_offset $::env(PDN_M6_OFFSET)
set m6_set [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
set setback $::env(PDN_M6_CORRIDOR_SETBACK)
set keep_every $::env(PDN_M6_CORRIDOR_EVERY)
set obstructions {}
for {set index 0} {$core_y0 + $m6_offset + $index * $m6_pitch < $corridor_y1} {incr index} {
  set y0 [expr {$core_y0 + $m6_offset + $index * $m6_pitch - 0.1}]
  set y1 [expr {$y0 + $m6_set + 0.2}]
  if {$y1 < $corridor_y0} {
    continue
  }
  if {$index % $keep_every == 0} {
    lappend obstructions [create_obstruction -layer M6 -region [list $core_x0 $y0 [expr {$core_x0 + $setback}] $y1]]
    lappend obstructions [create_obstruction -layer M6 -region [list [expr {$core_x1 - $setback}] $y0 $core_x1 $y1]]
  } else {
    lappend obstructions [create_obstruction -layer M6 -region [list $core_x0 $y0 $core_x1 $y1]]
  }
}

# Rails, straps and mesh of the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) \
  -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset $::env(PDN_MESH_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset $::env(PDN_MESH_OFFSET)

# Vias, with cut pitches that keep the upper cuts at the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_V8_CUT_PITCH)

# Feed each macro from straps of its own
# A macro draws several milliamperes through its thin M4 stripes. The core's M5 straps cross each stripe only
# once or twice and its M7 straps may miss a macro, so the macro grid crosses every stripe on wide M5 at a
# short pitch, with cuts at each crossing, and brings M7 down over the macro. The straps stay clear of the
# signal pins along the macro's edge. M6 keeps the core's pitch so that wires can still cross the columns.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) -spacing $::env(PDN_MACRO_M5_SPACING) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_stripe -grid macros -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_MACRO_M7_SPACING) \
  -pitch $::env(PDN_MACRO_M7_PITCH) -offset $::env(PDN_MACRO_M7_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $::env(PDN_V6_CUT_PITCH)
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_area "power grid"
save_stage 3_pdn
