Row top's ECO route: from the kept guides (F13), then routed again as a whole (F14)
===================================================================================

F12 left the row top with a repaired ECO database (``5_3_eco_placed.odb``) and the global route of its 16,234
changed nets (``5_3_eco_grt.odb``), whose detailed route around the kept wires had stopped with DRT-1231. F13
and F14 change only the ECO's route; every earlier database of the tile and the row top is F12's, and make
redid none of them (the tile's stages were checked unchanged on a copy of the build folder before each run).
Both ran by ``make final-row FLOW_THREADS=14``.

F13: detailed route from the kept guides (commit dcfc1b3)
---------------------------------------------------------

A new row-only stage (``flow/openroad/eco_unwire.tcl``, ``5_3_eco_unwired.odb``) removed the wires of all
86,112 routed signal nets from ``5_3_eco_grt.odb`` and kept its 1,074,588 guides: the unchanged nets' guides
from the global route stage (layer adjustment 0.25) and the changed nets' from the ECO's global route at no
adjustment. The detailed route then routed the whole row top from these guides.

.. list-table:: F13's detailed route (14 threads; ``5_4_eco_route.log``), against F12's full detailed route
   :header-rows: 1

   * - Iteration
     - F13 violations
     - F13 elapsed
     - F12 full route violations
   * - 0
     - 42,744
     - 37 min
     - 34,398
   * - 1
     - 16,894
     - 36 min
     - 9,848
   * - 2
     - 15,711
     - 19 min
     - 9,099
   * - 3
     - 3,518
     - 11 min
     - 830
   * - 5
     - 1,354
     - 5 min
     - 257
   * - 9
     - 714
     - 10 min
     - 20
   * - 10 to 14
     - 473, 237, 168, 154, 139
     - 12, 10, 20, 13 and 18 min
     - 18, 16, 16, 2, 1

From the tenth iteration on each took 10 to 20 minutes with the processor time of one to two threads: a few
workers ran alone to the end of each iteration. The last count, 139 after the fifteenth iteration, had 31 shorts
and 30 end-of-line keep-out violations on M2 and most of the rest on M3 and M4. The run was stopped at 07:28 UTC
in its sixteenth iteration, 3 h 47 min after make started it, since at this pace it would not have ended within the
machine's time. The router writes its violations' places only at its end, so they were not seen.

What the count says about the cause: the route differs from F12's full route only in the ECO's 4,340 added and
4,167 resized or moved cells and in the changed nets' guides, which the ECO's global route had fitted at no
layer adjustment into what the kept wires left of each gcell. A probe of local cell density (OpenROAD's Python,
5 um bins, ``cts.odb`` against ``5_3_eco_placed.odb``) finds the added cells spread: the most in one bin is 57,
and the 25 densest bins (0.93 to 1.07 of their area in cells) were as dense before the ECO, when the full route
closed. The guides are therefore the likely cause, which F14 tests; the violations' places were not checked.

F14: the whole row top routed again (commit 2c3356a)
----------------------------------------------------

``ECO_ROUTE_WIRES=global`` (``flow/dfly_row.mk``): after the ECO's repairs every signal wire is removed from
``5_3_eco_placed.odb`` (86,112 nets), the global route stage's script routes every net at the stage's settings
(layer adjustment 0.25, layers by resistance, no repair) into ``5_3_eco_regrt.odb``, and the detailed route
follows. The ECO's separate global route of the changed nets (``5_3_eco_grt.odb``) is no longer on the row's
path.

.. list-table:: F14's global route of the whole row top after the ECO (14 threads; ``5_3_eco_regrt.log``)
   :header-rows: 1

   * - Figure
     - F14, after the ECO's repairs
     - F12's global route stage, before them
   * - time
     - 43 minutes, 30 extra congestion iterations
     - 34 minutes
   * - nets, wire length
     - 102,346 nets, 2,283,670 um
     - 98,006 nets, 2,140,076 um
   * - demand by layer (M2 to M7)
     - 37.2%, 27.7%, 23.0%, 12.3%, 23.8%, 11.9%
     - 34.1%, 24.7%, 21.3%, 9.8%, 29.9%, 10.1%
   * - overflow
     - 413 (M7 268, M6 131, M3 6, M2 5, M4 2, M5 1), GRT-0116, so make stopped
     - 0

F14 stopped at its global route at 08:13 UTC: 413 overflow after the extra iterations. The congestion report
(``reports/eco_congestion.rpt``) places it in twelve gcells, eleven of them at the row's centre, where the
channel between ``u_tile_3`` (to x 357.3 um) and ``u_tile_4`` (from x 366.3 um) meets the strip at the top edge
of the lower tiles (x 356 to 368 um, y 111 to 114 um), and one at ``u_tile_3``'s top-left corner (x 277 um,
y 114 um). Six of the twelve are gcells of no capacity over ``u_tile_4``'s corner, each with one net (``_0648_``,
``_0661_`` and two nets of the repairs); the others hold the crossbar columns' settings and levels nets of
column 1 and the allocator's nets, one or two over a capacity of 22 to 23. A probe of the database
(OpenROAD's Python, ``cts.odb`` against ``5_3_eco_unwired.odb``) finds 54 of the ECO's added cells in the
channel (x 357.3 to 366.3 um, y 105 to 120 um; 27 ``BUFx3``, 13 ``BUFx16f``, 11 ``BUFx2``), 7.7 um2 of the
88.4 um2 of cells there; the channel's many ``BUFx16f`` wire buffers were there before the ECO. Of the ECO's
4,340 added cells, 1,915 are ``BUFx2`` (hold), 942 ``BUFx16f``, 590 ``BUFx3``, 589 ``BUFx12f``, 214 ``BUFx6f``
and 90 ``BUFx4f``.

What F13 and F14 leave for the next run
---------------------------------------

Neither run gives an ECO-routed row top. Routed around the kept wires (F12) the route stopped on an untouched
pin; routed from the kept guides (F13) it converged too slowly to end; the repaired row top does not route
globally at the stage's settings (F14), while the database before the repairs did. The repairs add 6.7% of wire
length and 4,340 cells, and the gcells that overflow lie where the row's centre channel meets the strip, which
the stage's global route had filled without overflow. Two changes follow from these figures, neither tried yet:
repairing slew on the global route stage's wires (the stage already reads 7,524 pins over the slew limit), so
that most of the ECO's 2,609 slew buffers are placed and routed with every other net from the start instead of
being added afterwards; and keeping the ECO's resized cells where they stand, or out of the channels between
tiles, when it legalizes. The second comes from one of the overflowing nets: ``_0648_`` is driven by column 5's
flop ``gen_column[5].gen_copy.settings[160]``, which the ECO resized from ``SDFHx1`` to ``SDFHx2`` and its
legalizing moved from (370.2, 115.6) um in the strip to (363.8, 108.5) um inside the channel (cell corners); its
load ``gain111508`` at (383.5, 116.1) um is 13.8 um away before and 27.3 um after, in Manhattan distance
(probe on ``cts.odb`` and ``5_3_eco_unwired.odb``). The other nets read by the probe (``_0661_``, ``_0037_``, ``_0705_``, ``net111383``,
``net118417``) kept their pins' places: they are column 5's settings flops in the strip and the setup repair's
``gain`` buffers in the channel, and ``cfg_global_port[93]`` of ``u_tile_4``, whose pin sits at the channel's
foot. Over the whole row (same probe, the tiles' band being y 6.2 to 113.4 um) the ECO moved 638 cells, every
one of them resized (median 0.86 um, 90% within 11.5 um, at most 25.5 um), and 5 of them from the strip into the
tiles' band; of its 4,340 added cells 67 stand in that band. The window around the centre channel's mouth
counted above (x 357.3 to 366.3 um, y 105 to 120 um, partly in the strip) holds 54 added cells. How the band's
67 divide among the channels was not counted. The first change redoes
the row top from its global route stage, about 4 to 5 hours at 14 threads by F12's stage times before any
sign-off run; the second redoes it from the ECO's repairs.

A probe of the first change (outside make, 8 threads; the global route stage's script on ``cts.odb`` followed by
``repair_design -slew_margin 20``, legalizing and a second global route) reproduced the stage's route exactly
(0 overflow, 2,140,076 um, -132.0 ps setup and -15.2 ps fast-corner hold, 7,524 pins over the slew limit), then
stopped at the start of the slew repair with ``[ERROR GRT-0183] Net net81140: heap underflow during 3D maze
routing``, in the global router that the repair calls for the nets it changes. Slew repair on the global route's
wires therefore needs another form before it can be tried, such as the repair on placement parasitics followed by
a full global route.

The project's own checks on the RTL, run beside these routes
-------------------------------------------------------------

``make check-four-state`` and ``make check-idle-gates`` (4 threads; the second after the fix of its PASS line in
``scripts/idle_gates.sv``, which had printed "last to close none after -1 cycles" when every enable was last
high before the last transfer at the row pins):

.. code-block:: text

   PASS four_state dfly_row: 60052 values over 433 cycles after reset, 0 unknown
   workload: PASS 12 row-top gates closed from 16 to 40 cycles after the last transfer, every enable last high before that transfer, 176 tile gates not checked
   PASS idle_gates dfly_row: 1 runs, every row-top gate closed after traffic
