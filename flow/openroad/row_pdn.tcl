read_db $::env(IN_ODB)

# taps, with rows cut under the tiles
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(FLOP_VT) \
  -endcap_master TAPCELL_ASAP7_75t_$::env(FLOP_VT) \
  -halo_width_x $::env(TILE_HALO) \
  -halo_width_y $::env(TILE_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and straps for the row's own cells, M7 over everything, M8 and M9 for the bumps
# The static drop read 3.48% against the row's 2.0% with M5 at a 10.8 um pitch and single M8 and M9 straps
# every 25 and 50 um (run F16). On that database, M8 and M9 straps of the deck's widest 2 um every 6 and 10 um
# took it to 2.20%, and M5 at half the pitch as well to 1.46%; M7 at half the pitch gained only 0.1%.
# One M9 pair is centred on each bump column (x = 25 + 50i um), so that every bump lands on both nets' straps.
# The M6 to M7 and M8 to M9 vias are pitched apart to meet the deck's cut spacing.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $::env(M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 9.42
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles join the M7 straps from their own M6 pins
define_pdn_grid -name tiles -voltage_domains Core -macro -cells dfly_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUT_ODB)
