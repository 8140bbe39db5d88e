# Global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design 5_cts
set_layers

# Route globally, with room kept on the lower layers for pin access
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $results/6_1_congestion.rpt

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_hold_buffers "global route"
report_area "global route"
check_spares
save_stage 6_1_global_route
