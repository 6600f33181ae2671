# Setup repair of the row top on its built clock tree, both corners loaded, with the constraints read again
# for the built tree. The tree's buffers stay as they are.
source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
set block [ord::get_db_block]
source [file dirname [info script]]/row_regions.tcl
estimate_parasitics -placement

# In C2 the repair removed 1,920 buffers, which left 841 pins over the slew limit (up to 761 ps), and it swapped
# trunk buffers to SLVT, which moved the strip off its target. The electrical repair now comes first, buffers
# stay, and the built tree is not touched.
set tree_cells [lmap inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
  get_cells [$inst getName]
}]
set_dont_touch $tree_cells
repair_design

# The repair works on the failing endpoints worst first, at about one move every two seconds on this level
# (2,144 endpoints at the start in F10's tree, two corners, four threads). Unbounded, F10's stage was still
# repairing after 5 h 50 min; most of its misses are lane broadcasts from the end tiles to the far crossbar
# columns, whose wire sizing does not close. REPAIR_ITERATIONS bounds the moves of the repair's first phase
# only, so the worst endpoints get them; the later phases ran on to 2,700 moves in F11 (66 minutes at eight
# threads). The count, not the clock, bounds it, so the result repeats at a fixed thread count.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) \
  -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal -verbose
unset_dont_touch $tree_cells
report_worst_slack -max -digits 1
report_tns -digits 1

set displacement [split $::env(DETAIL_DISPLACEMENT) ,]
join_regions
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(OUT_ODB)
