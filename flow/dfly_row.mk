# synthesis
dfly_row_synth = PERIOD_PS=943 FLOP_VT=L GATE_MIN_FLOPS=4 BLACKBOXES=dfly_tile

# floorplan
# The strip's height is set by its horizontal wiring. F1's global route overflowed by 484,522 (M2 295,992, M4
# 113,051, M6 43,886), in the middle of the strip, where at least 4,255 nets cross each vertical cut against about
# 3,000 tracks on M2, M4 and M6 after the router's adjustment. At 120 um the strip gives about 5,500.
dfly_row_floorplan = CORE_MARGIN=1.08 TILE_EDGE=6.0 TILE_GAP=8.0 TILE_HALO=1.0 PORT_BAND=6.0 STRIP_GAP=4.0 \
  STRIP=120.0 REGION_HEIGHT=62.4 REGION_DENSITY=0.35 COLUMN_DEPTH=2.7 M7_PITCH=10.8 FLOP_VT=L

# placement: global, then fences, scan, repair and legalizing
# Timing-driven global placement keeps the allocator's loop compact; wirelength alone left it 0.9 ns short.
# Repair buffers that land over a tile (about 106 um tall) move up to half its height to the nearest row.
# Routability-driven as well: on the 120 um strip (F2) the placer kept the cells at the foot of the strip, where
# the global route overflowed by 96,268 while the strip's upper half stayed nearly empty.
dfly_row_global = PLACE_DENSITY=0.60 PLACE_TIMING_DRIVEN=1 PLACE_ROUTABILITY_DRIVEN=1 FLOP_VT=L
# The crossbar cells that global placement puts in the middle region leave it upward: slid sideways, the west
# columns piled onto the register file and 16,115 of overflow stayed after 8 routing iterations (F6); moved up,
# the same global placement routed without overflow (F9).
dfly_row_place = REPAIR_SETUP=1 DETAIL_DISPLACEMENT=150,80 FLOP_VT=L SCAN_INVERTER=INVx1_ASAP7_75t_L \
  FENCE_DENSITY=0.45 FENCE_BANDS=24 FENCE_COLUMN_EXIT=up \
  SCAN_ENABLE_BUFFER=BUFx4f_ASAP7_75t_L SCAN_ENABLE_FANOUT=24 \
  SCAN_CHAINS=core_clk:32,33,34,35+axi_clk:36

# clock tree and its repair
dfly_row_cts = CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_TREE_BUFFER=BUFx8_ASAP7_75t_L \
  CTS_BUFFERS=BUFx4_ASAP7_75t_L,BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
  FEED_BUFFER=BUFx12f_ASAP7_75t_L FEED_SPAN=90 FEED_OFFSET=8 TAP_SPAN=90 PAD_BUFFER=BUFx2_ASAP7_75t_L \
  DETAIL_DISPLACEMENT=150,80
# The repair after the tree moves about one cell every two seconds here, so its moves are bounded (row_setup.tcl).
# The bound ends only the repair's first phase: in F11 that phase stopped at 600 moves and the later phases ran on
# to 2,700, 66 minutes in all at 8 threads (-318.4 ps / -109.0 ns to -149.1 ps / -41.5 ns).
dfly_row_setup = SETUP_MARGIN=10 REPAIR_PASSES=100 REPAIR_ITERATIONS=600
dfly_row_hold = HOLD_MARGIN=8 HOLD_BUFFER_PERCENT=25 HOLD_DISPLACEMENT=1000,200 HOLD_CELLS=HB*xp67_ASAP7_75t_* \
  HOLD_CELL_SETUP_MARGIN=30 SLEW_MARGIN=20

# routing, signal layers M2-M7 with M1 for pin access
# The first pass routes without repair on the global route. Its setup misses after the tree are clock gate
# enables and the allocator loop, which sizing has not closed, and each setup repair of the row takes about
# an hour (run F1), so fast-corner hold and slew on routed wires are left to a later pass.
# Layers are assigned by resistance (run F6, see the global route stage).
# After the AXI slave's reset change the global route ended with 581 overflow (M7 357, M6 176), all of it at the
# top of the channel between u_tile_3 and u_tile_4 (x 355 to 367 um, y 111 to 113.4 um): gcells over the tiles'
# corners with no or little capacity and one to five nets, and gcells of the channel one to four tracks over
# (run F15). The route goes on to the detailed route, which has to clear it; the routed database counts only
# with no violation left.
dfly_row_route = ROUTE_LAYERS=M2-M7 LAYER_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64 ALLOW_CONGESTION=1 \
  REPAIR_AT_GLOBAL_ROUTE=0 ROUTE_RESISTANCE_AWARE=1

# fill
# The ECO's route of the repaired row top has not closed in three attempts (F12 to F14, see below), so the row
# is filled and signed off from its routed database, and the misses that the ECO's repairs address stand in
# the pending list. make eco-row still builds the ECO.
dfly_row_finish = FILL_CELLS=DECAP*_ASAP7_75t_*,FILLER*_ASAP7_75t_* FINISH_SOURCE=route

# ECO on the routed row top, as on the tile
# The row's fast-corner hold is first repaired here (no repair at global route): on F11's routed database 1,308
# endpoints at FF (-36.5 ps) took the tile's cap of 1% of the cells (1,093 buffers) and stopped the stage
# with RSZ-0060, so the row allows 5%.
# The changed nets are routed globally in a session of their own with the global route stage's script, at no
# layer adjustment: the stage's incremental route of F11's 16,234 changed nets had not ended after 2 h 50 min,
# and the script routed them around the kept wires without overflow in 12 minutes at 0 and with 172 at 0.25.
dfly_row_eco = ECO_HOLD_MARGIN=6 ECO_SLEW_MARGIN=2.5 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SETUP_ITERATIONS=300 \
  ECO_HOLD_BUFFER_PERCENT=5 ECO_GLOBAL_ROUTE=separate ECO_LAYER_ADJUSTMENT=0

# After the ECO's repairs every signal wire is removed and the row top is routed again as a whole, globally at the
# global route stage's settings and then in detail (ECO_ROUTE_WIRES=global), so ECO_LAYER_ADJUSTMENT above is not
# read. Around the kept wires, F12's ECO detailed route left 98,621 violations after its first iteration and
# 13,855 after its second (34,398 and 9,848 in the full route), then stopped in its third with DRT-1231, a pin
# without access point on a flop that the ECO had not moved. F13 removed the wires but kept the guides, whose
# changed nets had been routed at no layer adjustment into what the kept wires left: it began at 42,744
# violations and was stopped in its sixteenth iteration, at 139 after the fifteenth; each of the last five took
# 10 to 20 minutes with the processor time of one to two threads.
# F14 then stopped at the global route with 413 overflow in twelve gcells, where the channel between u_tile_3
# and u_tile_4 meets the strip, against 0 before the repairs, so that route may end with overflow and the
# detailed route has to clear it (ECO_ALLOW_CONGESTION). Its violation count decides.
dfly_row_eco_route = ECO_ROUTE_WIRES=global ECO_ALLOW_CONGESTION=1
