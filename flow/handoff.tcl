# Hand-off timing views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set job $::env(HANDOFF_JOB)

# Read the final layout, with its parasitics at each corner of the session
proc load_layout {} {
  foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $::env(HANDOFF_DB)
  set corners $::env(PNR_CORNERS)
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $::env(HANDOFF_SPEF)
    }
  } else {
    read_spef $::env(HANDOFF_SPEF)
  }
}

# Write an SDC of the session's constraints under a title
proc write_titled_sdc {path title} {
  write_sdc -no_timestamp $path.body
  set body [open $path.body]
  set text [read $body]
  close $body
  set stream [open $path.part w]
  puts $stream [join $title "\n"]
  puts -nonewline $stream $text
  close $stream
  file delete $path.body
  file rename -force $path.part $path
}

switch $job {
  liberty {
    # Timing view of one corner, from the functional constraints without the input drivers
    # The model would count the clock port's driver into every arc, and the chip's own tree drives that port.
    set corner $::env(PNR_CORNERS)
    set view $::env(HANDOFF_LIB)
    load_layout
    set port_drivers 0
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    # Refuse constraints that still drive the inputs
    set check $::env(HANDOFF_CHECK_SDC)
    write_sdc -no_timestamp $check
    set stream [open $check]
    set drivers [regexp -all -line {^set_driving_cell} [read $stream]]
    close $stream
    if {$drivers > 0} {
      error "the constraints of the timing view drive $drivers inputs"
    }
    report_worst_slack -max
    report_worst_slack -min

    file mkdir [file dirname $view]
    write_timing_model -library_name ${design}_$corner -cell_name $design $view.part
    file rename -force $view.part $view
    puts "handoff: wrote $view at the $corner corner, without input drivers"
  }
  sdc {
    # Constraints of one mode with every sourced file and procedure resolved
    # Both corners are loaded, so the reference register of each budget lies near the mean arrival at each.
    set mode $::env(HANDOFF_MODE)
    set source $::env(HANDOFF_SDC)
    set out $::env(HANDOFF_OUT)
    load_layout
    read_sdc $source
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    file mkdir [file dirname $out]
    write_titled_sdc $out [list \
      "# Eremurus-TXC constraints of $mode mode" \
      "# Written from $source on [file tail $::env(HANDOFF_DB)], corners $::env(PNR_CORNERS)." \
      "# Each port delay counts from the clock arrival at its -reference_pin, the block's register nearest the" \
      "# mean arrival, so it stands for the budget at the mean clock arrival at the block's registers."]
    puts "handoff: wrote $out with [llength [all_clocks]] clocks"
  }
  read-sdc {
    # Read a written SDC into the final netlist, as the chip's timer would
    load_design
    set clocks [llength [all_clocks]]
    set inputs [llength [all_inputs]]
    set outputs [llength [all_outputs]]
    puts "handoff: read back [file tail $::env(PNR_SDC)] on [file tail $::env(PNR_NETLIST)]: $clocks clocks,\
      $inputs inputs, $outputs outputs"
  }
  default {
    error "unknown hand-off job $job"
  }
}
