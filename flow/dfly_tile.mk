# synthesis
dfly_tile_synth = PERIOD_PS=943 FLOP_VT=L GATE_MIN_FLOPS=4 BLACKBOXES=

# floorplan
# Scan, port buffers and slew repair to the 80 ps limit added 35% to the cell area by placement (2528 to
# 3422 um2 at 192 entries), before the clock tree and hold repair, so the core allows 50% growth, not 30%.
# The band above the macros holds the buffers of the west-most north pins, and with 6.48 um the hold
# buffers of the clock-tree stage did not fit there, which overflowed global routing over the macros.
dfly_tile_floorplan = UTILIZATION=0.53 GROWTH=1.5 ASPECT=1.333 CORE_MARGIN=1.08 \
  PIN_CHANNEL=4.0 MACRO_HALO=2.16 MACRO_TOP_BAND=10.8 M5_PITCH=5.4 M6_PITCH=5.4 FLOP_VT=L

# placement: global, then fences, scan, repair and legalizing
dfly_tile_global = PLACE_DENSITY=0.60 PLACE_TIMING_DRIVEN=1 PLACE_ROUTABILITY_DRIVEN=1 FLOP_VT=L
dfly_tile_place = REPAIR_SETUP=1 DETAIL_DISPLACEMENT= FLOP_VT=L SCAN_INVERTER=INVx1_ASAP7_75t_L \
  SCAN_ENABLE_BUFFER=BUFx4f_ASAP7_75t_L SCAN_ENABLE_FANOUT=24 \
  SCAN_CHAINS=core_clk:0,1,2,3

# clock tree and its repair
# Clock drivers are resized to 34 ps at SS on placement parasitics, 15% under the specification's 40 ps, since
# routed and extracted clock nets read up to 9% more than at the tree stage (T9's macro clock buffers: 64.6 and
# 70.49 ps). The ECO resizes them again on extracted parasitics to 38 ps.
dfly_tile_cts = CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_TREE_BUFFER=BUFx8_ASAP7_75t_L \
  CTS_BUFFERS=BUFx4_ASAP7_75t_L,BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L MACRO_BUFFER=BUFx12f_ASAP7_75t_L MACRO_BUFFER_DELAY=50 MACRO_CANDIDATES=8 \
  CTS_MAX_FANOUT=10 CLOCK_SLEW_TARGET=34
dfly_tile_setup = SETUP_MARGIN=10 REPAIR_PASSES=100
# Hold is kept 12 ps clear, because flat timing of the row reads hold inside a tile 4 to 6 ps worse than the tile
# alone, and the slow corner, repaired after the tree, lost 2.5 ps to the global route and another 2 ps to
# extraction (T3). Repairs on the global route keep slew 10% under the limit, because extraction found 378 pins
# over it where the global route had found 191 (T3).
dfly_tile_hold = HOLD_MARGIN=12 HOLD_BUFFER_PERCENT=25 HOLD_DISPLACEMENT=1000,200 HOLD_CELLS=HB*xp67_ASAP7_75t_* \
  HOLD_CELL_SETUP_MARGIN=100 SLEW_MARGIN=10

# routing, signal layers M2-M6 with M1 for pin access
dfly_tile_route = ROUTE_LAYERS=M2-M6 LAYER_ADJUSTMENT=0.25 ROUTE_ITERATIONS=64 ALLOW_CONGESTION=0 \
  REPAIR_AT_GLOBAL_ROUTE=1

# ECO on the routed tile
# The flow's extraction gave exactly sign-off's slews and hold on T5, so the slew margin only covers the nets
# that the ECO routes again and their neighbours' coupling. Hold is kept 6 ps clear for flat timing of the row.
# Routing the ECO's changed nets again costs setup (8 ps on T10: +2.2 ps in the ECO, -5.7 ps routed and
# extracted), so the ECO repairs setup 10 ps clear.
dfly_tile_eco = ECO_HOLD_MARGIN=6 ECO_SLEW_MARGIN=2.5 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_CLOCK_SLEW_TARGET=38 \
  ECO_SETUP_MARGIN=10

# fill
dfly_tile_finish = FILL_CELLS=DECAP*_ASAP7_75t_*,FILLER*_ASAP7_75t_*
