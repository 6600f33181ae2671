Row top from the clock tree onward, with a bounded setup repair (F11)
======================================================================

F11 continues F10: the same placement (``place.odb`` of F10, on T7's routed tile views) taken through the
clock tree and the later stages by make. The row's tree stage is split at commit aa82e29: the tree
(``flow/openroad/row_cts.tcl``) saves ``4_1_tree.odb``, and the setup repair on it is a stage of its own
(``flow/openroad/row_setup.tcl``, ``4_2_setup.odb``) whose first phase is bounded to 600 moves. The tile's
stages were held out of every make run (``make -o`` on each tile target); none of its inputs changed.

Thread counts: the tree and the setup stage ran at 8 threads (``FLOW_THREADS=8``); from the hold stage on,
make ran at 14 threads (``FLOW_THREADS=14``), with nothing else on the machine.

Clock tree
----------

The tree stage took 5 minutes and wrote a database of the same size as the copy that F10's probe had saved
before its repair (the files differ in content; that difference was not traced). Its printed figures equal
F10's (strip registers at SS 513.9 / 601.8 / 652.8 ps
after 973 + 116 pads, tiles 589.3 to 592.2 ps; worst gate enable before repair
``gen_column[0].u_xbar/u_gate.u_icg/ENA`` at -355.0 ps).

That enable's path, read with OpenSTA on ``4_1_tree.odb`` (SS, placement parasitics), starts at the column's
own reset stage (``gen_column[0].u_xbar/rst_stage4_n``, clocked at 671.4 ps), crosses 357 ps of the reset's
fan-out buffers and three gates, and ends in a ``NAND2x1`` that drives 52.1 fF to the gate's enable with an
822.6 ps transition (339.4 ps of delay); the gate's clock arrives at 346.5 ps, 325 ps ahead of the column's
registers. The slew is the electrical repair's to fix; the 325 ps are the tree's, and sizing cannot give
them back.

Setup repair after the tree
---------------------------

Unbounded (100 passes an endpoint), F10's repair had not ended after 5 h 50 min. Probes on F10's copy
(4 threads, both corners, ``-verbose``) showed why: about one move every two seconds, 2,144 failing
endpoints, and the worst stuck at -214.8 ps after 20 moves with 10 passes an endpoint. The stage now bounds
the repair with ``-max_iterations``. The bound ended the first phase at 600 moves; the repair's later phases
ran on, to 2,700 moves, and the stage took 66 minutes at 8 threads:

::

   Iter  | Removed | Resized | Inserted | Cloned | Pin swaps |   WNS    |  StTNS   |   EnTNS   | Viol Endpts
      0* |       0 |       0 |        0 |      0 |         0 | -318.438 | -36311.4 | -108962.8 | 2144
    600* |       0 |     419 |       37 |     14 |       125 | -149.080 | -28452.2 | -101729.1 | 2144
   2700* |       0 |    2256 |       48 |     15 |       169 | -149.080 | -25199.8 |  -66728.8 | 2144
   final |       0 |    5419 |       48 |     15 |       169 | -149.080 | -23085.0 |  -41478.9 | 1506

Of the 5,419 resized cells, 5,224 changed threshold voltage and 195 grew. The electrical repair ahead of it
fixed 132 slew violations with 308 buffers and 30 resized cells.

Hold stage
----------

The hold stage (``flow/openroad/hold.tcl``, slow corner only, 14 threads) took 24 minutes. Its first pass
found 2,374 endpoints and put in 2,365 delay cells, the second 16 buffers and the last one more. Legalizing
then failed for 27 cells (DPL-0036), so the stage legalized with its wide window and repaired setup once
more, from 1,561 failing endpoints (3,380 threshold-voltage swaps, 859 cells grown, 14 buffers), and
legalized with no failure.

.. list-table:: F11 after the hold stage, both corners in one session, placement parasitics (``reports/cts_func.txt``, ``reports/cts_shift.txt``)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -147.6
     - -19,048.6
     - -11.8
     - -35.9
   * - func, FF
     - +50.5
     - 0.0
     - -17.3
     - -1,252.8
   * - shift, SS
     - +7,770.3
     - 0.0
     - -11.8
     - -35.9
   * - shift, FF
     - +8,606.1
     - 0.0
     - -17.3
     - -1,252.8

The database has 106,582 cells (47,138 buffers) and 14,157.2 um2 of cell area; 744 pins are over the slew
limit. ``core_clk`` reaches its 7,361 sinks at SS from 518.1 to 653.1 ps (mean 614.5), at FF from 315.0 to
387.8 ps; ``axi_clk`` its 121 sinks at 601.6 to 625.8 ps at SS. The fast corner's hold is left to the ECO
stage on the routed database, as the row's route settings say (no repair at global route).

Global route
------------

The global route (``flow/openroad/global_route.tcl``, layers by resistance, adjustment 0.25 on M2 to M7, no
repair at this stage for the row, 14 threads) ended without overflow after 9 congestion iterations, in
29 minutes of routing: 98,006 nets, 2,140,076 um. The stage's own slack on the global route's parasitics is
-132.0 ps for setup and -15.2 ps for hold.

::

   M2             2788159        950315           34.08%             0 /  0 /  0
   M3             3618381        894038           24.71%             0 /  0 /  0
   M4             2748469        586188           21.33%             0 /  0 /  0
   M5             2684474        262611            9.78%             0 /  0 /  0
   M6             1774164        529906           29.87%             0 /  0 /  0
   M7             1672710        168216           10.06%             0 /  0 /  0
   Total         15286357       3391274           22.18%             0 /  0 /  0

On the global route's parasitics the stage reports (``reports/grt_func.txt``) read -132.0 ps of setup at SS
(TNS -43,236.5 ps), hold +0.4 ps at SS and -15.2 ps at FF (TNS -1,081.8 ps), and 7,524 pins over the slew
limit, where the same database on placement parasitics had 744. OpenSTA on ``grt.odb`` (SS, functional
constraints, global route parasitics, one thread, beside the detailed route) lists 7,523: median 95.7 ps
against the 80 ps limit, 141.2 ps at the 90th percentile, 425.5 ps at most. Of them, 669 are scan inputs
(``SI``) and the delay cells that the hold stage put ahead of them (the worst, ``hold143172`` into
``u_merge/_1197_/SI``), 1,286 are inputs of the placement's repeaters, about 2,700 lie in the register file's
configuration fan-out, and 846 are tile inputs (``cfg_global_port`` 245, ``cfg_local_port`` 186,
``req_entry`` 139). The placement estimate therefore understates the row's wires, and with no repair at
global route the first repair that sees real wires is the ECO stage's on extracted parasitics. A repair of
slew on the global route is the change that this run calls for before the next detailed route.

Detailed route
--------------

The detailed route (``flow/openroad/detail_route.tcl``, 64 iterations at most, 14 threads) ended with no
violation after 30 iterations, in 2 hours 25 minutes at a peak of 32.4 GB; antenna check found no net (the
kit's LEF carries no antenna rules). 1,957,017 um of wire and 1,237,301 vias.

.. list-table:: Violations after each iteration of F11's detailed route
   :header-rows: 1

   * - Iterations
     - Violations after each
   * - 0 to 3
     - 34,398 / 9,848 / 9,099 / 830
   * - 4 to 7
     - 342 / 257 / 228 / 71
   * - 8 to 12
     - 20 / 18 / 16 / 16 / 2
   * - 13 to 28
     - 1 each
   * - 29
     - 0

The first three iterations took 29, 39 and 20 minutes; the sixteen iterations that held one violation took
under a minute each. Against the probe of F10's placement without a tree (six iterations, 0 after the
fifth), the tree's buffers, 2,382 hold cells and the repair's buffers tripled the first iteration's
violations and left one that took sixteen more iterations to clear.

.. image:: dfly_row_route_f11.png

The picture shows F11's routed database: the allocator (green) in its region in the middle of the strip,
the crossbar columns (orange) above it and along the strip's top edge, the register file (pink) west of the
allocator, and the eight tiles below. Repeater chains (blue) run in straight diagonal lines from the middle
of the strip to the tiles at both ends; they carry the tiles' lanes to the far columns and back, the largest
class of setup misses after the tree (F10's record).

ECO stage
---------

The ECO stage extracts the routed database (10 minutes) and times it on those parasitics, each corner under
its own derates. Before any change it read (``5_3_eco.log``)::

   eco before: setup SS -158.8 ps, hold SS -49.9 ps, hold FF -36.5 ps, 9919 pins over the slew limit

Its electrical repair fixed 3,680 nets with 2,609 buffers and 488 resized cells. The fast-corner hold repair
then found 1,308 endpoints, put in 1,093 buffers (-12.9 ps left, TNS -253.2 ps, worst at
``u_tile_6/port_in_flit[75]``) and stopped the stage with RSZ-0060: the tile's cap of 1% of the cells, which
the stage passes to ``repair_timing -max_buffer_percent``, was reached. The stage failed so twice (make
``eco-row`` and then ``final-row``, which began the stage again). The row now allows 5%
(``ECO_HOLD_BUFFER_PERCENT``, commit 012449b; the tile keeps 1%), because the row's fast-corner hold is first
repaired here. The slow corner's hold of -49.9 ps is larger than the one ``BUFx2`` that the stage puts ahead
of each such endpoint can give (about 17 ps), so part of it will stay.

ECO stage with the 5% cap
~~~~~~~~~~~~~~~~~~~~~~~~~

With the cap at 5% (make ``eco-row``, 14 threads) the stage read the same figures before any change and
repaired in this order (``5_3_eco.log``):

.. list-table:: F11's ECO repairs on extracted parasitics (14 threads)
   :header-rows: 1

   * - Step
     - Result
   * - electrical repair
     - 3,680 nets, 2,609 buffers, 488 resized; 1,294 pins over the slew limit left at the end of the stage
   * - hold at FF
     - 1,308 endpoints, 1,541 buffers and 3 resized; -36.5 ps to +6.0 ps (the margin)
   * - hold at SS
     - 108 endpoints under 6 ps, one ``BUFx2`` ahead of each
   * - setup at SS (300 moves bound)
     - 1,690 endpoints; -158.8 ps to -111.3 ps, end TNS -98.6 ns to -41.9 ns over 1,160 endpoints; 3,752
       resized (468 up, 3,284 Vt swaps), 82 buffers

After them the stage read::

   eco repaired: setup SS -111.3 ps, hold SS -23.7 ps, hold FF -3.6 ps, 1294 pins over the slew limit

The setup repair took back part of the fast corner's hold (+6.0 to -3.6 ps), and the slow corner's hold is
-23.7 ps after one buffer on each endpoint. These are estimates before the changed nets are routed; the nets
that the repairs change are timed on placement estimates (the stage's comment gives the reason).

Legalizing then failed (DPL-0036) on 48 of 7,560 changed cells, 35 of them buffers of the allocator's nets
(22 ``wire``, 10 ``load_slew``, 3 ``split``), the others 6 ``wire``, 5 ``hold`` and 2 ``eco_hold`` buffers. The
stage locks every unchanged cell, and the repairs' buffers join no group, so a buffer inside a region could
only be placed outside it, beyond the legalizer's window. Commit 5b5c57d makes them join the region's group
first, as the tree stage does (``join_regions``), with a fallback that frees every cell and routes again the
nets of those it moves.

The stage then legalized, and its ``global_route -end_incremental`` of the changed nets ran on one thread from
about 06:08 UTC (the stage began at 05:36, and the copy below took 32 minutes to the same point); at 09:00 UTC
it had not ended (process 3 h 24 min old, 5 h 4 min of CPU) and was stopped.
A copy of the stage with its output flushed and stopped before that route (8 threads, outside make) gave the
same repair figures as the 14-thread run and::

   Total Placement Failures:          0   (6,624 cells)
   eco: 4167 cells resized or moved, 4340 added
   eco: 16234 nets routed again

so the fallback was not needed. Why the incremental route of 16,234 nets does not end was not found; the
router's maintainers name incremental global routing that can take thousands of iterations (OpenROAD issue
"Speed up global route"). The stage's session sets neither the layer adjustment nor the assignment by
resistance that the global route stage uses.

Two probes outside make then ran the global route stage's own script (``flow/openroad/global_route.tcl``,
8 threads) on that legalized copy, whose changed nets have no wires while the others keep theirs. The router
counts the kept wires as used capacity and routes only the 16,234 nets without wires:

.. list-table:: Global route of the ECO's changed nets on the routed row top (probes)
   :header-rows: 1

   * - Layer adjustment
     - Result
     - Time
   * - 0.25 (the global route stage's)
     - overflow 172 after 30 iterations (GRT-0116, the stage fails); 592,920 um; the overflow lies in the
       allocator's part of the strip (x 276 to 390 um, y 107 to 126 um), in gcells where the kept wires leave a
       capacity of 0 to 10
     - 29 min
   * - 0
     - overflow 0 after 17 iterations; 459,249 um
     - 12 min

Since the kept wires already take their share of each gcell, the adjustment that reserves room for the
detailed router in an empty block counts twice here. A detailed route of the second probe was running at
landing; whether it ends clean, and in how long, is not known yet.

The row top therefore has no routed repaired database, no GDS and no sign-off result in this record. The
next ECO of the row routes its changed nets with a full global route of the unrouted nets at no adjustment,
instead of ``-end_incremental``, if that detailed route ends clean.
