# Power of the test modes

set platform $::env(PLATFORM_DIR)
set case $::env(MODE_POWER_CASE)
set database $::env(MODE_POWER_DB)
set parasitics $::env(MODE_POWER_SPEF)
set work $::env(MODE_POWER_WORK)
set inputs [list $database $parasitics]
switch $case {
  bist {
    set activity $::env(MODE_POWER_VCD)
    set scope $::env(MODE_POWER_SCOPE)
    lappend inputs $activity
  }
  capture {
    set chain_file $::env(MODE_POWER_CHAINS)
    lappend inputs $chain_file
  }
  default {
    error "unknown case $case"
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $work

# Plan figures: clocks, capture period and the active memory's least power
# The core clock follows the speed grade. Capture runs at 5 ns in both grades, so the least power of an active
# memory stays the 3 mW of the plan there.
foreach name {CLK_PERIOD_PS MODE_POWER_BLOCK_BUFFER_MW} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set clock_period [expr {double($::env(CLK_PERIOD_PS))}]
set ring_period 10000.0
set capture_period 5000.0
set macro_least 0.003

# The specification's power figure counts each block buffer at its Liberty power and the grade's addition
# (0.8 mW at 850 MHz, 0.85 mW at 1 GHz), which the build takes from the grade's limits
set macro_added [list fakeram7_128x64 [expr {1e-3 * $::env(MODE_POWER_BLOCK_BUFFER_MW)}]]

# Read the typical corner of every threshold, memories last, and the routed database with its wires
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
read_spef $parasitics
set block [ord::get_db_block]

# Sum the memories' power, the least active figure or the block buffers' addition applied
proc macro_power {floor} {
  global block macro_added
  set computed 0.0
  set counted 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set power [lindex [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_corner]] 3]
    set computed [expr {$computed + $power}]
    if {[dict exists $macro_added $master]} {
      set power [expr {$power + [dict get $macro_added $master]}]
    }
    set counted [expr {$counted + max($power, $floor)}]
  }
  return [list $computed $counted]
}

# Memory BIST: the netlist's own activity over a window of one March C- pass
if {$case eq "bist"} {
  create_clock -name clk -period $clock_period [get_ports clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  read_vcd -scope $scope $activity
  report_activity_annotation > $work/bist_annotation.rpt
  set stream [open $work/bist_annotation.rpt]
  set annotation [read $stream]
  close $stream
  set annotated 0
  set unannotated 0
  set found [regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated]
  incr found [regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]
  if {$found == 0 || $annotated + $unannotated == 0} {
    error "cannot read the activity annotation in $work/bist_annotation.rpt"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "mode-power: bist: %d pins take the window's activity, %d do not (%.1f%%)" \
    $annotated $unannotated $share]
  if {$share < 90.0} {
    error "only [format %.1f $share]% of the pins take the window's activity: the scope or the names do not match"
  }
  report_power > $work/bist_power.rpt
  lassign [macro_power 0.0] computed counted
  set total [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] - $computed + $counted}]
  set basis "activity of the final netlist over [file tail $activity]"
}

# Scan capture, an estimate: every group's clock at the capture period, every flop toggling at each edge
# and every memory at its active power
if {$case eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  create_clock -name capture_clk -period $capture_period [get_ports clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set flops {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^#|^chain } $line] || [string trim $line] eq ""} {
      continue
    }
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "$chain_file names [string trim $line], which the layout lacks"
    }
    lappend flops [sta::db_to_sta_pin [$inst findITerm QN]]
  }
  close $stream
  if {[llength $flops] == 0} {
    error "$chain_file lists no flops"
  }
  set_power_activity -input -activity 0.0
  set_power_activity -pins $flops -density [expr {1.0 / $capture_period}] -duty 0.5
  report_power > $work/capture_power.rpt
  lassign [macro_power $macro_least] computed counted
  set total [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] - $computed + $counted}]
  set basis "estimate with [llength $flops] flops toggling at each edge of a [format %.0f $capture_period] ps period"
}

puts [format "mode-power: %s: %.2f mW, of which the memories %.2f mW (%s)" $case [expr {1e3 * $total}] \
  [expr {1e3 * $counted}] $basis]
set summary [open $work/$case.csv w]
puts $summary "mode,power_mw,memories_mw,basis"
puts $summary [format "%s,%.3f,%.3f,%s" $case [expr {1e3 * $total}] [expr {1e3 * $counted}] $basis]
close $summary
