# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_design 3_pdn
set_layers

# Spread the cells for timing, the through-bus stages held in their edge columns
global_placement -timing_driven -density $::env(PLACE_DENSITY)
report_area "global placement"
save_stage 4_1_global_place
