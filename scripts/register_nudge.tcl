# Register nudge probe of the clock tree builder

# Move every NUDGE_EVERY-th register of the placed stage by one to three sites, then legalize
# The probe asks how far the tree builder's result moves for register moves of under 3 um, as the stitching's
# scan enable fix caused between two builds of release 1.4's 850 MHz base.
source [file join [file dirname [info script]] .. flow setup.tcl]
load_design 4_place
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set every $::env(NUDGE_EVERY)
set count 0
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  incr count
  if {$count % $every != 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + (1 + $count / $every % 3) * $site_width}] $y
  incr moved
}
detailed_placement
check_placement
puts "nudge: moved $moved of $count placed scan flops by one to three sites, then legalized"
save_stage 4_place
