source [file dirname [info script]]/../openroad/load.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_dfly_row.tcl
set_dont_use [split [string trim $::env(DONT_USE)]]

# placement, then repair before and after legalizing as in the row
repair_tie_fanout TIELOx1_ASAP7_75t_$::env(FLOP_VT)/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$::env(FLOP_VT)/H
set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 200
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 200
detailed_placement
estimate_parasitics -placement
write_db $::env(OUT_ODB)

# worst paths by kind: start, end, slack and the cells between
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      lappend cells [string range $name 0 [expr {$slash - 1}]]
    }
  }
  return [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
}

proc report_group {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count $::env(PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts [format "unit %-8s no paths" $name]
    return
  }
  puts [format "unit %-8s worst slack %.1f ps" $name [get_property [lindex $paths 0] slack]]
  foreach path $paths {
    puts [format "  %8.1f  %3d cells  %s -> %s" [get_property $path slack] [path_cells $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set registers [all_registers]
report_group registers $registers $registers
report_group inputs [all_inputs -no_clocks] $registers
report_group outputs $registers [all_outputs]
report_tns -digits 1
report_checks -path_delay max -from $registers -to $registers -fields {fanout} -digits 1
