# Timing ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set round $::env(ECO_ROUND)
set started [clock seconds]
load_design $::env(ECO_FROM)
set_layers
set block [ord::get_db_block]
puts "eco round $round: [file tail $::env(PNR_SDC)] at $corners"

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_hold_buffers "$round before"

# Note the cells and their places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair in an incremental routing session, with the fillers out of the way
remove_fillers
global_route -start_incremental
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_hold

# Pad the ring inputs to a wider hold margin, in the rounds of the sign-off modes, and the scan inputs where the
# flow's settings name them
# Their budgets count from the register nearest the mean clock arrival. At the fast corner the sign-off's own
# extraction chose one 6 ps earlier than this session did on the 1 GHz layout with spare cells, so in capture the
# ring inputs, whose registers take group 3's clock through the test clock mux, read 3.5 ps of hold there against
# 10.2 ps here. Each end under the wider margin gets a delay cell in front of its register.
if {$round ne "flow"} {
  set delay_cell [get_lib_cells $::env(ECO_PORT_HOLD_CELL)]
  unset_dont_use $delay_cell
  set padded 0
  foreach pin [get_fanout -from [get_ports $::env(ECO_PORT_HOLD_PORTS)] -endpoints_only] {
    if {[get_property $pin slack_min] < $::env(ECO_PORT_HOLD_MARGIN)} {
      insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins $pin -buffer_name port_hold -net_name port_hold
      incr padded
    }
  }
  set_dont_use $delay_cell
  puts "eco round $round: $padded ends of $::env(ECO_PORT_HOLD_PORTS) padded to $::env(ECO_PORT_HOLD_MARGIN) ps of hold"
}

# Hold repair may size a buffer down to a delay cell that cannot drive its wire, so slew and load are
# repaired again after it, with a margin for sign-off's own extraction; a later round, or sign-off, times hold
# on what this changes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
detailed_placement

# Take the wires off every net whose pins changed or moved, so that only those are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routing [dict size $touched] nets again"
global_route -end_incremental

# Fill the rows again, then route the touched nets in detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $results/7_eco_${round}_drc.rpt \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_SIGNAL_LAYER)

# Count the router's markers
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the detailed route left no category of DRC markers"
}
set markers [$category getMarkerCount]
puts "eco round $round: $markers routing markers"

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_hold_buffers "$round after"
check_spares
save_stage $::env(ECO_TO)
puts "eco round $round: [expr {[clock seconds] - $started}] s"
