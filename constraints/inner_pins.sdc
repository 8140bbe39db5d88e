# Inner pins found by name

# Output pins of the root clock gate of stagger group k and of its clones in the layout
proc stagger_gate_output {group} {
    set gate [get_cells -hierarchical -filter {ref_name =~ ICG*} u_clock_reset.g_group*${group}*]
    if {[llength $gate] == 0} {
        error "found no clock gate of stagger group $group below u_clock_reset"
    }
    get_pins -of_objects $gate -filter {direction == output}
}

# Hold the BIST select register at one value
# A mapped flop may give only the complement (QN), which then takes the other value.
proc hold_bist_select {value} {
    set register [get_cells -hierarchical u_regs.bist_sel*]
    if {[llength $register] != 1} {
        error "expected one BIST select register u_regs.bist_sel, found [llength $register]"
    }
    foreach pin [get_pins -of_objects $register -filter {direction == output}] {
        if {[string match *QN [get_full_name $pin]]} {
            set_case_analysis [expr {!$value}] $pin
        } else {
            set_case_analysis $value $pin
        }
    }
}
