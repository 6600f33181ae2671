# The flow's constraints time the functional paths and, with scan_en free, the shift paths, so one session
# repairs hold in both modes without giving up functional setup.
# Only the slow corner is loaded here. With both, the repair counted buffers by their fast-corner delay against
# the slow corner's larger miss, which the aging derate on the clock makes the larger one at the port inputs,
# and it put five BUFx2 on each spine input, 67 ps over setup at SS. The fast corner's misses, mostly at the
# macro inputs, are repaired on the global route, where both corners are loaded.
set ::env(CORNERS) [lindex $::env(CORNERS) 0]
source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
estimate_parasitics -placement

# A level with many setup misses bounds the moves of each setup repair (REPAIR_ITERATIONS, see row_setup.tcl).
set bound [expr {[info exists ::env(REPAIR_ITERATIONS)] ? [list -max_iterations $::env(REPAIR_ITERATIONS)] : {}}]

# Hold buffers crowd the thin band between the macros and the north pins. Where the usual window finds no
# site, legalizing is repeated with a wider one, and the setup that this stretches is repaired, keeping the hold
# buffers, and legalized once more.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalizing again with a wider window: $message"
    detailed_placement -max_displacement [split $::env(HOLD_DISPLACEMENT) ,]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal {*}$::bound
    detailed_placement -max_displacement [split $::env(HOLD_DISPLACEMENT) ,]
  }
}

# electrical repair first, so that no later resizing speeds up a repaired hold path
repair_design

# The kit's delay cells (HB*xp67) give two to three times the delay of BUFx2 for each unit of area, so the
# first hold pass may use them. They stay barred elsewhere because of their weak drive. Where a whole delay
# cell would break setup the pass gives up, and the second pass, with plain buffers, takes those endpoints.
# An HB4 on a spine input took 155 ps of its 190 ps setup window at SS, so delay cells go only where
# HOLD_CELL_SETUP_MARGIN of setup slack stays.
set delay_cells [get_lib_cells */$::env(HOLD_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_CELL_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# A delay cell ahead of an input buffer or a long wire broke the 80 ps transition limit once routed (T3: 378 pins
# at SS), so electrical repair runs again, and plain buffers restore the hold that its resizing took.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize
check_placement -verbose

global_connect
write_db $::env(OUT_ODB)
