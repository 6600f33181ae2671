source [file dirname [info script]]/load.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
source $::env(GRADE_DIR)/layers_$::env(LEVEL).tcl
set_dont_use [split [string trim $::env(DONT_USE)]]
estimate_parasitics -placement

# Repair and port buffers join no group, and the legalizer keeps cells outside a group out of its region.
# Each buffer that lands inside a region joins that region's group before legalizing. A buffer just outside the
# middle region that joined it could not be legalized (DPL-0017, run P9).
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# The column registers' groups hold the buffers that global placement had put on their wires, now gathered
# beside the registers. They are taken out, and repair buffers the wires from the column multiplexers afresh.
set chain_buffers {}
foreach group [[ord::get_db_block] getGroups] {
  if {![string match column_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain_buffers [$inst getName]
    }
  }
}
# Passed by name, remove_buffers missed the escaped names of the columns' buffers, and with no buffer at all
# it strips every buffer of the design, so it gets the cells themselves.
set chain_cells [get_cells -quiet $chain_buffers]
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
}

# Buffers that repair drops over a tile can be a tile's width from the nearest row.
set detail_options {}
if {$::env(DETAIL_DISPLACEMENT) ne ""} {
  lappend detail_options -max_displacement [split $::env(DETAIL_DISPLACEMENT) ,]
}

# The fences spread the allocator's cells after global placement, but the placer's buffers on their nets stayed
# where they were, so where a design has regions they are taken out and the nets buffered again by gain. On
# F1's fenced database this took the first repair's start from -526.7 to -422.5 ps. Plain electrical repair
# strung the allocator's wide nets into chains of up to 19 buffers instead (run F2, -794.1 ps).
set rebuffer [llength [[ord::get_db_block] getRegions]]
if {$rebuffer} {
  set placer_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [regexp {(^|/)(place|wire)[0-9]+$} [$inst getName]]} {
      lappend placer_buffers [$inst getName]
    }
  }
  set placer_cells [get_cells -quiet $placer_buffers]
  if {[llength $placer_cells]} {
    remove_buffers {*}$placer_cells
  }
}

# port buffers, electrical repair, then setup repair before legalizing
buffer_ports
if {$rebuffer} {
  repair_design -buffer_gain 4.0
} else {
  repair_design
}
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0 -max_passes 200
}
write_db [file rootname $::env(OUT_ODB)]_repaired.odb

join_regions
detailed_placement {*}$detail_options

# legalizing moves port and repair buffers, so slew and load are mended once more on the legal placement
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
join_regions
detailed_placement {*}$detail_options

# setup once more on the legal placement, since the second repair lengthens paths that legalizing stretched
if {$::env(REPAIR_SETUP)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_passes 200
  join_regions
  detailed_placement {*}$detail_options
}
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(OUT_ODB)
