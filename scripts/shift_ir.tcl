# Shift-window IR drop

set platform $::env(PLATFORM_DIR)
set database $::env(SHIFT_IR_DB)
set parasitics $::env(SHIFT_IR_SPEF)
set chain_file $::env(SHIFT_IR_CHAINS)
set work $::env(SHIFT_IR_WORK)
foreach file [concat $database $chain_file $parasitics] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $work

# Plan figures: supply, shift pulses, bumps and memories
set supply 0.7
set shift_period 1250.0
set group_period 5000.0
set groups {0 1 2 3}
set bump_pitch [expr {[info exists ::env(SHIFT_IR_BUMP_PITCH)] ? $::env(SHIFT_IR_BUMP_PITCH) : 50.0}]
set bump_pad 15.0
set bump_offsets {VDD {0.0 0.0} VSS {25.0 25.0}}
set macro_power 0.003

# Read the typical corner of every threshold, memories last, and the routed database
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Give M8 and M9 the resistance that the platform leaves out
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the extracted wires where they exist, else estimate them from placement
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  puts "shift-ir: no extracted parasitics, wires estimated from placement"
  estimate_parasitics -placement
}

# Hold the shift straps
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Read each group's flops from the chain definition
foreach group $groups {
  set flops($group) {}
}
set stream [open $chain_file]
set group -1
while {[gets $stream line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^chain \d+ (\d+) } $line -> group]} {
    continue
  } elseif {$group < 0} {
    error "$chain_file: a flop before the first chain line"
  }
  set inst [$block findInst [string trim $line]]
  if {$inst eq "NULL"} {
    error "$chain_file names [string trim $line], which the layout lacks"
  }
  lappend flops($group) [sta::db_to_sta_pin [$inst findITerm QN]]
}
close $stream

# Find each stagger gate, with its clones in the designed distribution, and the memories that their clocks reach
# through buffers and inverters
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend nets $output
        }
      }
    }
  }
  return [lsort -unique $found]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_clock_reset\.g_group\[(\d)\]} $name -> group]} {
    lappend gate($group) [sta::db_to_sta_pin [$inst findITerm GCLK]]
    lappend macros($group) {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}
foreach group $groups {
  if {![info exists gate($group)] || [llength $flops($group)] == 0} {
    error "stagger group $group has no clock gate or no flops"
  }
  puts "shift-ir: group $group: [llength $gate($group)] gates, [llength $flops($group)] flops, [llength $macros($group)] memories"
}

# Write the bump sources of each rail: 15 um pads on a 50 um lattice about the die's center, VSS offset
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
foreach {net offset} $bump_offsets {
  set net_voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set center_x [expr {($die_x0 + $die_x1) / 2.0 + [lindex $offset 0]}]
  set center_y [expr {($die_y0 + $die_y1) / 2.0 + [lindex $offset 1]}]
  set sources($net) $work/$net.sources.csv
  set stream [open $sources($net) w]
  set bumps 0
  for {set i [expr {int(floor(($die_x0 - $center_x) / $bump_pitch))}]} {$center_x + $i * $bump_pitch <= $die_x1} {incr i} {
    for {set j [expr {int(floor(($die_y0 - $center_y) / $bump_pitch))}]} {$center_y + $j * $bump_pitch <= $die_y1} {incr j} {
      set x [expr {$center_x + $i * $bump_pitch}]
      set y [expr {$center_y + $j * $bump_pitch}]
      if {$x >= $die_x0 && $y >= $die_y0} {
        puts $stream [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $net_voltage]
        incr bumps
      }
    }
  }
  close $stream
  puts "shift-ir: $net: $bumps bumps"
  set_pdnsim_net_voltage -net $net -voltage $net_voltage
}

# Solve each group's window: its clock and flops at one pulse in 1.25 ns and its memories at their active power,
# the other groups' trees at their own 5 ns pulses, their flops still and their memories at clock and leakage
set summary [open $work/windows.csv w]
puts $summary "group,power_mw,flops,memories,die_x0,die_y0,die_x1,die_y1,parasitics,bump_pitch"
foreach window $groups {
  puts "shift-ir: window of group $window"
  delete_clock -all
  create_clock -name shift_clk -period $shift_period [get_ports clk]
  foreach group $groups {
    set period [expr {$group == $window ? $shift_period : $group_period}]
    create_clock -name group_$group -period $period $gate($group)
    set_power_activity -pins $flops($group) -density [expr {$group == $window ? 1.0 / $shift_period : 0.0}] -duty 0.5
  }
  set_power_activity -input -activity 0.0

  # Count the window's memories at the plan's figure in place of their Liberty power, the others as computed
  set total [lindex [sta::design_power [sta::cmd_corner]] 3]
  foreach group $groups {
    foreach macro $macros($group) {
      set computed [lindex [sta::instance_power [sta::db_to_sta_inst $macro] [sta::cmd_corner]] 3]
      if {$group == $window} {
        set total [expr {$total - $computed + $macro_power}]
        set_pdnsim_inst_power -inst [$macro getName] -power $macro_power
      } else {
        set_pdnsim_inst_power -inst [$macro getName] -power $computed
      }
    }
  }
  report_power > $work/group_$window.power.rpt
  puts [format "shift-ir: window of group %d: %.2f mW" $window [expr {1e3 * $total}]]
  puts $summary [format "%d,%.4f,%d,%d,%.3f,%.3f,%.3f,%.3f,%s,%g" $window [expr {1e3 * $total}] \
    [llength $flops($window)] [llength $macros($window)] $die_x0 $die_y0 $die_x1 $die_y1 \
    [expr {$parasitics eq "" ? "estimated" : "extracted"}] $bump_pitch]

  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $work/group_${window}_$net.csv
  }
}
close $summary
