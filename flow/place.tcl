# Placement

source [file join [file dirname [info script]] setup.tcl]
load_design 4_2_spares
set_layers

# Stitch the chains on the first placement
source $flow_dir/scan_stitch.tcl

# Give each tied input its own tie cell, such as the write masks held high at the register files
# The spare clusters keep their shared ties, whose nets are dont_touch.
repair_tie_fanout

# Put a buffer on every switching port, so that no port meets logic directly
# The scan ports are wired by now. Clock inputs and ports held by case analysis are left out. The outputs
# then drive the neighbours as the specification's driving cell does.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_area "placement"

# Fix the spare cells where the legalizer put them
# Repair moves cells that no timing holds in place, and it drew the spare clusters off their grid to the
# emptier edges and corners of the core.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Report timing before the clock tree
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_spares
save_stage 4_place
write_verilog $results/4_place.v
