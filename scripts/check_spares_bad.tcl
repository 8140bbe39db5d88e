# Spare check on a changed copy

source [file join [file dirname [info script]] .. flow setup.tcl]
load_design $::env(PNR_FINAL_FROM)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# Remove one spare and resize another, in this session alone, as a step that ignored dont_touch would
foreach name [list ${prefix}00_nand2_0 ${prefix}01_inv_0] {
  [$block findInst $name] setDoNotTouch 0
}
[$block findNet ${prefix}00_tie_low] setDoNotTouch 0
odb::dbInst_destroy [$block findInst ${prefix}00_nand2_0]
[$block findInst ${prefix}01_inv_0] swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
puts "spares-check: removed ${prefix}00_nand2_0 and resized ${prefix}01_inv_0"

# Run the flow's check, which must stop
if {[catch check_spares message]} {
  puts "spares-check: $message"
  puts "spares-check: the removed and resized spares failed the check, as expected"
} else {
  error "the removed and resized spares passed the check"
}
