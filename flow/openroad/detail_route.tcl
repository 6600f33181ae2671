set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)
set_routing_layers -signal $::env(ROUTE_LAYERS)

detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# The kit's LEF carries no antenna rules today, so this finds nothing unless they are added.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  incr antenna_rounds
}

write_db $::env(OUT_ODB)
