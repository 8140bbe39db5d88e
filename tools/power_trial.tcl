# Workload power of a layout stage

# laypnr plays the workload's port activity through the netlist (report_power_profile -input_vcd), so that clock
# gates open as often as in the workload. The typical corner is the one that sign-off's power check reads.
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
set stage $::env(POWER_STAGE)
load_design $stage
set_layers
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {[string match 6_* $stage] || [string match 7_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Play the workload
report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
report_power

# Sum the power by part: macros, the clock network, registers and the rest
set parts [dict create macro 0.0 clock_gate 0.0 clock_buffer 0.0 register 0.0 other 0.0]
set counts [dict create macro 0 clock_gate 0 clock_buffer 0 register 0 other 0]
set clock_cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set clocked 0
  foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {[string match fake* $master]} {
    set part macro
  } elseif {[string match ICG* $master]} {
    set part clock_gate
  } elseif {$clocked} {
    set part clock_buffer
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set part register
  } else {
    set part other
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict set parts $part [expr {[dict get $parts $part] + $total}]
  dict incr counts $part
}
set logic 0.0
dict for {part watts} $parts {
  puts [format "power %-12s %6d cells %8.3f mW" $part [dict get $counts $part] [expr {1e3 * $watts}]]
  if {$part ne "macro"} {
    set logic [expr {$logic + $watts}]
  }
}
puts [format "power logic and clock %.3f mW" [expr {1e3 * $logic}]]
