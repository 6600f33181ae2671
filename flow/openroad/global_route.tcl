source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]

# The router holds clock nets above the leaf level to the trunk layers only if they are typed as clock nets.
# Every net from the register and macro clock pins back through buffers and gates to the port gets the type.
# The tree builder's double spacing on the root nets is dropped: under congestion the router gives it up one
# net at a time, each time starting its iterations afresh.
set queue {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    lappend queue $net
  }
}
set clock_nets [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  $net setSigType CLOCK
  $net setNonDefaultRule NULL
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set input [$inst getFirstInput]
  } else {
    continue
  }
  if {[$input getNet] ne "NULL"} {
    lappend queue [$input getNet]
  }
}
puts "clock nets: [dict size $clock_nets]"

# route
# ALLOW_CONGESTION lets a congested tile go on to detailed routing, to try the later stages. Such a database
# is not one to sign off.
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(LAYER_ADJUSTMENT)
set route_options {}
if {$::env(ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
# Layer assignment by resistance: left to itself the router puts long wires on the lowest free layer. In the row
# top it laid 183 um of a 250 um spine credit net on M2 (46 ohm/um against 12 on M6), and the worst setup path
# read -544.1 ps on the global route against -76.3 ps on placement (run F6). Only levels that set
# ROUTE_RESISTANCE_AWARE use it; the tile routes as signed off.
if {[info exists ::env(ROUTE_RESISTANCE_AWARE)] && $::env(ROUTE_RESISTANCE_AWARE)} {
  lappend route_options -resistance_aware
}
set route_args [list -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) {*}$route_options]
global_route -verbose {*}$route_args

# electrical and timing repair on the routed estimate, each followed by legal placement and a new route
# The incremental router stopped with GRT-0232 after the first repair on a tile that had routed without
# overflow, so every net is routed again. It takes under a minute on the tile.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$::env(REPAIR_AT_GLOBAL_ROUTE)} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  detailed_placement
  global_route {*}$route_args

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal

  # The fast corner's hold, left after the tree, is repaired here under the fast corner's own derates, as
  # sign-off times it. Under the slow corner's derates it read -39 ps at the macro inputs and took 1,825 hold
  # buffers, which overflowed global routing beside the spine pins. The slow corner, repaired after the tree,
  # reads optimistic meanwhile and takes no buffers.
  source $::env(GRADE_DIR)/[lindex $::env(CORNERS) end].sdc

  # Delay cells first, then plain buffers, as after the tree. The last route moved setup by up to 30 ps,
  # so delay cells go in here only where HOLD_CELL_SETUP_MARGIN of setup slack stays. On the configuration
  # compare a second delay cell on the input stem had left setup at -30 ps after the last route.
  set delay_cells [get_lib_cells */$::env(HOLD_CELLS)]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_CELL_SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

  # electrical repair for the delay cells' nets, then plain buffers for the hold that it took
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

  # setup again under the slow corner's derates, which the hold passes read optimistic
  source $::env(GRADE_DIR)/[lindex $::env(CORNERS) 0].sdc
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal
  detailed_placement
  global_route {*}$route_args

  # Legalizing the hold buffers left a NOR2x1 of the table read 7.8 fF from its load, 124 ps of slew and
  # -21 ps of setup at sign-off (T4), so electrical and setup repair run once more on the new route.
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal
  detailed_placement
  global_route {*}$route_args
  check_placement -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

global_connect
write_db $::env(OUT_ODB)
