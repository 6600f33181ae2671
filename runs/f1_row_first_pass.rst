Row top, first pass on the routed tile (F1)
===========================================

F1 is the row top built by make from synthesis on the RTL of commit 43874d2 and on the routed tile's views of T5, at 8 threads. It is the first row run on a routed tile: P27 had placed the row on views of a placed tile, whose outputs came about 30 ps earlier and had no clock tree behind them. The run ended at global route. A restart of make for the global route rebuilt the floorplan and began placement again, because the floorplan depended on the date of the tile's views, which the tile's ECO (T6) had written after F1's floorplan. The row's stamps now hold the views' content instead. The second hold stage and the global route below were therefore run with the commands that make prints for them (make -n), from F1's own databases.

RTL changes before the run
--------------------------

Run C2 missed setup after its tree stage at two clock gates whose enables OR the requests of all eight tiles:

::

   u_alloc/u_gate_input.u_icg/ENA (ICGx1_ASAP7_75t_SL) 1238.0 1560.3 -322.3 (VIOLATED)
   u_merge/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1253.8 1541.8 -288.0 (VIOLATED)

A request from tile 0 crosses about 350 um of wire (nine ``BUFx3``, 330 ps at SS) before the OR, and the gate sees its clock a whole tree ahead of its registers. The allocator's input registers now rely on their per-tile load enables alone, which synthesis gates, and the merge unit's control registers run ungated. Synthesis has 285 clock gates (287 before), and 96.5% of the row top's flops stay behind a gate. The row bench passes with a head latency of 11 cycles and 8.0 flits per cycle.

The tree stage also changed. In C2 its setup repair removed 1,920 buffers, which left 841 pins over the slew limit, and swapped trunk buffers to SLVT. It now runs ``repair_design`` first, keeps buffers and leaves the clock cells alone. The row's M9 straps now sit under the bump columns (integration notes, section Power), which moved nothing else.

Placement
---------

Global placement took 39 minutes. The detail stage took 1 hour 47 minutes against 16 minutes for P27, because its first setup repair found 672 endpoints (-526.7 ps, end TNS -95.6 ns) where P27 found 154 (-552.6 ps, -25.5 ns):

::

   0* | ... | -526.684 | -210070.1 | -95648.4 | 672 | u_alloc/consume_last\[4\]$_SDFF_PN0_/D
   final | 1636 | 6369 | 203 | 0 | 279 | -0.2% | -131.223 | -25795.1 | -8803.7 | 232 | u_alloc/gnt_valid\[2\]$_SDFF_PN0_/D
   final | 1211 | 1444 | 67 | 0 | 173 | -0.2% | -62.278 | -11247.1 | -228.4 | 7 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D

The legal placement has 89,907 cells (45,025 buffers) and 12,311.4 um2 of cell area on a die of 716.9 x 183.6 um. Setup at SS is -62.5 ps with a TNS of -218.4 ps over seven allocator grant registers, hold is +12.3 ps, and shift has +7,939.9 ps. The last setup repair removed 1,211 buffers, so the placed database has pins far over the slew limit (up to 574 ps on the crossbar's lane select nets), which the tree stage's electrical repair takes first.

Clock tree
----------

The tree part took 8 minutes. The pads brought the strip's 7,474 registers from 102.5 to 546.5 ps to 518.9 to 595.8 ps at SS (mean 559.3 ps), with 894 pads in the first round and 181 in the second. The first round alone left them at 506.6 to 572.4 ps, so the second round widened the spread again, as in C2. At FF the strip lies at 303.9 to 348.8 ps. The eight tile pins plus their views' arcs stand at 543.2 to 544.7 ps at SS and 331.9 to 333.3 ps at FF, within 16 ps of the strip's mean at SS.

Before repair, the worst gate enables were those of crossbar column 0 and of the allocator's state:

::

   gen_column[0].u_xbar/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1066.9 1343.5 -276.6 (VIOLATED)
   u_alloc/u_gate_state.u_icg/ENA (ICGx1_ASAP7_75t_R) 1206.9 1476.5 -269.6 (VIOLATED)
   gen_column[7].u_xbar/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1078.9 1190.0 -111.1 (VIOLATED)
   u_regs/u_gate_count.u_icg/ENA (ICGx1_ASAP7_75t_R) 1118.5 1226.9 -108.4 (VIOLATED)

The column gate's enable ORs the grant from the allocator in the middle of the row, and the state gate's enable ORs the 512 input registers and the spine's credits. Both need the same change as the two gates above: an enable from a register beside the gate. The electrical repair put 908 buffers on 487 nets. Setup repair, which took about an hour, brought 1,644 endpoints at -269.6 ps to 1,175 at -126.3 ps (end TNS -38.4 ns), with the allocator's grant registers the worst:

::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -269.612 | -76102.8 | -89144.6 | 1644 | u_alloc/u_gate_state.u_icg/ENA
   final | 0 | 7367 | 152 | 2 | 320 | +0.2% | -126.281 | -76851.4 | -38350.8 | 1175 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D

Hold
----

The hold stage found 2,610 endpoints and put in 2,578 delay cells and then 5 buffers, which left hold at +8.0 ps in its own session at SS. Three of the new cells found no site within the usual window, so the stage legalized again with a wide window and repaired setup once more (1,117 endpoints, from which 772 remained at -98.2 ps). The stage took 1 hour 24 minutes. Its reports, with both corners in one session on placement parasitics:

.. list-table:: F1 after the hold stage (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, SS
     - -141.3
     - -18,427
     - -20.1
     - -617
   * - func, FF
     - +116.3
     - 0
     - -19.9
     - -1,371
   * - shift, SS
     - -7,863.4
     - -758,837
     - -20.1
     - -617

The shift miss is an error of the hold stage. Its worst hold endpoint was the scan enable of the AXI slave's registers (``u_axi/s_axi_rdata[0]$_SDFFCE_PP0P_/SE``, -8,153 ps), and the repair put about 8 ns of delay cells on that branch of ``scan_en``, which now reaches ``u_axi/s_axi_awready$_SDFF_PN0_/SE`` at 18,297 ps against 10,434 ps required. A hold requirement of 8 ns on a scan enable cannot be real. It comes from the edges that the flow's constraints pair between the shift clock and ``axi_clk``, and must be excluded there before the next pass. The report also counts 1,096 pins over the slew limit, and ``core_clk`` arrivals from 226.5 to 620.3 ps at SS over 7,361 sinks, where the tree stage's own figure over the strip's 7,474 registers was 518.9 to 595.8 ps. The early sinks were not identified.

.. image:: dfly_row_tree_f1.png

The picture shows F1 after the tree stage: the allocator (green) in its fenced region in the middle of the strip, the register file (pink) west of it, the crossbar columns (orange) along the strip, and the eight tiles below.

Own checks on the tree-stage database
-------------------------------------

``scan_shift`` passes on F1's tree-stage database with the routed tile (T6) inside: 37 chains of 121 to 1,839 flops, the pattern intact at every ``scan_out``. ``design_stats`` reads 15.0% SLVT of the row top's 94,222 cells and 96.5% of its 7,474 flops behind a gate, and over all levels 4.1% SLVT, 90.4% gated, hold buffers 3.9% of cell area and channels of 9.02 um between tiles. It reports FAIL on this database, because the hold stage's log counts 2,583 hold cells that the tree-stage database does not hold yet.

The four-state simulation of the frozen RTL (``make check-four-state``, Icarus) passes: 60,052 values of the control outputs over 433 cycles after reset, none unknown.

Hold stage again
----------------

The flow's constraints gave ``scan_en`` ten core periods for setup and nine for hold. The hold multiplier counted periods of the launching clock, so into ``axi_clk`` registers (two core periods each) the hold check fell 8.5 ns after the launch. The multipliers now count periods of the capturing clock, ten and nine for ``core_clk`` and five and four for ``axi_clk``. On the tree-stage database the check at ``u_axi/s_axi_rdata[0]`` then reads +58.7 ps instead of -8,153 ps. The hold stage ran again from the tree-stage database with these constraints (1 hour 29 minutes):

::

   [INFO RSZ-0032] Inserted 2320 hold buffers.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   legalizing again with a wider window: DPL-0036
       0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -175.669 | -92681.1 | -43837.2 | 1095 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D
    final | 0 | 6580 | 123 | 1 | 349 | +0.2% | -105.422 | -72802.9 | -14880.3 | 765 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D

.. list-table:: F1 after the hold stage, both corners in one session on placement parasitics (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS, first hold stage
     - Setup WNS, again
     - Hold WNS, again
   * - func, SS
     - -141.3
     - -125.0 (TNS -17,366)
     - -20.1
   * - func, FF
     - +116.3
     - +116.3
     - -19.9
   * - shift, SS
     - -7,863.4
     - +7,790.3
     - -20.1

The database has 107,497 cells (51,455 buffers) and 13,581.2 um2 of cell area. The report's ``core_clk`` arrivals of 226.5 to 620.3 ps at SS came from the eight tile clock pins, at 247.7 to 249.2 ps, whose arrival lacks the tile's own insertion delay. The stage report now leaves block clock pins out.

The worst path after the first hold stage (-141.3 ps, ``u_alloc/consume_last[28]`` to ``u_alloc/gnt_valid[6]``, 7 um apart) ran from the allocator down to a global placement buffer in the band above the tiles and back, 45 um each way through six buffers. The fences spread the allocator's cells after global placement, and the placer's buffers stayed where they were. Where a design has regions, the detail stage now removes those buffers before repair (22,276 on F1's fenced database).

Global route
------------

Global routing of the corrected hold-stage database, without extra iterations and with congestion allowed (4 threads, 51 s of routing), overflows in the middle of the strip:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1686049       1186389           70.37%            71 /  1 / 295344
   M3             2194631        731905           33.35%             4 / 14 / 24626
   M4             1670171        905998           54.25%            31 /  1 / 112423
   M5             1624997        279146           17.18%             2 / 10 / 5683
   M6             1079436        508652           47.12%            12 /  1 / 44769
   M7             1013550         26913            2.66%             1 /  5 / 1263
   Total          9268834       3639003           39.26%            121 / 32 / 484108

The first hold-stage database gave 484,522. With the stage's 30 extra iterations, the first took about 2.5 minutes at 4 threads and later ones up to 8 minutes, and the route had reached iteration 18 after 2 hours 25 minutes, when it was stopped. Counting the nets that have pins on both sides of a vertical cut gives at least 4,255 at x = 391 um and more than 3,000 from x = 240 to 460 um, against about 3,000 tracks on M2, M4 and M6 over the 70 um above the tiles after the router's adjustment. The floorplan's estimate was 2,223 (physical design, section Strip wiring). About 900 of the nets at that cut are the allocator's own, and buffers split the lanes and buses into many segments. The overflow that the router moved over tiles 3 and 4 (capacity 0 there below M7) is spill from the strip.

.. image:: dfly_row_grt_f1.png

The picture shows the global route's congested gcells in red (the 20,000 that the router's report lists) over the placement. The strip grows to 120 um in run F2 (design review, finding R20), and F1 was not routed in detail.

What is open
------------

F1 ends at global route. Its strip is too narrow for its wiring, so it has no detailed route, views, final timing or sign-off, and flat timing across the hierarchy has not been run on it. Its setup misses after the tree were the allocator's loop and the gate enables above, and the enables of the crossbar columns and the allocator's state gate now come from registers (specification, section RTL freeze). Hold at FF and slew on routed wires are left to the routed pass.
