Tile, first pass to GDS
=======================

Run T1 took the placed tile of commit 3592c1e (before the ready bits) through the new stages: clock tree with the macros hung on the register tree, setup and hold repair at SS and FF, global and detailed routing, fill, GDS, views one corner a session, and a full ``signoff run``. Every stage is a make target (``cts-tile``, ``route-tile``, ``final-tile``, ``flow-views-tile``). The run was forced through its global-route overflow with one detailed-routing pass and ``ALLOW_CONGESTION=1`` on the command line, to see every later stage and the sign-off items once. The committed defaults stop at an overflow.

.. image:: dfly_tile_route_t1.png

The picture shows the band above the macros (north-west) crowded with buffers, which is where the routing failed.

.. list-table:: Tile, run T1, SS func unless named
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Cell area, utilization
     - Clock arrival at SS (spread)
   * - placed (P5, ideal clock)
     - +1.2 / 0
     -
     -
     -
     - 3,441 um2, 48.0%
     -
   * - clock tree and repair
     - -335.1 / -3,919
     - -4.2
     - -101.1 / -65.9
     -
     - 4,059 um2, 56.7%
     - 352.7 to 427.4 ps (74.7)
   * - global route
     - -798.6 / -47,586
     - -401.7
     - -101.8 / -65.0
     - 7,887
     - same
     - 390.0 to 465.8 ps (75.7)
   * - final, extracted
     - -774.1 / -61,749
     - -350.8
     - -100.3 / -45.0
     -
     - same
     - 391.8 to 479.5 ps (87.7)

Sign-off passed lock, size, design, coverage, bench, mutants, placement, grid, macros, corners, exceptions, constrained and sdc, and failed the rest:

::

   slack      setup/func/SS | -0.77862 ns, cfg_global_port[13] to u_config_gate/u_icg/ENA; 753 of 7210 endpoints miss
   slack      hold/func/SS  | -0.096875 ns, glv_in[39] to u_merge/own_levels[39]$_DFFE_PP_/D; 88 of 7210 endpoints miss
   clocks     port_skew/func/SS/core_clk | 0.047237 ns (at most 0.04715)
   lvs        shorts | 164 shorts
   gatesim    final/build | Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

Three causes stand out. The band of rows above the macros (6.48 um) had to hold the buffers of the west-most north pins and then the hold buffers, which did not fit, so legalizing spread them and global routing overflowed over the macros, where only M5 and M6 cross. The band is now 10.8 um. Every input's minimum delay is 0 ps from the mean clock arrival, so about 2,000 input endpoints needed 50 to 120 ps of hold buffering (3,123 hold cells, 228 um2, 5.6% of the cell area). A minimum that counts the driving register's clock-to-output would be realistic, and needs the same figure in the row's constraints. Clock-gate enables fed straight from input pins gave the worst setup path; the configuration gate now takes a registered comparison (P7), and the merge and egress gates remain. The scan-enable tree named a buffer and its net alike, which stopped Yosys in seven sign-off checks; the buffers are renamed.

Run T2 took the current tile (ready bits, registered configuration comparison, 10.8 um band) through the same stages with the committed settings. It placed at +1.3 ps and hold +17.6 ps (utilization 47.4%). After the clock tree and hold repair it stood at -240.3 ps setup (TNS -480.0 ps) and -112.3 ps hold at SS, with 51 slew misses against 376 in T1. The first global route had no overflow (36.6% usage, 265,968 um), but the setup and hold repair at global route then overflowed it and the stage stopped (``GRT-0232 Routing congestion too high``). The setup misses are now only clock-gate enables fed from input pins, whose gates sit near the root and see the clock about 300 ps before the registers:

::

   u_egress/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  985.9 1226.2 -240.3 (VIOLATED)
   byte_differs_q[21]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1312.7 1389.9  -77.2 (VIOLATED)
   u_ingress/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1042.3 1102.7  -60.4 (VIOLATED)
   u_merge/_1087_/ENA (ICGx1_ASAP7_75t_R) 1184.1 1227.8  -43.7 (VIOLATED)
   u_merge/own_levels[12]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  518.7  406.3 -112.3 (VIOLATED)

The next RTL change follows from these lines: the ingress, egress and merge gates must take their enables from registers (the pin registers loaded by a data enable rather than behind an input-fed gate), and the configuration comparison needs the whole cycle or a smaller input budget. The hold misses need a minimum input delay that counts the driving register's clock-to-output, set alike in the tile's and the row's constraints. Detailed routing was not started on T2, because timing was not near.

What failed or went unchecked: routing was one pass over an overflowed global route, so DRC, LVS and electrical figures describe a broken layout. The views of T1 belong to the old tile and are not used by the row. No run of the current tile has passed the clock tree yet.
