# Clock transition repair. The specification allows 40 ps on clock nets at every corner, and the tree builder,
# the repairs and the hold buffers leave clock nets alone, so this resizes their drivers. A clock net whose
# worst pin at the slow corner (the first loaded) is over the target gets the next stronger cell of its
# driver's family, or is split once the driver is the strongest. A larger driver loads the net ahead of it
# more, so the pass repeats until no net changes. The target lies under the limit by a margin for the wiring
# that follows.
#
# repair_clock_slew TARGET_PS REFRESH: returns the number of drivers resized or split and prints the nets that
# stay over the target. REFRESH runs before each pass, to estimate the parasitics again where the caller's
# source needs it.

# drive strengths in order; a family member that a level does not use is skipped
set clock_slew_families {
  {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
}

set clock_slew_copies 0
set clock_slew_original [dict create]

# whether a master is one of the families above
proc clock_slew_family {master} {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_.$} $master -> size]} {
    return 0
  }
  foreach family $::clock_slew_families {
    if {$size in $family} {
      return 1
    }
  }
  return 0
}

proc clock_slew_usable {name} {
  foreach pattern [split [string trim $::env(DONT_USE)]] {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# the first usable member of the master's family after its own size
proc clock_slew_next_master {master} {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.)$} $master -> size flavor]} {
    return ""
  }
  foreach family $::clock_slew_families {
    set index [lsearch -exact $family $size]
    if {$index < 0} continue
    foreach larger [lrange $family [expr {$index + 1}] end] {
      if {[clock_slew_usable ${larger}_$flavor]} {
        return ${larger}_$flavor
      }
    }
  }
  return ""
}

# worst transition over the net's pins, in ps, and the pin that has it
proc clock_slew_worst {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net whose driver is already the strongest of its family is split: a copy of the driver, on the same inputs,
# takes the sinks of the far half of the net's extent along its longer side, and each driver moves to the middle
# of its own sinks. At the tile's tree stage five nets stay over the target with a BUFx24 otherwise.
proc clock_slew_split {net driver} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend sinks [list {*}[$iterm getAvgXY] $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 $half-1]
  set far [lrange $sinks $half end]
  incr ::clock_slew_copies
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$::clock_slew_copies]
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$iterm isOutputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
  }
  set copy_net [odb::dbNet_create $block clknet_split_$::clock_slew_copies]
  $copy_net setSigType CLOCK
  [$copy getFirstOutput] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect $copy_net
  }
  # Each half starts again from the cell that the driver had before its first repair, which loads the net ahead
  # less than the strongest and keeps the stage's delay near the one that the tree was balanced with; the next
  # passes size it up as far as its half needs. The weakest cell of the family would leave each split stage
  # slower than the tree has it (40 ps over the tile's configuration clock branches).
  set original [dict get $::clock_slew_original [$driver getName]]
  foreach inst [list $driver $copy] group [list $near $far] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] getName] ne $original} {
      replace_cell [$inst getName] $original
    }
  }
  dict set ::clock_slew_original [$copy getName] $original
  return 1
}

proc repair_clock_slew {target {refresh {}}} {
  set block [ord::get_db_block]
  set resized 0
  set split 0
  # each clock driver's cell before its first repair in this session
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_slew_driver $net]
    if {$driver ne "" && ![dict exists $::clock_slew_original [$driver getName]]} {
      dict set ::clock_slew_original [$driver getName] [[$driver getMaster] getName]
    }
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    uplevel #0 $refresh
    sta::find_timing
    set changes {}
    set splits {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      lassign [clock_slew_worst $net] worst pin
      if {$worst <= $target} continue
      set driver [clock_slew_driver $net]
      if {$driver eq ""} continue
      set next [clock_slew_next_master [[$driver getMaster] getName]]
      if {$next ne ""} {
        lappend changes [list [$driver getName] $next]
      } elseif {[clock_slew_family [[$driver getMaster] getName]]} {
        lappend splits [list $net $driver]
      }
    }
    if {![llength $changes] && ![llength $splits]} break
    foreach change [lsort -unique $changes] {
      lassign $change name master
      replace_cell $name $master
      incr resized
    }
    foreach entry $splits {
      lassign $entry net driver
      set fanout [expr {[llength [$net getITerms]] - 1}]
      if {[clock_slew_split $net $driver]} {
        incr split
        puts "clock slew: [$net getName] split, $fanout sinks, copy of [$driver getName] clkbuf_split_$::clock_slew_copies"
      }
    }
    puts "clock slew pass $pass: [llength [lsort -unique $changes]] drivers resized, [llength $splits] nets split"
  }
  uplevel #0 $refresh
  sta::find_timing
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_slew_worst $net] worst pin
    if {$worst > $target} {
      set driver [clock_slew_driver $net]
      set master [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}]
      puts [format "clock slew over %.1f ps: %s driven by %s, %.1f ps at %s" $target [$net getName] $master $worst $pin]
      incr left
    }
  }
  puts "clock slew: $resized drivers resized, $split nets split, $left clock nets over $target ps"
  return [expr {$resized + $split}]
}
