source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
set block [ord::get_db_block]

# The tree builder would put the tiles on a macro tree of their own, behind a chain of delay buffers and without their
# own insertion delay. Their clock pins leave the clock nets here and get a feed of their own below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend clock_ports $bterm
    set port_clock($bterm) [get_property $clock name]
  }
}
set tile_pins {}
foreach bterm $clock_ports {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tile_pins $iterm
      set tile_clock_name $port_clock($bterm)
      set tile_port $bterm
      $iterm disconnect
    }
  }
}
puts "tile clock pins off the tree: [llength $tile_pins]"

# root buffer under each clock port, so that the port's driver sees a short wire
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1]
set root_inputs {}
foreach bterm $clock_ports {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_$name \
    -net_name clknet_port_$name]
  set root_buffer($bterm) [$block findInst [get_full_name $buffer]]
  lappend root_inputs [$root_buffer($bterm) getFirstInput]
}

# feed buffers
set feed_master [[ord::get_db] findMaster $::env(FEED_BUFFER)]
proc feed_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::feed_master $name]
  set output [odb::dbNet_create $::block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst getFirstInput] connect $input
  }
  [$inst getFirstOutput] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# A binary tree over the pins with each tap at the mean x of the pins below it and at tap_y, so that every
# pin sees the same buffers and nearly the same wire from the root. Spans longer than FEED_SPAN get repeaters.
proc feed {name net x y tap_y pins} {
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return
  }
  set xs [lmap pin $pins {ord::dbu_to_microns [[$pin getBBox] xCenter]}]
  set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set steps [expr {int(ceil((abs($tap_x - $x) + abs($tap_y - $y)) / $::env(FEED_SPAN)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [feed_buffer ${name}_$step [expr {$x + ($tap_x - $x) * $step / $steps}] \
      [expr {$y + ($tap_y - $y) * $step / $steps}] $net]
  }
  set net [feed_buffer $name $tap_x $tap_y $net]
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}}}} $pins]
  set half [expr {[llength $pins] / 2}]
  feed ${name}0 $net $tap_x $tap_y $tap_y [lrange $pins 0 $half-1]
  feed ${name}1 $net $tap_x $tap_y $tap_y [lrange $pins $half end]
}

# strip sinks and clock gates
set sinks [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach pin [dict keys $pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
}
set gates [dict create]
set gated_nets {}
proc gate_nets {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::sinks $iterm]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict set ::gates $inst $iterm
    lappend ::gated_nets [[$output getNet] getName]
    gate_nets [$output getNet]
  }
}

# A port's first-level gates and register taps hang on a trunk of their own, so that pads can go in above each
# gate and a gate is clocked no earlier than its subtree requires. The tree builder works only below them.
set tap_nets {}
foreach bterm $clock_ports {
  set root_net [[$root_buffer($bterm) getFirstOutput] getNet]
  gate_nets $root_net
  set registers {}
  set trunk_pins {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $sinks $iterm]} {
      lappend registers $iterm
    } else {
      lappend trunk_pins $iterm
    }
  }
  # Registers on the port's own net go to taps in bands TAP_SPAN wide, since a single tap's tree over the
  # whole strip came out about 200 ps deeper than the gated branches and 45 ps uneven.
  set bands [dict create]
  foreach iterm $registers {
    dict lappend bands [expr {int(([[$iterm getBBox] xCenter] - [$core xMin]) / [ord::microns_to_dbu $::env(TAP_SPAN)])}] $iterm
  }
  dict for {band members} $bands {
    set xs [lmap iterm $members {ord::dbu_to_microns [[$iterm getBBox] xCenter]}]
    set ys [lmap iterm $members {ord::dbu_to_microns [[$iterm getBBox] yCenter]}]
    set name clkbuf_tap_[$bterm getName]_$band
    set net [feed_buffer $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] ""]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend trunk_pins [[$block findInst $name] getFirstInput]
  }
  puts "trunk of [$bterm getName]: [llength $trunk_pins] pins, [llength $registers] registers on [dict size $bands] taps"

  set trunk_y [expr {[tcl::mathop::+ {*}[lmap pin $trunk_pins {ord::dbu_to_microns [[$pin getBBox] yCenter]}]] \
    / [llength $trunk_pins]}]
  foreach iterm $trunk_pins {
    $iterm disconnect
  }
  lassign [$root_buffer($bterm) getLocation] root_x root_y
  feed clkbuf_trunk_[$bterm getName]_ $root_net [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] \
    $trunk_y $trunk_pins
}
puts "clock gates: [dict size $gates], gated nets: [llength $gated_nets]"

# trees below the taps and gates
# With its insertion delay estimates, the tree builder took every clock gate for a macro and put 43 delay buffers
# ahead of the ungated registers. Gates and registers of one net are balanced below instead.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) -buf_list [split $::env(CTS_BUFFERS) ,] -sink_clustering_enable \
  -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]

# tile feed
set root $root_buffer($tile_port)
set pin_y [tcl::mathfunc::max {*}[lmap pin $tile_pins {ord::dbu_to_microns [[$pin getBBox] yCenter]}]]
lassign [$root getLocation] root_x root_y
feed clkbuf_tile_ [[$root getFirstOutput] getNet] [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] \
  [expr {$pin_y + $::env(FEED_OFFSET)}] $tile_pins

# Tile registers are taken at their pin's arrival plus the midpoint of the view's min and max clock tree path,
# read from the view of each corner.
set tile_master [[[lindex $tile_pins 0] getInst] getMaster]
set tile_clock [[[lindex $tile_pins 0] getMTerm] getName]
set insertion [dict create]
foreach corner $::env(CORNERS) {
  foreach view [lsearch -all -inline [string map [list CORNER $corner] $::env(EXTRA_CORNER_LIBS)] *.lib] {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"[$tile_master getName]\")" $text]
    if {$start < 0} continue
    set start [string first "pin(\"$tile_clock\")" $text $start]
    set section [string map {" " "" "\n" ""} [string range $text $start $start+2000]]
    set values {}
    foreach side {min max} {
      regexp [format {%s_clock_tree_path;cell_rise\(scalar\)\{values\("([0-9.]+)"} $side] $section -> value
      lappend values $value
    }
    dict set insertion $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
    puts [format "tile insertion at %s: %.1f to %.1f ps" $corner {*}$values]
  }
}

# Arrival at every sink at each corner, without derates: registers of both clocks midway between early and late,
# and tile pins with the tile's insertion added.
proc sink_arrivals {} {
  estimate_parasitics -placement
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [sta::sta_to_db_pin $pin] [dict map {corner time} $corners {sta::time_sta_ui $time}]
    }
  }
  foreach iterm $::tile_pins {
    set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/$::tile_clock] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise] $::tile_clock_name]
    dict set found $iterm [dict map {corner time} $times {expr {[sta::time_sta_ui $time] + [dict get $::insertion $corner]}}]
  }
  return $found
}

proc report_arrivals {arrivals} {
  foreach corner $::env(CORNERS) {
    foreach {kind members} [list strip [lmap iterm [dict keys $arrivals] {
        if {$iterm in $::tile_pins} continue
        set iterm
      }] tiles $::tile_pins] {
      set times [lmap iterm $members {dict get $arrivals $iterm $corner}]
      puts [format "%s at %s: %d sinks, %.1f to %.1f ps, mean %.1f" $kind $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
}

# Delay of one pad buffer in a chain at each corner, from a chain of three hung on the port's root net and removed.
unset_timing_derate
set pad_master [[ord::get_db] findMaster $::env(PAD_BUFFER)]
set group_master [[ord::get_db] findMaster $::env(CTS_TREE_BUFFER)]
set net [[$root getFirstOutput] getNet]
set chain {}
foreach index {0 1 2} {
  set inst [odb::dbInst_create $block $pad_master probe_$index]
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  [$inst getFirstInput] connect $net
  set net [odb::dbNet_create $block probe_$index]
  [$inst getFirstOutput] connect $net
  lappend chain $inst
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set pad_delay [dict create]
foreach index {1 2} {
  set inst [lindex $chain $index]
  set vertex [lindex [[sta::find_pin [$inst getName]/[[[$inst getFirstInput] getMTerm] getName]] vertices] 0]
  lappend inputs [dict get [::clock_arrival::at_vertex $vertex rise] $tile_clock_name]
}
foreach corner $::env(CORNERS) {
  dict set pad_delay $corner [sta::time_sta_ui [expr {[dict get [lindex $inputs 1] $corner] - [dict get [lindex $inputs 0] $corner]}]]
  puts [format "pad buffer at %s: %.1f ps" $corner [dict get $pad_delay $corner]]
}
foreach inst $chain {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# the load pins of the clock net that an input pin's buffer or gate drives, or nothing for a sink
# Gates that the tree builder cloned are not in the list taken before it ran, so every clock gate counts here.
# Left out, the 146 spine registers of column 0 behind such a clone were invisible to the pads above them and
# ended 85 ps past the mean of the port registers at the tree stage (run F16).
proc loads {iterm} {
  if {[dict exists $::arrivals $iterm]} {
    return {}
  }
  set inst [$iterm getInst]
  if {![dict exists $::gates $inst] && ![string match ICG* [[$inst getMaster] getName]] \
      && ![[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} {
    return {}
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [lmap load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }]
}

# The delay that every sink below a pin still lacks against the latest sink, in pad buffers, at the corner
# where it lacks least; empty where no sink is below. A pad is relatively faster at FF than the tree and the
# tiles, and with an average over the corners the strip's mean ended about 50 ps past the target at SS.
proc lack {iterm} {
  if {[dict exists $::lacks $iterm]} {
    return [dict get $::lacks $iterm]
  }
  if {[dict exists $::arrivals $iterm]} {
    set result [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {
      expr {([dict get $::latest $corner] - [dict get $::arrivals $iterm $corner]) / [dict get $::pad_delay $corner]}
    }]]
  } else {
    set below [lmap load [loads $iterm] {
      set value [lack $load]
      if {$value eq ""} continue
      set value
    }]
    set result [expr {[llength $below] ? [tcl::mathfunc::min {*}$below] : ""}]
  }
  dict set ::lacks $iterm $result
  return $result
}

proc add_pads {iterms count} {
  set net [[lindex $iterms 0] getNet]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set index 1} {$index <= $count} {incr index} {
    set name pad_[incr ::pads]
    set master [expr {$index == $count && [llength $iterms] > 1 ? $::group_master : $::pad_master}]
    set inst [odb::dbInst_create $::block $master clkbuf_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst getFirstInput] connect $net
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Pads go in whole buffers at the input of each clock cell, for the least lack below it less what the cells above
# already added. Only a cell that drives sinks alone rounds the remainder, to keep sinks from passing the target.
proc pad {iterm added} {
  set loads [loads $iterm]
  if {![llength $loads]} {
    return
  }
  set lack [lack $iterm]
  if {$lack eq ""} {
    return
  }
  set leaves [lmap load $loads {
    if {[llength [loads $load]]} continue
    set load
  }]
  set mixed [expr {[llength $leaves] < [llength $loads]}]
  set count [expr {$mixed ? int(floor($lack - $added)) : round($lack - $added)}]
  if {$count > 0} {
    add_pads [list $iterm] $count
    incr added $count
  }

  # The tree builder hangs clock gates and registers on one leaf net, and the registers there share a chain of
  # their own for what they lack beyond the gate. A tree buffer ends the chain, because a pad buffer would be
  # slowed by the load, and the chain stops a pad short, which the next round fills once the chain is timed.
  if {$mixed} {
    set late [lmap load $leaves {
      if {![dict exists $::arrivals $load] || [lack $load] - $added < 0.5} continue
      set load
    }]
    set count [expr {int(floor([tcl::mathfunc::min 1e9 {*}[lmap load $late {lack $load}]] - $added)) - 1}]
    if {[llength $late] && $count > 0} {
      add_pads $late $count
    }
  }

  foreach load $loads {
    pad $load $added
  }
}

source [file dirname [info script]]/row_regions.tcl
set displacement [split $::env(DETAIL_DISPLACEMENT) ,]

# Three rounds to the same target: the second for what the first left over once its pads were timed, the third
# for what legalizing moved.
set pads 0
foreach round {1 2 3} {
  if {$round == 3} {
    join_regions
    detailed_placement -max_displacement $displacement
  }
  set arrivals [sink_arrivals]
  report_arrivals $arrivals
  if {$round == 1} {
    set latest [dict create]
    foreach corner $::env(CORNERS) {
      dict set latest $corner [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {dict get $times $corner}]]
    }
  }
  set lacks [dict create]
  set before $pads
  foreach iterm $root_inputs {
    pad $iterm 0
  }
  puts "round $round: [expr {$pads - $before}] pad buffers"
}
set arrivals [sink_arrivals]
report_arrivals $arrivals
foreach iterm $tile_pins {
  puts [format "tile %s: %s" [[$iterm getInst] getName] [join [lmap corner $::env(CORNERS) {
    format "%s %.1f ps" $corner [dict get $arrivals $iterm $corner]
  }] ", "]]
}
global_connect

# legal tree buffers, then the constraints again with the port budgets on the built tree
join_regions
detailed_placement -max_displacement $displacement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# clock gate enables on the built tree
set enables {}
dict for {inst clock_pin} $gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_pin} {
      lappend enables [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -to $enables -group_path_count 10 -format end -digits 1

# The setup repair is a stage of its own (row_setup.tcl), so that a change to it starts from this database.
global_connect
write_db $::env(OUT_ODB)
