# Removes the detailed wires of every signal net of an ECO database, so that the level is routed again as a
# whole, globally and then in detail. Power and ground nets (special wiring) are kept.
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
puts "eco_unwire: wires removed from $unwired nets, $kept power or ground nets kept"
if {$unwired == 0} {
  error "eco_unwire: no net had wires to remove"
}
write_db $::env(OUT_ODB)
