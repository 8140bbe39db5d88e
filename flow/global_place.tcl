# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_design 3_pdn
set_layers

# Spread the cells for timing, the through-bus stages held in their edge columns
# A grade may keep scan_en out of the placer's repair (SCAN_ENABLE_KEEP_TREE), so that the stitching builds the
# whole scan enable tree. Left in, the placer buffers the clock gates' test enables by load alone, and on the
# 850 MHz base of release 1.4 one of its buffers drove 62 of them.
if {$::env(SCAN_ENABLE_KEEP_TREE) ne ""} {
  set_dont_touch [get_nets $::env(SCAN_ENABLE_PORT)]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)
if {$::env(SCAN_ENABLE_KEEP_TREE) ne ""} {
  unset_dont_touch [get_nets $::env(SCAN_ENABLE_PORT)]
}
report_area "global placement"
save_stage 4_1_global_place
