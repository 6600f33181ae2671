# Clock and pad buffers join no group, and the legalizer keeps cells outside a group out of its region, so
# each buffer that lands in a region joins its group first, as in placement. Without that and the placement's
# window, 304 cells could not be legalized (DPL-0036).
proc join_regions {} {
  foreach region [$::block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$::block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
