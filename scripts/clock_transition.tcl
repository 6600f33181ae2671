# Transition on clock nets against the specification's 40 ps, one corner a session, on extracted parasitics.
# The sign-off command judges slew at registers' clock pins against its own bar at the typical corner, and
# OpenSTA's max-slew check in these sessions does not report clock pins over the SDC's clock-path limit, so
# this check reads the slew of every pin that a clock reaches and compares it with the limit.
#
# usage: LEVEL=dfly_tile MODE=func CORNER=SS ODB=... SPEF=... SDC=... GRADE_DIR=... LIMIT_PS=40
#        [EXTRA_CORNER_LIBS=...] [OUT=build/checks/LEVEL] openroad -no_splash -exit scripts/clock_transition.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/$level"}]
file mkdir $out
set report [open $out/clock_transition_${mode}_$corner.txt w]
puts $report "transition on clock nets of $level in $mode at $corner, database $::env(ODB), parasitics $::env(SPEF)"

proc finish {verdict figure} {
  global report level mode corner
  set line "$verdict clock_transition $level $mode $corner: $figure"
  puts $report $line
  close $report
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {ODB SPEF SDC} {
  if {![file exists $::env($name)]} {
    finish FAIL "missing $::env($name)"
  }
}
if {![string is double -strict $::env(LIMIT_PS)] || $::env(LIMIT_PS) <= 0} {
  finish FAIL "no limit: LIMIT_PS is '$::env(LIMIT_PS)'"
}
set limit $::env(LIMIT_PS)

set ::env(CORNERS) $corner
if {[catch {
  source flow/openroad/load_corners.tcl
  read_db $::env(ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  sta::find_timing
} message]} {
  finish FAIL "could not load the design: $message"
}
if {[llength [all_clocks]] == 0} {
  finish FAIL "the SDC defines no clock"
}

# every pin of a net whose driver a clock reaches, and every clock port
set block [ord::get_db_block]
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set names {}
  set driver ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend names $name
    if {[$iterm isOutputSignal]} {
      set driver $name
    }
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  if {$driver eq ""} continue
  set driver_pin [sta::find_pin $driver]
  if {$driver_pin eq "NULL" || $driver_pin eq "" || [get_property $driver_pin clocks] eq ""} continue
  lappend pins {*}$names
}
if {![llength $pins]} {
  finish FAIL "no pin is reached by a clock"
}

set over {}
set worst 0.0
set worst_pin ""
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    finish FAIL "pin $name of a clock net is not in the timing graph"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    finish FAIL "no slew at $name: '$slew'"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts $report [format "over %s %.2f ps" {*}$entry]
}
set figure [format "%d of %d clock pins over %.0f ps, worst %.2f ps at %s" [llength $over] [llength $pins] $limit \
  $worst $worst_pin]
finish [expr {[llength $over] ? "FAIL" : "PASS"}] $figure
