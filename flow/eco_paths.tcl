# Paths through the spares of an ECO

# Read the spares that the ECO uses from its list (role kind instance)
proc eco_spares {file} {
  set names {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 3} {
      lappend names [lindex $line 2]
    }
  }
  close $stream
  if {[llength $names] == 0} {
    error "$file lists no spares"
  }
  return $names
}

# Find the worst paths of one kind (max or min) through the spares' outputs or into their flops, with the
# endpoint of each
proc eco_paths {spares kind count} {
  set outputs {}
  set inputs {}
  foreach name $spares {
    foreach pin [get_pins -quiet $name/*] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        lappend outputs $pin
      } elseif {[get_property $pin lib_pin_name] in {D SI}} {
        lappend inputs $pin
      }
    }
  }
  set paths [find_timing_paths -path_delay $kind -through $outputs -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $inputs] > 0} {
    lappend paths {*}[find_timing_paths -path_delay $kind -to $inputs -group_path_count $count -endpoint_path_count 1]
  }
  return [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths]
}

# Worst slack of those paths in ps, or a large number where there is none
proc eco_worst_slack {spares kind} {
  set paths [eco_paths $spares $kind 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
