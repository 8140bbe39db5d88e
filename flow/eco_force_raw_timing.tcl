# Timing of the ECO force_raw in one mode at one corner

source [file join [file dirname [info script]] mode_timing.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

# Report the paths through the spares that the ECO uses
set spares [eco_spares $results/eco_spares.txt]
set eco_report $results/timing/${stage}_${mode}_${corners}_eco.rpt
set paths_min [eco_paths $spares min 10]
set paths_max [eco_paths $spares max 10]
report_checks -path_delay min -through [get_pins [lmap name $spares {string cat $name /*}]] -group_path_count 10 \
  -format full_clock_expanded > $eco_report
set eco_hold [eco_worst_slack $spares min]
set eco_setup [eco_worst_slack $spares max]
puts [format "timing %s %s %s eco: setup WNS %+.1f ps, hold WNS %+.1f ps over %d and %d paths through the spares" \
  $stage $mode $corners $eco_setup $eco_hold [llength $paths_max] [llength $paths_min]]
