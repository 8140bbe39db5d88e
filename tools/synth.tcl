# Synthesis script

# Take the arguments of the make include
lassign $argv top netlist sdc stages reports
set sources [lrange $argv 5 end]
file mkdir [file dirname $netlist] $reports

# Read the slow corner, kit cells first so that they set the units
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libraries $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libraries $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libraries $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libraries $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty {*}$cell_libraries

# Read the macros last, their Liberty is typical only
set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
read_liberty {*}[lmap macro $macros { string cat $nldm/$macro.lib }]

# Record the libraries for the equivalence check
set record [open $reports/libraries.txt w]
puts $record [join $cell_libraries \n]
close $record

# Read the layers and cell outlines for the wire estimate
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[lmap macro $macros { string cat $lef/$macro.lef }]

# Bar cells that the flow cannot take
# Small drives are barred as on the platform. Scan flops go in after the floorplan. Every register must map to
# DFFHQNx1 or x2, which the scan swap turns into SDFH. Only ICGx1 gates clocks, as in the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHLx* DLLx*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# Keep registers as written, for equivalence and for the scan chains
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# Gate the clocks of registers that share an enable of four bits or more, in place of a hold multiplexer each
# The flow ties each gate's test enable to scan_en once the scan flops are in. A grade's settings may lower the
# least set (SYNTH_GATE_MIN_BITS) and raise the most registers behind one gate (SYNTH_GATE_MAX_BITS), for which
# the tree builder then puts buffers below the gate.
set gating_options [list -cells ICGx1_ASAP7_75t_R -min_bits 4]
if {[info exists ::env(SYNTH_GATE_MIN_BITS)] && $::env(SYNTH_GATE_MIN_BITS) ne ""} {
    lset gating_options 3 $::env(SYNTH_GATE_MIN_BITS)
}
if {[info exists ::env(SYNTH_GATE_MAX_BITS)] && $::env(SYNTH_GATE_MAX_BITS) ne ""} {
    lappend gating_options -max_bits $::env(SYNTH_GATE_MAX_BITS)
}
set_clock_gating {*}$gating_options

# Read the RTL with the include folders and defines of the design
set options {}
foreach folder [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : ""}] {
    lappend options -include $folder
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$sources

# Keep the cells that the RTL instantiates, the clock gates and the clock mux among them, as written
set placed_cells [get_cells -hierarchical -filter {ref_name != register && ref_name != module}]
if {[llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]] == 0} {
    error "the RTL instantiates no clock gate"
}
set_dont_touch $placed_cells

# The constraints take the core clock period of the speed grade from CLK_PERIOD_PS, which make sets from the
# grade's design file. gatesyn only warns on an SDC line that it cannot run, so the period is checked here.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is integer -strict $::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set: synthesize through make, which takes it from the grade's design file"
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesize, keeping the inner stages for the equivalence check
synthesize -stages $stages

# Write the reports and the netlist
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
write_netlist $netlist
