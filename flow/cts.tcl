# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_design 4_place
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock pins off the nets, so that the tree builder leaves them out
set macro_clocks [dict create]
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
      incr pin_count
    }
  }
}
puts "took $pin_count clock pins of [dict size $macro_clocks] macros off the tree"

# Move each root clock gate, and the test clock mux, to the middle of the registers it clocks
# The placer leaves these cells wherever their enables pull them, and a weak gate far from its tree
# then drives a long root wire.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set root_gate [expr {[string match ICG* $master] && [string match $::env(STAGGER_GATE_CELLS) $name]}]
  if {!($root_gate && $::env(CLOCK_TREE) eq "builder") && ![string match $::env(RING_CLOCK_MUX_CELL) $name]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set registers [registers_below [$output getNet]]
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  set x [expr {round($x / [llength $registers])}]
  set y [expr {round($y / [llength $registers])}]
  $inst setLocation $x $y
  puts [format "moved %s to (%.1f, %.1f), the middle of its %d registers" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $registers]]
}
detailed_placement

# Build the trees of the four groups and the ring clock by the tree builder, or build the designed distribution
# A grade may give the tree builder a slew aim at the registers (CTS_MAX_SLEW, ps) in place of the libraries' pace.
if {$::env(CLOCK_TREE) eq "builder"} {
  set tree_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)]
  if {$::env(CTS_MAX_SLEW) ne ""} {
    lappend tree_options -max_slew $::env(CTS_MAX_SLEW)
  }
  clock_tree_synthesis {*}$tree_options
  estimate_parasitics -placement
} elseif {$::env(CLOCK_TREE) eq "designed"} {
  source $flow_dir/clock_distribution.tcl
} else {
  error "CLOCK_TREE is $::env(CLOCK_TREE), not builder or designed"
}

# Hang each macro clock pin on the tree net of its own group that leads the group's registers by the
# wanted advance, a long wire to the net counted against it
# The macros then capture before the registers that feed them, which saves most of the hold buffers
# that their 50 ps hold would take, and their read data launches early.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      }
    }
  }
  return $nets
}
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
proc pin_arrival {iterm} {
  return [get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc register_latency {root} {
  set registers [registers_below $root]
  set step [expr {max(1, [llength $registers] / 1000)}]
  set arrivals {}
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    lappend arrivals [pin_arrival [[lindex $registers $index] findITerm CLK]]
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

# Pick the tree net whose driver is nearest a wanted arrival without passing it, a long way counted against it
proc tree_net_for {nets target x y} {
  global dbu
  set best [lindex $nets 0]
  set best_cost 1e12
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set arrival [net_arrival $net]] > $target} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    set cost [expr {$target - $arrival + $::env(MACRO_CLOCK_WIRE_COST) * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Put a macro's clock buffer next to the driver of its tree net
# In the designed distribution the buffer stands beside the macro's clock pins instead, because a group's memories
# all hang on the root gate's tree, which in group 0 lies up to 100 um from the front end's block buffers, and a
# strong tree buffer drives that wire faster than the memory's own buffer does.
proc attach_buffer {buffer net {pin_x ""} {pin_y ""}} {
  [$buffer findITerm A] connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  if {$::env(CLOCK_TREE) eq "designed" && $pin_x ne ""} {
    set x $pin_x
    set y $pin_y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Drive each macro's clock pins by a buffer of their own, from the tree net of its group that leads the
# group's registers by the wanted advance
# The macros then capture before the registers that feed them, which saves most of the hold buffers that
# their 50 ps hold would take, and their read data launches early. A clock pin of a macro loads 25 fF, so
# hung straight on a trunk it slowed every register below that trunk. The buffer stands next to the
# trunk's driver, so that the trunk sees one small pin and a short wire.
set advance $::env(MACRO_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set trees [dict create]
set macro_buffers {}
foreach inst [dict keys $macro_clocks] {
  set pins [dict get $macro_clocks $inst]
  set root [lindex $pins 0 1]
  if {![dict exists $trees $root]} {
    dict set trees $root [list [tree_nets $root] [register_latency $root]]
  }
  lassign [dict get $trees $root] nets latency
  set number [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$number]
  set net [odb::dbNet_create $block macro_clock_$number]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  set pin_box [[lindex $pins 0 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  attach_buffer $buffer [tree_net_for $nets [expr {$latency - $advance}] $x $y] $x $y
  lappend macro_buffers [list $inst $buffer $root $x $y]
}

# Take the buffer's own delay and its wire into account, and move each buffer once to a net that makes up
# for them
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry inst buffer root x y
  lassign [dict get $trees $root] nets latency
  set tree_net [[$buffer findITerm A] getNet]
  set stage [expr {[pin_arrival [lindex [dict get $macro_clocks $inst] 0 0]] - [net_arrival $tree_net]}]
  set better [tree_net_for $nets [expr {$latency - $advance - $stage}] $x $y]
  if {$better ne $tree_net} {
    attach_buffer $buffer $better $x $y
  }
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry inst buffer root
  lassign [dict get $trees $root] nets latency
  foreach pin [dict get $macro_clocks $inst] {
    set iterm [lindex $pin 0]
    puts [format "%s/%s behind %s on %s, arrival %.0f ps against %.0f ps at the registers" \
      [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] [string map {\\ {}} [$buffer getName]] \
      [[[$buffer findITerm A] getNet] getName] [pin_arrival $iterm] $latency]
  }
}
if {$::env(CLOCK_TREE) eq "designed"} {
  source $flow_dir/clock_pads.tcl
}
report_clock_skew
report_area "clock tree"
save_stage 5_1_cts_tree

# Read the constraints again behind the tree, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup on the slow corner, then hold on both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement
report_hold_buffers "clock tree"
report_area "timing repair"
report_worst_slack -max
report_worst_slack -min
report_tns
check_spares
save_stage 5_cts
