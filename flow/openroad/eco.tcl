source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
set block [ord::get_db_block]

# Parasitics come from extract.tcl in a session of its own. Extraction rewrites the wires that it reads, and a
# database saved after it had 680,671 violations partway through the detailed router's first pass.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

# Each corner is timed under its own derates, as sign-off times it. With the slow corner's derates the fast
# corner's hold reads about 11 ps worse.
proc report_corners {stage} {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  source $::env(GRADE_DIR)/$fast.sdc
  set fast_hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  source $::env(GRADE_DIR)/$slow.sdc
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  puts [format "eco %s: setup %s %.1f ps, hold %s %.1f ps, hold %s %.1f ps, %d pins over the slew limit" $stage \
    $slow $setup $slow $hold $fast $fast_hold [sta::max_slew_violation_count]]
}
report_corners before

# pins of every net, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
# After read_spef, repair_design would time the nets it changes on wire load models (EST-0027), and the routed
# source that repair_timing picks could not rebuild their trees from this block's guides (RSZ-0074). Its
# changed nets are estimated from placement instead.
global_route -start_incremental
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# repair_design leaves clock nets alone; a level that sets ECO_CLOCK_SLEW_TARGET resizes their drivers
if {[info exists ::env(ECO_CLOCK_SLEW_TARGET)]} {
  source [file dirname [info script]]/clock_slew.tcl
  repair_clock_slew $::env(ECO_CLOCK_SLEW_TARGET)
}

# hold at the fast corner under its own derates, where the slow corner reads optimistic and is left alone
set fast [lindex $::env(CORNERS) end]
source $::env(GRADE_DIR)/$fast.sdc
# At most ECO_HOLD_BUFFER_PERCENT of the cells (1 unless set) may be added; reaching it stops the stage (RSZ-0060).
set hold_percent [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 1}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
  -max_buffer_percent $hold_percent
source $::env(GRADE_DIR)/[lindex $::env(CORNERS) 0].sdc

# Hold at the slow corner gets one buffer ahead of each endpoint under the margin. repair_timing would also
# take every fast-corner endpoint that the slow corner's derates make look short, more than 170 within 8 ps.
# The endpoints are collected first because the path ends do not survive a change of the netlist.
set slow [lindex $::env(CORNERS) 0]
set hold_pins {}
foreach end [sta::find_timing_paths -path_delay min -corner $slow -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_pins [get_property $end endpoint]
}
puts "eco: [llength $hold_pins] endpoints at $slow under $::env(ECO_HOLD_MARGIN) ps of hold"
foreach pin $hold_pins {
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
}
# A level with many setup misses bounds the moves of this repair (ECO_SETUP_ITERATIONS), as after its tree.
# ECO_SETUP_MARGIN (0 unless set) covers what routing the changed nets again costs the paths through them.
set bound [expr {[info exists ::env(ECO_SETUP_ITERATIONS)] ? [list -max_iterations $::env(ECO_SETUP_ITERATIONS)] : {}}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning {*}$bound
report_corners repaired

# legal placement of new and resized cells around the others
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
# Buffers that the repairs put inside a region join its group first, as after the tree (row_regions.tcl; a
# level without regions is left as it is). Without that, F11's row top had 48 cells that the legalizer could not
# place around the locked ones (DPL-0036), 35 of them buffers of the allocator's nets.
source [file dirname [info script]]/row_regions.tcl
join_regions
# Where a new cell still finds no site around the locked ones, every cell is legalized, and the unchanged cells
# that this moves are counted as changed, so that their nets are routed again.
set origins [dict create]
foreach inst $locked {
  dict set origins [$inst getName] [$inst getLocation]
}
if {[catch {detailed_placement} message]} {
  puts "eco: legalizing again with every cell free: $message"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $origins [$inst getName]]} {
      lappend changed $inst
      incr moved
    }
  }
  puts "eco: $moved unchanged cells moved"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst $changed {
  if {![dict exists $masters_before [$inst getName]]} {
    incr added
  }
}
puts "eco: [expr {[llength $changed] - $added}] cells resized or moved, $added added"

# nets to route again: new nets, nets whose pins changed and nets on a moved or resized cell
set reroute [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $reroute] nets routed again"
# A level that sets ECO_GLOBAL_ROUTE=separate routes these nets in a session of its own with the global route
# stage's script, which routes only the nets without wires and counts the kept wires as used. On F11's row top
# the incremental route here had not ended after 2 h 50 min on one thread, where that script routed the same
# 16,234 nets without overflow in 12 minutes at no layer adjustment.
if {[info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE) eq "separate"} {
  puts "eco: changed nets left to the global route session"
} else {
  global_route -end_incremental
}

global_connect
write_db $::env(OUT_ODB)
