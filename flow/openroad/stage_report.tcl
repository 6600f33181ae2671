# Each stage's figures in one mode at each corner of the session. With both corners loaded, the slow corner's
# derates apply at the fast one too; the final stage runs one corner a session with its own derates and SPEF.
source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl

# parasitics
switch -glob -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
    }
  }
}

set report [open $::env(OUT) w]
puts $report "$::env(LEVEL) $::env(STAGE), mode $::env(MODE), parasitics $::env(PARASITICS), derates of $::env(CORNER)"

# cells and utilization: cell and tap area over the core less macros, fill and decap left out
set block [ord::get_db_block]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells %d (buffers %d), cell area %.1f um2, utilization %.1f%%" $cells $buffers $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# slack per corner, in ps
puts $report "| corner | setup WNS | setup TNS | hold WNS | hold TNS |"
puts $report "|---|---|---|---|---|"
foreach corner $::env(CORNERS) {
  set values {}
  foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
  }
  puts $report [format "| %s | %.1f | %.1f | %.1f | %.1f |" $corner {*}$values]
}

# Clock arrival at every register clock pin, midway between early and late. The clock pins of blocks are left
# out, since their arrival lacks the block's own insertion delay: F1's report counted the eight tile pins at
# 247.7 to 249.2 ps among the strip's registers at about 570 ps.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [dict keys $arrivals] {
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "clock %s at %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# electrical limits
foreach check {max_slew max_capacitance} {
  puts $report "$check violations: [sta::${check}_violation_count]"
}
close $report
if {[info exists ::env(OUT_SDC)]} {
  write_sdc -no_timestamp $::env(OUT_SDC)
}

# worst paths for the log
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
