source [file dirname [info script]]/load_corners.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
set block [ord::get_db_block]
set clock_name [get_property [lindex [all_clocks] 0] name]
set port_bterm [$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set port_net [$port_bterm getNet]

# The tree builder would give the macros a tree of their own and clock them well ahead of the registers
# around them. Their clock pins leave the net here and join the register tree once it is built.
set macro_pins [dict create]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength [concat {*}[dict values $macro_pins]]]"

# group gates
# A unit's own gate drives the root buffer of its branch and the head of a delay chain, two BUFx12f, and as
# an ICGx1 it reached 87 ps at SS on the global route. Every gate that clocks other gates is an ICGx2.
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_(ASAP7_75t_.)$} [[$inst getMaster] getName] -> flavor]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm getInst] ne $inst} {
      replace_cell [$inst getName] ICGx2_$flavor
      break
    }
  }
}

# tree
# The H-tree stops at 15 sinks a buffer, so its last level drove 16 leaf buffers across a quarter of the tile,
# and their inputs reached 92 ps at SS once extracted (T3). A fanout limit in this session alone adds a level.
set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]

# Where the H-tree levels are too short for buffers of their own, one buffer drives all the buffers of the
# last level. With BUFx12f there (2.3 fF an input), the egress gate's branch drove 16 of them at 131 ps on
# the global route, so the tree levels use BUFx8.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) \
  -buf_list [split $::env(CTS_BUFFERS) ,] -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The port's driver would see the root buffer and the head of the delay chain at the far end of a wire and
# break the 80 ps transition limit, so one root buffer is placed right under the pin.
set port_box [[lindex [$port_bterm getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 1}]]
set root_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$port_net getName] \
  -location [list $root_x $root_y] -buffer_name clkbuf_port -net_name clknet_port]
set root_net [[[$block findInst [get_full_name $root_buffer]] getFirstOutput] getNet]
set port_net [$port_bterm getNet]

# clock transitions under the target before the arrivals below are measured (clock_slew.tcl)
source [file dirname [info script]]/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_TARGET) {estimate_parasitics -placement}

# buffers reached from the clock port through buffers alone, in order from the port
proc ungated_buffers {} {
  set found {}
  set queue [list $::port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Mean arrival at each corner over all registers and over those on the ungated tree, midway between early and
# late, on estimated parasitics.
proc register_means {} {
  estimate_parasitics -placement
  set ungated_nets [list [$::port_net getName]]
  foreach inst [ungated_buffers] {
    lappend ungated_nets [[[$inst getFirstOutput] getNet] getName]
  }
  set all [dict create]
  set ungated [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::clock_name] {
    set on_ungated [expr {[[[sta::sta_to_db_pin $pin] getNet] getName] in $ungated_nets}]
    dict for {corner time} $corners {
      dict lappend all $corner [sta::time_sta_ui $time]
      if {$on_ungated} {
        dict lappend ungated $corner [sta::time_sta_ui $time]
      }
    }
  }
  set means [dict create]
  foreach corner $::env(CORNERS) {
    set values [dict get $all $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set values [dict get $ungated $corner]
    dict set means $corner [list $mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts [format "registers at %s: mean %.1f ps, ungated %.1f ps (%d)" $corner $mean [lindex [dict get $means $corner] 1] \
      [llength $values]]
  }
  return $means
}

proc arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $::clock_name $corner]]
}

# The tree builder balances the ungated registers against the deepest gated branch with a chain of delay
# buffers from the port, which leaves them and the pin registers among them late at both corners. Buffers
# come off the head of the chain while each corner's ungated mean stays above its mean by half a buffer.
while 1 {
  set means [register_means]
  set head ""
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match delaybuf* [$inst getName]] && [llength [[[$inst getFirstOutput] getNet] getITerms]] == 2} {
      set head $inst
    }
  }
  if {$head eq ""} break
  set input_pin [$head getName]/[[[$head getFirstInput] getMTerm] getName]
  set output_pin [$head getName]/[[[$head getFirstOutput] getMTerm] getName]
  set late 1
  foreach corner $::env(CORNERS) {
    lassign [dict get $means $corner] mean ungated_mean
    set step [expr {[arrival $output_pin $corner] - [arrival $input_pin $corner]}]
    if {$ungated_mean - $mean < $step / 2} {
      set late 0
    }
  }
  if {!$late} break
  set output_net [[$head getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  puts "delay buffer [$head getName] taken off the ungated tree"
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output_net
}

# Each macro clock pin gets a buffer of its own beside it, fed from one of the ungated buffers. A pin takes 25 fF,
# and one BUFx12f for both pins of a macro reached 64.6 ps at SS on placement parasitics. The candidates are those
# whose output arrives nearest the mean less MACRO_BUFFER_DELAY at the first corner, and each pin keeps the one
# that brings it nearest the mean at both corners, measured with the new wires, among those whose net stays
# under the clock transition target with the new wire: a feed buffer far from the macros carries a long wire
# that the clock transition repair can only split, and each split moves that wire to the net ahead of it.
set first [lindex $::env(CORNERS) 0]
set mean [lindex [dict get $means $first] 0]
set ranked {}
foreach inst [ungated_buffers] {
  set output [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]
  lappend ranked [list [expr {abs([arrival $output $first] + $::env(MACRO_BUFFER_DELAY) - $mean)}] $inst]
}
set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 $::env(MACRO_CANDIDATES)-1] {lindex $entry 1}]

set macro_buffer [[ord::get_db] findMaster $::env(MACRO_BUFFER)]
dict for {name iterms} $macro_pins {
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set suffix [regsub -all {[^A-Za-z0-9_]} $name/[[$iterm getMTerm] getName] _]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$suffix]
    set clock_net [odb::dbNet_create $block clknet_macro_$suffix]
    $clock_net setSigType CLOCK
    [$buffer getFirstOutput] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer getFirstInput]
    set sink $name/[[$iterm getMTerm] getName]
    set best ""
    foreach inst $candidates {
      $input connect [[$inst getFirstOutput] getNet]
      estimate_parasitics -placement
      set offset 0
      foreach corner $::env(CORNERS) {
        set offset [expr {max($offset, abs([arrival $sink $corner] - [lindex [dict get $means $corner] 0]))}]
      }
      set over [expr {[lindex [clock_slew_worst [[$inst getFirstOutput] getNet]] 0] > $::env(CLOCK_SLEW_TARGET)}]
      if {$best eq "" || $over < $best_over || ($over == $best_over && $offset < $best_offset)} {
        set best $inst
        set best_offset $offset
        set best_over $over
      }
      $input disconnect
    }
    $input connect [[$best getFirstOutput] getNet]
    puts [format "macro %s: %s fed from %s, %.1f ps from the mean" $sink [$buffer getName] [$best getName] $best_offset]
  }
}
# the buffers that feed the macro buffers carry more load now
repair_clock_slew $::env(CLOCK_SLEW_TARGET) {estimate_parasitics -placement}
dict for {name iterms} $macro_pins {
  foreach iterm $iterms {
    set pin $name/[[$iterm getMTerm] getName]
    foreach corner $::env(CORNERS) {
      puts [format "macro %s at %s: %.1f ps, mean %.1f ps" $pin $corner [arrival $pin $corner] \
        [lindex [dict get $means $corner] 0]]
    }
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
# Legalizing and the setup repair, which also sizes clock gates for their enables, can take a clock net over the
# target again (one net of the tile to 40.6 ps), so the clock transitions are repaired once more on the legal
# placement.
if {[repair_clock_slew $::env(CLOCK_SLEW_TARGET) {estimate_parasitics -placement}]} {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(OUT_ODB)
