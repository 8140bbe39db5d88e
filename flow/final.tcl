# Final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_design $::env(PNR_FINAL_FROM)
set_layers
set layout $::env(PNR_LAYOUT)
file mkdir $layout

# Check placement, supplies and spare cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_spares
report_area "final"

# Write the layout before extraction, which drops the router's patches
write_db $layout/$design.odb
write_def $layout/$design.def
write_verilog $layout/$design.v
write_verilog -include_pwr_gnd $layout/${design}_power.v
write_sdc $layout/$design.sdc
write_abstract_lef -bloat_occupied_layers $layout/$design.lef
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}] \
  -allow_empty {fake.*} $layout/$design.gds

# Extract and report timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/$design.spef
read_spef $layout/$design.spef
report_checks -path_delay max -group_path_count 5 > $layout/timing_max.rpt
report_checks -path_delay min -group_path_count 5 > $layout/timing_min.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
