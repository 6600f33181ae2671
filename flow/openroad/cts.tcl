source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own and clock them well ahead of the registers
# around them. Their clock pins leave the net here and join the register tree once it is built.
set macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins [list $iterm $net]
      }
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list [split $::env(CTS_BUFFERS) ,] \
  -sink_clustering_enable -repair_clock_nets

# The macros hang on the ungated part of the tree: the buffers reached from the clock port through buffers alone.
set ungated {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend ungated $inst
        lappend queue $output
      }
    }
  }
}

# Mean arrival at the registers at the first corner, and at the output of each ungated buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
set times {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "mean register arrival at %s: %.1f ps" $corner $mean]

# Each macro gets a buffer of its own beside its clock pins. It is fed in turn from the ungated buffers whose
# output arrival is nearest the mean less MACRO_BUFFER_DELAY, and keeps the one that brings its pins nearest
# the mean register arrival.
set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_BUFFER)]
set clock_name [get_property [lindex [all_clocks] 0] name]
proc arrival {inst_name pin_name} {
  global clock_name corner
  set pin [sta::find_pin $inst_name/$pin_name]
  sta::worst_slack_cmd max
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock_name $corner]]
}
set ranked {}
foreach inst $ungated {
  set output [[$inst getFirstOutput] getMTerm]
  set offset [expr {abs([arrival [$inst getName] [$output getName]] + $::env(MACRO_BUFFER_DELAY) - $mean)}]
  lappend ranked [list $offset $inst]
}
set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 $::env(MACRO_CANDIDATES)-1] {lindex $entry 1}]

dict for {name iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$suffix]
  set clock_net [odb::dbNet_create $block clknet_macro_$suffix]
  $clock_net setSigType CLOCK
  [$buffer getFirstOutput] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set input [$buffer getFirstInput]
  set sink [[lindex $iterms 0] getMTerm]
  set best ""
  foreach inst $candidates {
    $input connect [[$inst getFirstOutput] getNet]
    set offset [expr {abs([arrival $name [$sink getName]] - $mean)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $inst
      set best_offset $offset
    }
    $input disconnect
  }
  $input connect [[$best getFirstOutput] getNet]
  puts [format "macro %s: %s fed from %s" $name [$buffer getName] [$best getName]]
}

# The trials leave out the new wires, so the arrivals are measured again on estimated parasitics.
estimate_parasitics -placement
dict for {name iterms} $macro_pins {
  foreach iterm $iterms {
    set pin_name [[$iterm getMTerm] getName]
    puts [format "macro %s/%s at %s: %.1f ps, mean %.1f ps" $name $pin_name $corner [arrival $name $pin_name] $mean]
  }
}
global_connect

# legal tree buffers, then the constraints again with the port budgets on the built tree
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -digits 1

# setup here, hold in a session of its own
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(REPAIR_PASSES)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(OUT_ODB)
