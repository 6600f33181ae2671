# Removes the detailed wires of every signal net of an ECO database and keeps each net's global route guides,
# so that the ECO's detailed route routes the whole level again from the guides instead of around kept wires.
# Power and ground nets (special wiring) are kept.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set unwired 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
}
puts "eco_unwire: wires removed from $unwired nets, $kept power or ground nets kept, $guides guides kept"
if {$unwired == 0 || $guides == 0} {
  error "eco_unwire: nothing to route from (wires removed $unwired, guides $guides)"
}
write_db $::env(OUT_ODB)
