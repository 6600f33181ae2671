Runs
====

Each row is one flow run that decided something. Slack figures are at SS with OCV, the aging derate and the uncertainty applied, and with ideal clocks before the clock tree. Overflow and DRC count belong to routing and stay empty until a run reaches it. Where a run stopped before legalizing, WNS and TNS are the last line of its setup repair (TNS over endpoints from P12 on).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - tile, 128 entries
     - placement
     - -53.5
     - -98.1
     - -11.4
     -
     -
     - not kept
     - `Table size and tile placement <p1_p2_tile_placement.rst>`_
   * - P2
     - tile, 192 entries
     - placement
     - -4.2
     - -4.2
     - +17.7
     -
     -
     - 3,421.7
     - `Table size and tile placement <p1_p2_tile_placement.rst>`_
   * - P3
     - row top with placed tiles
     - placement
     - -1,901.1
     - -2,546,118
     - not judged
     -
     -
     - 11,641.0
     - `Row placement and the event counters <p3_row_counters.rst>`_
   * - P4
     - tile, 192 entries, current flow
     - placement
     - -12.5
     - -23.0
     - +17.8
     -
     -
     - 3,441.6
     - this table (utilization 48.0%, core 8,007.7 um2, the worst path still the configuration input)
   * - P5
     - tile, 192 entries, setup repair after legalizing
     - placement
     - +1.2
     - 0
     - +17.8
     -
     -
     - 3,441.1
     - this table (26,097 cells with 6,107 buffers, utilization 48.0%, die 79.6 x 105.6 um; worst path glv_in into the merge clock-gate enable)
   * - P6
     - tile, ready bits, ENABLE and spine records
     - placement
     - -46.0
     - -90.3
     - +16.5
     -
     -
     - not kept
     - `Row placement with the shortened allocator <p6_p9_row_allocator.rst>`_
   * - P7
     - tile, configuration comparison over two cycles
     - placement
     - +15.5
     - 0
     - +17.6
     -
     -
     - 3,484.2
     - `Row placement with the shortened allocator <p6_p9_row_allocator.rst>`_ (26,294 cells with 5,934 buffers, utilization 47.6%, die 80.3 x 106.65 um)
   * - P8
     - row top, wirelength-driven global placement
     - repair before legalizing
     - -857.4
     - -175,516
     - not judged
     -
     -
     - not reached
     - `Row placement with the shortened allocator <p6_p9_row_allocator.rst>`_ (legalizing stopped, DPL-0017)
   * - P9
     - row top, timing-driven global placement
     - repair before legalizing
     - -163.8
     - -48,548
     - not judged
     -
     -
     - not reached
     - `Row placement with the shortened allocator <p6_p9_row_allocator.rst>`_ (legalizing stopped, DPL-0017)
   * - P10
     - tile, pin registers on the free clock, 300 ps budgets for the copied inputs
     - placement
     - +29.0
     - 0
     - +17.6
     -
     -
     - 3,470.4
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_ (26,200 cells with 5,894 buffers, utilization 47.6%)
   * - P11
     - row top on P9's global placement, no regions
     - placement
     - -248.9
     - -25,675
     - +18.4
     -
     -
     - 9,955.5
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P12
     - row top on P9's global placement, middle region 126 x 45 um
     - repair before legalizing
     - -164.4
     - -14,499
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P13
     - row top on P9's global placement, middle region 81 x 65 um
     - repair before legalizing
     - -96.1
     - -5,710
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P14
     - row top, committed flow of 15:00, column registers fenced
     - repair before legalizing
     - -222.6
     - not kept
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P15
     - P14 with SLVT offered to the repairs
     - repair before legalizing
     - -75.2
     - -6,570
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P16
     - P15 with the column registers' buffers and inverters fenced with them
     - repair before legalizing
     - -54.2
     - -87
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P17
     - row top, flow of 15:36 (SLVT offered, column registers with their paths, cells mirrored out of regions), allocator without copies
     - placement
     - -108.3
     - -610
     - +12.1
     -
     -
     - 11,534.9
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_ (88,726 cells, SLVT 6.7%, flops gated 96.3%)
   * - P18
     - P17 with four copies of the allocator's output state
     - repair before legalizing
     - -276.9
     - -585
     - not judged
     -
     -
     - not reached
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_
   * - P19
     - P18's global placement, column registers take their paths to the output pins
     - placement
     - -207.8
     - -419
     - +12.0
     -
     -
     - 11,708.6
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_ (one crossbar lane; the allocator at -40.0)
   * - P20
     - P19's flow with the column registers held in their band through global placement (taken out again)
     - placement
     - -406.2
     - -40,425
     - +12.2
     -
     -
     - 11,795.1
     - `Row placement: regions, SLVT and the allocator's state <p10_p18_row_regions.rst>`_ (one endpoint at -82.7 ps before legalizing; the allocator's loop after it)
   * - P21
     - row top of 879e5dd (lane register), committed flow from synthesis
     - placement
     - -266.2
     - -36,370
     - +12.2
     -
     -
     - 12,400.6
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (legalizing moved the allocator up to 45 um)
   * - P22
     - P21's global placement, region sized after global placement, crossbar cells slide out
     - placement
     - -337.5
     - -21,038
     - +12.2
     -
     -
     - 12,877.1
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (+0.1 ps before legalizing)
   * - P23
     - P22 with the allocator spread evenly, 40%
     - placement
     - -49.3
     - -157
     - +12.2
     -
     -
     - 12,723.8
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (the allocator)
   * - P24
     - P23 at 50%
     - placement
     - -33.8
     - -77
     - +12.2
     -
     -
     - 12,143.3
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (the allocator)
   * - P25
     - P23 at 45%
     - placement
     - -26.5
     - -33
     - +12.2
     -
     -
     - 12,454.6
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (the allocator)
   * - P26
     - P22 with positions halfway to even
     - placement
     - -30.7
     - -91
     -
     -
     -
     -
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (report by hand after make stopped)
   * - P27
     - committed flow of the detailed placement stage on P21's global placement, 8 threads
     - placement
     - -26.5
     - -33
     - +12.2
     -
     -
     - 12,454.6
     - `Row placement: lane register and an evenly spread allocator <p21_p27_row_lane_fences.rst>`_ (two allocator endpoints; shift +8,243.5 ps, hold +12.2 ps)
   * - C1
     - row top clock tree stage, first version, on P19's placement with T3's views
     - clock tree
     - -466.0
     -
     - -193.8
     -
     -
     -
     - `Row top clock tree, first versions <c1_row_tree.rst>`_ (skew 145.9 ps at SS; strip gates clocked ahead of their registers)
   * - C2
     - row top clock tree stage, strip built around its gates, on P27's placement with T3's views
     - clock tree
     - -322.3
     -
     - -144.4
     -
     -
     -
     - `Row top clock tree, first versions <c1_row_tree.rst>`_ (skew 98.2 ps at SS; the allocator's input gate enable at -322.3 ps)
   * - T1
     - tile of 3592c1e, first pass to GDS
     - final (one detailed-routing pass)
     - -774.1
     - -61,749
     - -100.3
     - 7,887
     - 164 shorts, 11 of 14 DRC rules fail
     - 4,059.1
     - `Tile, first pass to GDS <t1_tile_first_pass.rst>`_
   * - T2
     - current tile, band above the macros 10.8 um
     - global route (stopped in its repair)
     - -240.3
     - -480.0
     - -112.3
     - 0 before repair, GRT-0232 after hold repair
     -
     - 4,140.0
     - `Tile, first pass to GDS <t1_tile_first_pass.rst>`_ (after the clock tree; placed at +1.3 ps, hold +17.6, utilization 47.4%)
   * - T3
     - tile of P10, clock tree and hold repair reworked
     - final and sign-off
     - -45.6
     - -4,343
     - -2.2
     - 0
     - 0 judged
     - 4,052.8
     - `Tile routed to GDS <t3_tile_routed.rst>`_ (SIGNOFF FAIL on slack, electrical and record; utilization 55.6%, hold buffers 6.0% of cell area)
   * - T4
     - tile of e78d42d without the last repair round, from synthesis
     - final and sign-off
     - -21.0
     - -43.5
     - +4.2
     - 0
     - 0
     - 4,138.0
     - `Tile from one run: fade compare, clock gates and hold by corner <t4_t5_tile_closure.rst>`_ (placed +14.2 ps; SIGNOFF FAIL on setup, 31 slew pins and the record)
   * - T5
     - tile of e78d42d, from synthesis
     - final and sign-off
     - +11.3
     - 0
     - -1.7
     - 0
     - 0
     - 4,139.2
     - `Tile from one run: fade compare, clock gates and hold by corner <t4_t5_tile_closure.rst>`_ (25 items pass; slack and electrical open: hold at SS on one scan input, 23 slew pins at SS; recorded in signoff.csv)
   * - T6
     - T5's routed tile with the ECO stage
     - final and sign-off
     - +4.2
     - 0
     - +6.4
     - 0
     - 0
     - 4,142.1
     - `Tile ECO on the routed database <t6_tile_eco.rst>`_ (SIGNOFF PASS, 27 checks; hold at FF +8.9 ps; recorded in signoff.csv)
   * - T7
     - T6's scripts from an empty build folder on a new machine (``make final-tile``, 8 threads)
     - final and sign-off
     - +4.2
     - 0
     - +6.4
     - 0
     - 0
     - as T6
     - this table: every figure of the ECO and final reports equal to T6's (ECO before: setup SS 9.9 ps, hold SS -1.7 ps, hold FF 1.5 ps, 23 slew pins; final hold at FF +5.8 ps); ``signoff run signoff/dfly_tile.toml -j 6 --record`` with signoff 1.6d ends in SIGNOFF PASS (27 checks) and rewrites ``runs/signoff.csv`` unchanged
   * - T8
     - T6's scripts from an empty build folder on another new machine (``make final-tile``, 8 threads, 1 h 24 min), with the row's ECO option added to the ECO script
     - final and sign-off
     - +4.2
     - 0
     - +6.4
     - 0
     - 0
     - as T6
     - this table: ECO and final figures equal to T6's and T7's (ECO before: 9.9 / -1.7 / 1.5 ps, 23 slew pins; final hold at FF +5.8 ps), views as inputs of the row; ``signoff run signoff/dfly_tile.toml -j 6 --record`` with signoff 1.6d ends in SIGNOFF PASS (27 checks); in ``runs/signoff.csv`` only the bench's windows (one cycle later, new first-credit check) and power (13.237 against 13.241 mW) changed
   * - T9
     - T6's scripts from an empty build folder on a new machine (``make final-tile``, 8 threads, 37 min)
     - final and sign-off
     - +4.2
     - 0
     - +6.4
     - 0
     - 0
     - as T6
     - `Both levels rebuilt on the AXI slave's reset change <t9_f15_axi_reset.rst>`_ (``signoff run signoff/dfly_tile.toml -j 3``: SIGNOFF PASS, 28 checks; clock layer check fails, 273.13 um outside M5-M6)
   * - T9b
     - T9's flow (commit 6017d21) from an empty build folder on a new machine, separate checkout (``make final-tile``, 4 threads)
     - final
     - +4.2
     - 0
     - +6.4
     - 0
     - 0
     - 4,142.1
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_: T9's figures to the printed digit; the new clock transition check reads 403 clock pins over 40 ps at SS (worst 70.49 ps) and 7 at TT
   * - T10a
     - each macro clock pin on its own buffer, clock drivers resized to 34 ps at SS, a net at the strongest cell split onto the same cell
     - global route, stopped there
     - not judged
     -
     -
     - 1, at the tile's north-east corner
     -
     -
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_
   * - T10b
     - as T10a, split halves restarted from the weakest cell, a third repair after the setup repair
     - ECO, then stopped
     - +10.4 on the global route
     - 0
     - -36.6 on the global route (``config_q`` from the ``cfg_*`` ports)
     - 0
     -
     - 4,138.4 (global route)
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_
   * - T10c
     - as T10b, split halves on the driver's cell from before the repair, macro feed buffers kept under the target (3 threads, separate checkout)
     - global route
     - +11.0
     - 0
     - -10.8
     - 0
     -
     - 4,140.6 (global route)
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_
   * - T10
     - T10c's scripts (commit 5052bc3) by ``make final-tile``, 8 threads, from T9b's placement
     - final
     - -5.7
     - -12.4
     - +6.7
     - 0
     - 0
     - 4,143.3
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_: 0 clock pins over 40 ps at every corner (worst 34.60 ps at SS); the ECO read +2.2 ps
   * - T11
     - T10 with the ECO's setup repair 10 ps clear (``ECO_SETUP_MARGIN=10``), from T10's routed database
     - final and sign-off
     - +4.4
     - 0
     - +6.7
     - 0
     - 0
     - 4,143.3
     - `Tile clock transitions under 40 ps <t10_tile_clock_transition.rst>`_: ``signoff run signoff/dfly_tile.toml -j 8 --record``: SIGNOFF PASS, 27 checks, setup +5.6 ps, hold +6.4 ps, IR 0.39%; clock transitions as T10; clock layer check fails, 165.03 um outside M5-M6
   * - F1
     - row top on the frozen RTL and T5's views, from synthesis
     - global route
     - -125.0
     - -17,366
     - -20.1 (both corners loaded)
     - 484,108
     -
     - 13,581.2 after hold
     - `Row top, first pass on the routed tile <f1_row_first_pass.rst>`_ (placed -62.5 ps, TNS -218 ps, hold +12.3 ps; after the tree -126.3 ps; hold stage run again after a false scan enable check, shift +7,790 ps; strip too narrow, global route overflow 484,108)
   * - F2
     - row top of F1 on a 120 um strip, placer buffers replaced by plain electrical repair
     - placement
     - -423.0
     - -93,534
     - +19.0
     - 96,268 (placement, no tree)
     -
     - 12,150.2
     - `Row top on a 120 um strip <f2_row_strip.rst>`_
   * - F3
     - row top on the 120 um strip, allocator region at the strip's foot, nets buffered again by gain, RTL d1fb12d
     - placement
     - -39.7
     - -144.1
     - +18.5
     - 204,547 (placement, no tree)
     -
     - 13,483.4
     - `The allocator at the foot of the strip <f3_f5_row_strip_foot.rst>`_
   * - F4
     - as F3, routability-driven global placement, RTL 4afd6a1
     - placement
     - -58.3
     - -293.2
     - +18.5
     - 126,994 (placement, no tree)
     -
     - 13,424.0
     - `The allocator at the foot of the strip <f3_f5_row_strip_foot.rst>`_
   * - F6
     - row top as F4 on views of T7's tree stage, by hand at 4 threads
     - placement, global route probes
     - -76.3
     - -350.0
     - +19.3
     - 134,319; 25,342 after 3 iterations; 16,115 after 8 (placement, no tree)
     -
     - 13,474.9
     - `Global route with iterations, layers by resistance and the columns above the allocator <f6_f9_row_global_route.rst>`_
   * - F7
     - as F6, 12 um between the tiles and the strip, strip 112 um
     - placement
     - -78.7
     - -473.4
     - +18.4
     - 132,948 (placement, no tree)
     -
     - 13,460.4
     - `Global route with iterations, layers by resistance and the columns above the allocator <f6_f9_row_global_route.rst>`_
   * - F8
     - row top by make on T7's routed views (the committed settings, 8 threads)
     - placement (clock tree stage not ended)
     - -58.3
     - -293.2
     - +18.5
     - not run
     -
     - 13,424.0
     - `Global route with iterations, layers by resistance and the columns above the allocator <f6_f9_row_global_route.rst>`_ (placement equal to F4's)
   * - F9
     - F6's global placement, crossbar cells leave the middle region upward
     - placement, global route probe
     - -76.4
     - -371.3
     - +19.3
     - 0 after 8 iterations (placement, no tree)
     -
     - 13,144.1
     - `Global route with iterations, layers by resistance and the columns above the allocator <f6_f9_row_global_route.rst>`_
   * - F10
     - row top on T7's routed views with the committed fence step (F8's global placement, 8 threads)
     - placement, global and detailed route probes (clock tree stage in its setup repair at landing)
     - -71.7
     - -338.6
     - +18.5
     - 0 after 8 iterations (placement, no tree)
     - 0 (probe on the placed database, no tree)
     - 13,197.9
     - `Row top on the routed tile with the columns above the allocator <f10_row_routed_views.rst>`_
   * - F11
     - F10's placement through the split tree stage (setup repair bounded), hold, global and detailed route; 8 threads to the setup stage, 14 after
     - detailed route; ECO stopped at its hold cap (RSZ-0060), then at legalizing (DPL-0036, 48 cells); with both mended its incremental route of 16,234 nets had not ended after about 2 h 50 min and was stopped (ECO's estimate before that route: -111.3 ps, hold -23.7 SS / -3.6 FF)
     - -132.0 (global route parasitics)
     - -43,236.5
     - +0.4 (FF -15.2)
     - 0 after 9 iterations
     - 0 after 30 iterations
     - 14,157.2
     - `Row top from the clock tree onward, with a bounded setup repair <f11_row_tree_to_route.rst>`_
   * - F12
     - the row top from synthesis on T8's views on a new machine, ECO route by the global route stage's script; 8 threads to the setup stage, 14 after
     - ECO repairs and the ECO's global route; the ECO's detailed route stopped in its third iteration with DRT-1231 (a scan enable pin without access point) after 98,621 and 13,855 violations
     - -158.8 extracted before the ECO; -111.3 after its repairs, before their nets were routed
     - -41,931.8 (endpoints, after the ECO's repairs)
     - -49.9 SS, -36.5 FF extracted; -23.7 SS, -3.6 FF after the repairs
     - 0 (global route and the ECO's global route)
     - 0 after the detailed route (30 iterations), before the ECO
     - 14,157.2 (global route)
     - `Row top rebuilt on a new machine <f12_row_new_machine.rst>`_ (every stage through the ECO's repairs equal to F10 and F11; slow-corner hold classes)
   * - F13
     - F12's ECO database; every signal wire removed and the row top routed in detail from the kept guides (changed nets' guides at no layer adjustment); 14 threads
     - ECO detailed route stopped in its sixteenth iteration at 139 violations (42,744 after the first), each of the last five iterations 10 to 20 minutes on one to two threads
     - -111.3 after the ECO's repairs (F12), not routed
     -
     -
     - 0 (F12's ECO global route)
     - 139 after 15 iterations, stopped
     -
     - `Row top's ECO route <f13_f14_row_eco_route.rst>`_
   * - F14
     - F12's ECO database; every signal wire removed and the whole row top routed again, globally at the stage's settings, then in detail; 14 threads
     - the ECO's global route of every net stopped with GRT-0116 (413 overflow, M7 268 and M6 131, at the mouth of the channel between ``u_tile_3`` and ``u_tile_4``)
     - -111.3 after the ECO's repairs (F12), not routed
     -
     -
     - 413 (F12's stage: 0)
     -
     -
     - `Row top's ECO route <f13_f14_row_eco_route.rst>`_
   * - F15
     - the row top from synthesis on the register slave's reset change (commit 161eb30), on T9's views; 12 threads
     - global route stopped with GRT-0116
     - -126.9 after the hold stage (placement parasitics)
     - -25,997.1
     - -21.4 (FF -19.2)
     - 581 after 30 iterations, at the top of the channel between ``u_tile_3`` and ``u_tile_4``
     -
     - 14,124.5 (hold stage)
     - `Both levels rebuilt on the AXI slave's reset change <t9_f15_axi_reset.rst>`_
   * - F16
     - F15's hold stage database, global route allowed to end with overflow (commit 328090d), then detailed route; 12 threads
     - final, views and sign-off (slack, electrical, clocks and ir fail; the DRC and LVS decks, run on their own, pass)
     - -367.3 extracted (-392.5 on the global route)
     - -283,813.0
     - -94.8 (FF -132.9) extracted
     - 581 after 30 iterations
     - 0 after 15 iterations
     - 14,124.5 (hold stage)
     - `Both levels rebuilt on the AXI slave's reset change <t9_f15_axi_reset.rst>`_
   * - F17a
     - row top, placement blockage over the channels, rows kept
     - detail stage stopped at check_placement (6,535 taps off legal rows)
     - not judged
     -
     -
     -
     -
     -
     - `Row top with empty channels, a denser grid and the cloned clock gates padded <f17_row_channels_grid.rst>`_
   * - F17b
     - row top, rows cut out of every channel and both end bands
     - detail stage exited with no message (check_placement out of range)
     - not judged
     -
     -
     -
     -
     -
     - `Row top with empty channels, a denser grid and the cloned clock gates padded <f17_row_channels_grid.rst>`_
   * - F17
     - row top, rows cut out of the seven channels between tiles, denser grid, tree pads past cloned gates (commit 542655c); 10 threads
     - global route, then stopped
     - -147.4 placed; -148.2 after the hold stage; -487.7 on the global route
     - -302.4 placed; -46,804.0 after the hold stage
     - +17.8 placed; +0.4 (FF -17.1) after the hold stage; -178.5 on the global route
     - 776 after 30 iterations, at the foot of the strip west of the allocator region
     -
     - 14,014.6 (hold stage)
     - `Row top with empty channels, a denser grid and the cloned clock gates padded <f17_row_channels_grid.rst>`_
   * - F17p
     - probe outside make: F17b's placement with rows added at the west end, committed stage scripts by hand at 6 threads
     - global route
     - -136.7 after the setup stage; -447.1 on the global route
     - -58,519 after the setup stage
     - -145.1 on the global route
     - 800 after 30 iterations, at the foot of the strip west of the allocator region
     -
     - not measured
     - `Row top with empty channels, a denser grid and the cloned clock gates padded <f17_row_channels_grid.rst>`_
