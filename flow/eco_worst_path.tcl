# Worst setup path through the spares of an ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]
set stage $::env(TIMING_STAGE)
set mode [file rootname [file tail $::env(PNR_SDC)]]
set label "worst-path $mode $corners:"

# Stop with a FAIL line, which the make target and the reader look for
proc fail {message} {
  puts "$::label FAIL: $message"
  exit 1
}

# Check the inputs before the session reads them
set layout $results/$stage.odb
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$results/$stage.spef"}]
if {![info exists ::env(ECO_SPARES)]} {
  fail "ECO_SPARES names no spare list"
}
set spare_list $::env(ECO_SPARES)
foreach {kind file} [list layout $layout SPEF $spef "spare list" $spare_list] {
  if {![file readable $file]} {
    fail "cannot read the $kind $file"
  }
}

# Read the layout and its extracted wires
if {[catch {load_design $stage} message]} {
  fail "cannot read the layout $layout: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read the SPEF $spef: $message"
}
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "$label read $layout with $spef"

# Read the used spares with their roles, and check that each is in the layout
if {[catch {eco_spares $spare_list} spares]} {
  fail "cannot read the spare list $spare_list: $spares"
}
set roles [dict create]
set stream [open $spare_list]
while {[gets $stream line] >= 0} {
  if {![string match "#*" $line] && [llength $line] == 3} {
    lassign $line role kind name
    dict set roles $name "$role $kind"
  }
}
close $stream
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "the spare list $spare_list names $name, which is not in the layout"
  }
  if {[unused_spare $inst]} {
    fail "the spare list $spare_list names $name, which the layout does not use"
  }
}
puts "$label [llength $spares] spares in use from $spare_list"

# List the drivers that the SPEF leaves without wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated [dict create]
foreach line [lrange [split $text \n] 1 end] {
  if {[string match "Found *" $line]} {
    break
  }
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
puts "$label $unannotated_count drivers without parasitics in the whole layout"

# Find the worst setup paths through the spares
set paths [eco_paths $spares max 10]
if {[llength $paths] == 0} {
  fail "no setup path runs through the spares"
}
set path [lindex $paths 0]
set points [get_property $path points]

# Center of the cell or port that holds a pin, in um
proc pin_center {pin} {
  global block micron
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc manhattan {from to} {
  lassign [pin_center $from] x1 y1
  lassign [pin_center $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Net of a pin with its routed length in um and its load pins
proc pin_net {pin} {
  global block micron
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set wire [[$block findNet [get_full_name $net]] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($micron)}]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  list $net $length $loads
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  get_property [$pin instance] ref_name
}

proc slew {pin edge} {
  get_property $pin [expr {$edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]
}

proc spare_role {pin} {
  if {[$pin is_top_level_port]} {
    return "-"
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $::roles $name]} {
    return [join [dict get $::roles $name] :]
  }
  return "-"
}

# Cut the path into stages: a driver with the input it was reached from, and the wire to the next pin
set start [get_property [lindex $points 0] pin]
set start_arrival [get_property [lindex $points 0] arrival]
if {[$start is_top_level_port]} {
  set launch_pin $start
  set launch_arrival $start_arrival
} else {
  set launch_pin [lindex [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"] 0]
  if {$launch_pin eq ""} {
    fail "[get_full_name $start] starts the path but its cell has no register clock pin"
  }
  set launch_arrival [get_property $launch_pin arrival_max_rise]
}
set stages {}
set previous_pin $launch_pin
set previous_arrival $launch_arrival
set previous_edge "^"
for {set index 0} {$index < [llength $points]} {incr index} {
  set point [lindex $points $index]
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" && !([$pin is_top_level_port] && $index == 0)} {
    set previous_pin $pin
    set previous_arrival [get_property $point arrival]
    set previous_edge [$point edge]
    continue
  }
  set arrival [get_property $point arrival]
  set edge [$point edge]
  set next [lindex $points [expr {$index + 1}]]
  if {$next eq ""} {
    fail "the path ends at the output [get_full_name $pin]"
  }
  set next_pin [get_property $next pin]
  lassign [pin_net $pin] net length loads
  if {![$pin is_top_level_port] && [dict exists $unannotated [get_full_name $pin]]} {
    fail "the SPEF has no parasitics for [get_full_name $net], driven by [get_full_name $pin] on the path"
  }
  lappend stages [dict create from $previous_pin from_edge $previous_edge to $pin edge $edge \
    cell [expr {$arrival - $previous_arrival}] wire [expr {[get_property $next arrival] - $arrival}] \
    slew_in [expr {$previous_pin eq $launch_pin ? [slew $launch_pin ^] : [slew $previous_pin $previous_edge]}] \
    slew_out [slew $pin $edge] load [get_property $net capacitance] fanout [llength $loads] \
    net [get_full_name $net] length $length next $next_pin distance [manhattan $pin $next_pin] \
    next_slew [slew $next_pin [$next edge]]]
}
set end [get_property $path endpoint]

# Report the path end
set slack [get_property $path slack]
puts [format "%s slack %+.1f ps from %s (clock arrival %.1f ps) to %s, %s, data arrival %.1f ps, required %.1f ps" \
  $label $slack [get_full_name $launch_pin] $launch_arrival [get_full_name $end] [$path path_group_name] \
  [expr {[$path data_arrival_time] * 1e12}] [expr {[$path data_required_time] * 1e12}]]
puts [format "%s end setup time %.1f ps, clock reconvergence pessimism %.1f ps, capture clock arrival %.1f ps" \
  $label [expr {[$path margin] * 1e12}] [expr {[$path check_crpr] * 1e12}] [expr {[$path target_clk_arrival] * 1e12}]]

# Report the stages
puts [format "%s %-2s %-48s %-22s %-12s %6s %6s %6s %6s %6s %3s %6s %6s %6s  %s" $label \
  "no" "driver pin (input -> output)" master spare "cell" "slew" "slew" "load" "wire" "fo" "wire" "next" "slew" "net"]
puts [format "%s %-2s %-48s %-22s %-12s %6s %6s %6s %6s %6s %3s %6s %6s %6s  %s" $label \
  "" "" "" "" "ps" "in ps" "out ps" "fF" "ps" "" "um" "um" "ps" ""]
set number 0
foreach stage $stages {
  incr number
  set from [dict get $stage from]
  set to [dict get $stage to]
  set pins [expr {[$to is_top_level_port] ? [get_full_name $to] : \
    "[get_full_name [$to instance]]/[get_property $from lib_pin_name]->[get_property $to lib_pin_name]"}]
  puts [format "%s %2d %-48s %-22s %-12s %6.1f %6.1f %6.1f %6.2f %6.1f %3d %6.1f %6.1f %6.1f  %s" $label \
    $number "$pins [dict get $stage edge]" [pin_owner $to] [spare_role $to] [dict get $stage cell] \
    [dict get $stage slew_in] [dict get $stage slew_out] [dict get $stage load] [dict get $stage wire] \
    [dict get $stage fanout] [dict get $stage length] [dict get $stage distance] [dict get $stage next_slew] \
    [dict get $stage net]]
}

# Report each spare on the path with the cells that drive it and the cells that it drives
set on_path {}
foreach stage $stages {
  set to [dict get $stage to]
  if {[spare_role $to] ne "-"} {
    lappend on_path [$to instance]
  }
}
foreach instance $on_path {
  lassign [pin_center [lindex [get_pins -of_objects $instance] 0]] x y
  puts [format "%s spare %s (%s, %s) at (%.2f, %.2f) um" $label [get_full_name $instance] \
    [dict get $roles [get_full_name $instance]] [get_property $instance ref_name] $x $y]
  foreach pin [get_pins -of_objects $instance] {
    lassign [pin_net $pin] net length loads
    if {$net eq ""} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      set others $loads
      set arrow "->"
    } else {
      set others [get_pins -quiet -of_objects $net -filter "direction == output"]
      lappend others {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
      set arrow "<-"
    }
    foreach other $others {
      if {[string match TIE* [pin_owner $other]]} {
        puts [format "%s   %-3s tied by %s" $label $pin_name [get_full_name $other]]
        continue
      }
      puts [format "%s   %-3s %s %s (%s) %.1f um apart, net %s %.1f um routed, fanout %d" $label $pin_name $arrow \
        [get_full_name $other] [pin_owner $other] [manhattan $pin $other] [get_full_name $net] $length [llength $loads]]
    }
  }
}

# Report the spares off the path that load one of its nets, since they slow the stage that drives it
set number 0
foreach stage $stages {
  incr number
  lassign [pin_net [dict get $stage to]] net length loads
  foreach load $loads {
    if {$load ne [dict get $stage next] && [spare_role $load] ne "-"} {
      puts [format "%s tap %s (%s) on %s of stage %d, %.1f um from %s, net %.1f um routed, %.2f fF" $label \
        [get_full_name $load] [spare_role $load] [get_full_name $net] $number [manhattan [dict get $stage to] $load] \
        [get_full_name [[dict get $stage to] instance]] $length [dict get $stage load]]
    }
  }
}

# Sum up where the delay goes
set cells 0.0
set wires 0.0
set spare_cells 0.0
set spare_wires 0.0
set longest {}
set slowest {}
foreach stage $stages {
  set cells [expr {$cells + [dict get $stage cell]}]
  set wires [expr {$wires + [dict get $stage wire]}]
  if {[spare_role [dict get $stage to]] ne "-"} {
    set spare_cells [expr {$spare_cells + [dict get $stage cell]}]
    set spare_wires [expr {$spare_wires + [dict get $stage wire]}]
  }
  if {$longest eq "" || [dict get $stage distance] > [dict get $longest distance]} {
    set longest $stage
  }
  if {$slowest eq "" || [dict get $stage cell] > [dict get $slowest cell]} {
    set slowest $stage
  }
}
set spare_inputs 0.0
for {set index 1} {$index < [llength $stages]} {incr index} {
  if {[spare_role [dict get [lindex $stages $index] to]] ne "-"} {
    set spare_inputs [expr {$spare_inputs + [dict get [lindex $stages $index-1] wire]}]
  }
}
puts [format "%s data path %.1f ps from the clock pin: cells %.1f ps, wires %.1f ps, in %d stages" $label \
  [expr {$cells + $wires}] $cells $wires [llength $stages]]
puts [format "%s spares on the path: %d, their cells %.1f ps, wires into them %.1f ps and out of them %.1f ps" \
  $label [llength $on_path] $spare_cells $spare_inputs $spare_wires]
puts [format "%s longest hop: %s to %s, %.1f um apart, net %.1f um routed, %.1f ps of wire, fanout %d" $label \
  [get_full_name [dict get $longest to]] [get_full_name [dict get $longest next]] [dict get $longest distance] \
  [dict get $longest length] [dict get $longest wire] [dict get $longest fanout]]
puts [format "%s slowest cell: %s (%s), %.1f ps, %.2f fF load, fanout %d, output slew %.1f ps" $label \
  [get_full_name [dict get $slowest to]] [pin_owner [dict get $slowest to]] [dict get $slowest cell] \
  [dict get $slowest load] [dict get $slowest fanout] [dict get $slowest slew_out]]

# Set the path against the worst path of the whole mode and the next ends through the spares
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "%s worst path of the mode: slack %+.1f ps, %s to %s" $label [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
foreach other [lrange $paths 1 5] {
  puts [format "%s next through the spares: slack %+.1f ps, %s to %s" $label [get_property $other slack] \
    [get_full_name [get_property $other startpoint]] [get_full_name [get_property $other endpoint]]]
}
puts "$label done"
