# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 6_1_global_route
set_layers

# Fill the rows before the detailed route, so that the router sees the decoupling cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route in detail on M2 to M7
detailed_route -output_drc $results/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_SIGNAL_LAYER) -top_routing_layer $::env(MAX_SIGNAL_LAYER)

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers "route"
check_spares
save_stage 6_route
