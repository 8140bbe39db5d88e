# Flow setup

set design eremurus_txc
set platform $::env(PLATFORM_DIR)
set results $::env(PNR_RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results
set_thread_count $::env(PNR_THREADS)

# Name the kit's views
set vt_tags {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set corner_files {
  slow {AO_{VT}VT_SS_nldm_211120.lib.gz INVBUF_{VT}VT_SS_nldm_220122.lib.gz OA_{VT}VT_SS_nldm_211120.lib.gz
        SIMPLE_{VT}VT_SS_nldm_211120.lib.gz SEQ_{VT}VT_SS_nldm_220123.lib}
  fast {AO_{VT}VT_FF_nldm_211120.lib.gz INVBUF_{VT}VT_FF_nldm_220122.lib.gz OA_{VT}VT_FF_nldm_211120.lib.gz
        SIMPLE_{VT}VT_FF_nldm_211120.lib.gz SEQ_{VT}VT_FF_nldm_220123.lib}
  typical {AO_{VT}VT_TT_nldm_211120.lib.gz INVBUF_{VT}VT_TT_nldm_220122.lib.gz OA_{VT}VT_TT_nldm_211120.lib.gz
           SIMPLE_{VT}VT_TT_nldm_211120.lib.gz SEQ_{VT}VT_TT_nldm_220123.lib}
}

# Read the libraries of each corner, macros last
set corners $::env(PNR_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_tags {
    set vt_name [expr {$vt eq "R" ? "RVT" : ($vt eq "L" ? "LVT" : "SLVT")}]
    foreach pattern [dict get $corner_files $corner] {
      set name [string map [list {{VT}VT} $vt_name] $pattern]
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# Load a saved stage, or the netlist when no stage is named
proc load_design {{stage ""}} {
  global design platform results tech_lef vt_tags macro_masters
  if {$stage eq ""} {
    read_lef $tech_lef
    foreach vt $vt_tags {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(PNR_NETLIST)
    link_design $design
  } else {
    read_db $results/$stage.odb
  }
  read_sdc $::env(PNR_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Wire and layer values, clock wires priced on the layer of the tree's trunks
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

  # Cells kept out of repair
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* DFFASR* DHL* DLL*}]
}

# Signal layers, also read by the placer's congestion estimate
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "saved $results/$stage.odb and .def"
}

# Report the cell area and its share of the core
proc report_area {label} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts [format "%s: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
    $label $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Count the buffers that hold repair has added so far
proc report_hold_buffers {label} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr count
    }
  }
  puts [format "%s: %d hold buffers, %.0f um2" $label $count $area]
}

# Repair hold with the delay cells as well
# HB1xp67 to HB4xp67 fall under the bar on fractional drives. Hold repair gets them, so that it pads a path
# with one cell where it would take several buffers, and they are barred again for every other repair. The
# tool layer adds the router's own options (PNR_HOLD_OPTIONS), which keep it to the ends under the margin.
# Hold repair keeps the setup margin of the grade where it takes setup slack, so that it pads the branches
# that need it and not a trunk that setup-critical branches share (0 ps at 850 MHz, as before).
proc repair_hold {} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) {*}$::env(PNR_HOLD_OPTIONS)
  set_dont_use $delay_cells
}

# Tell whether a cell is a spare that no change has put to use
# A spare carries the spare prefix. It is in use once any output drives a pin or port, or, for a flop, once its
# clock pin is no longer tied. A spare tie is in use once it feeds a cell other than the spares.
proc unused_spare {inst} {
  set prefix $::env(SPARE_PREFIX)
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $prefix* $name]} {
    return 0
  }
  set tie [string match TIE* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      set owner [string map {\\ {}} [[$other getInst] getName]]
      if {[$other getId] != [$iterm getId] && !($tie && [string match $prefix* $owner])} {
        return 0
      }
    }
  }
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Check that every spare of the spare stage stands as it was made: same master, inputs on the cluster's ties,
# outputs open, gates dont_touch, and fixed where placement put it
# Repair, tie repair, buffer removal and fill must leave the spares alone, so that a metal change finds them.
proc check_spares {} {
  global results
  set block [ord::get_db_block]
  set prefix $::env(SPARE_PREFIX)
  set stream [open $results/spares.txt]
  set listed [dict create]
  set area 0.0
  set used 0
  set faults {}
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "spare"} {
      continue
    }
    lassign $line record name master cluster
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }

    # Skip the ties and open outputs of a spare that a metal change has put to use
    if {![unused_spare $inst]} {
      incr used
      continue
    }
    if {[$inst isDoNotTouch] == [regexp {^(SDF|DFF)} $master]} {
      lappend faults "$name is [expr {[$inst isDoNotTouch] ? {} : {not }}]dont_touch"
    }
    set tie_pattern [format "%s%02d_tie_*" $prefix $cluster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || [string match TIE* $master]} {
        if {$net eq "NULL" || ![string match $tie_pattern [$net getName]]} {
          lappend faults "$name/[$mterm getName] is off its cluster's ties"
        } else {
          set owners [lmap other [$net getITerms] {string map {\\ {}} [[$other getInst] getName]}]
          if {[llength [$net getBTerms]] > 0 || [llength [lsearch -all -not -glob $owners [format "%s%02d_*" $prefix $cluster]]]} {
            lappend faults "[$net getName] reaches beyond its cluster"
          }
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend faults "$name/[$mterm getName] drives [$net getName]"
      }
    }
  }
  close $stream
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $prefix* $name] && ![dict exists $listed $name]} {
      lappend faults "$name carries the spare prefix but the spare stage did not make it"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] faults in the spare cells, such as [join [lrange $faults 0 4] {; }]"
  }
  puts [format "spares: %d spare cells, %.1f um2, %d in use, stand as the spare stage made them" \
    [dict size $listed] $area $used]
}
