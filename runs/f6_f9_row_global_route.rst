Row top: global route with iterations, layers by resistance and the columns above the allocator (F6 to F9)
==========================================================================================================

These runs start from an empty build folder on a new machine. ``make final-tile`` rebuilt the tile first (T7, equal to T6 in every figure). So that the row top could start before the routed tile existed, F6, F7 and F9 place it on views written from the tile's tree-stage database (``4_1_tree.odb``, placement parasitics, one corner a session, by a copy of ``flow/openroad/abstract.tcl`` that estimates instead of extracting). Their LEF is the same outline and pins as the routed tile's, but their timing arcs differ from the routed views by -32.5 to +203.4 ps at SS (mean +72.8 ps, 1,076 arcs compared), so their slack figures are estimates and the runs are judged by global routing. F8 is ``make place-row`` on T7's routed views. All ran at 4 threads except F8 (8).

.. list-table:: Settings
   :header-rows: 1

   * - Run
     - Tile views
     - Change against F4
   * - F6
     - tree stage of T7
     - none (the committed settings)
   * - F7
     - tree stage of T7
     - 12 um between the tiles and the strip, strip 112 um (same die)
   * - F8
     - T7, routed
     - none, by make
   * - F9
     - tree stage of T7
     - F6's global placement; the crossbar cells that global placement put in the middle region leave it upward (``FENCE_COLUMN_EXIT=up``)

Placement and global route
--------------------------

Global routes here allow congestion and run on the placed database, before the clock tree, with the row's layer adjustment of 0.25 on M2 to M7. The overflow is the router's total over all layers.

.. list-table:: Placed row top at SS, and its global route
   :header-rows: 1

   * - Run
     - First setup repair (ps)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow, no iterations
     - Overflow, 3 / 8 iterations
   * - F6
     - -405.9 to -93.0 (13 left)
     - -76.3
     - -350.0
     - +19.3
     - 134,319
     - 25,342 / 16,115
   * - F7
     - -356.5 to -94.3 (14 left)
     - -78.7
     - -473.4
     - +18.4
     - 132,948
     - not run
   * - F8
     - -416.7 to -125.9 (902 left)
     - -58.3
     - -293.2
     - +18.5
     - not run
     - not run
   * - F9
     - -405.9 to -92.9 (11 left)
     - -76.4
     - -371.3
     - +19.3
     - not run
     - not run / 0

F8 repeats F4 from an empty build folder: its first setup repair ends at the same figure on the same number of endpoints, and its placed figures and cell area (13,424.0 um2) are F4's.

The band above the tiles
------------------------

The band of overflow along the tiles' north edge that F3 and F4 showed lies inside the tiles, in gcells of 0.57 um whose capacity the tile's abstract takes to zero below M7. Of the 771 nets that overflow gcells below y = 113 um in F6's first route, nets with pins on two neighbouring tiles (configuration, merge records and the level vector, which the row top drives to pairs of tiles) carry 9,804 of the 15,050 gcell entries. The tiles' north pins lie 0.04 um inside the tile, so the router puts them in the top row of gcells inside the tile, and its first route joins two such pins with a straight segment along that row:

::

   net118518 u_tile_7/glv_in[47] 662.8,113.4 | u_tile_6/glv_in[47] 573.0,113.4 | wire118526/Y 569.7,114.9
   net118937 u_tile_1/merge_in_levels[0] 137.7,113.4 | u_tile_0/merge_in_levels[0] 47.9,113.4 | wire118945/Y 145.5,116.5

Moving the strip 12 um further from the tiles (F7) left the overflow where it was (132,948). The router's fake pins for macro pins (``set_macro_extension``) also grow the macro blockages and made it worse (1 gcell: 145,910; 2 gcells: 159,294), and shifting the routing grid's origin by 0.44 um changed nothing (134,319). The router's congestion iterations clear the band: after 3 iterations F6 overflows by 25,342 (8 minutes) and after 8 by 16,115 (32 minutes), and almost all of what is left lies in one spot of the strip.

The spot west of the allocator
------------------------------

After 8 iterations, F6's overflow by 45 x 20 um bins (columns from x = 180 um, rows from y = 100 um):

::

   y 160    337  5663    30     1     5
   y 140    538  2987     7     2     5
   y 120    265  3135    18     0     7
   y 100    189  2594   115     6     8
   x        180   225   270   315   360

Global placement does not see the middle region, so it puts other cells there, and the fence step then moves them out: 13,704 cells in F6. The crossbar columns of the west half slid out by the region's width, keeping their shape, into the band from x = 212.5 to 309.8 um, where global placement had already put the register file (7,125 cells, 1,022 um2). In F6's placement the spot at x = 225 to 270 um, y = 100 to 180 um holds 3,909 register file cells and about 1,200 cells of each of the columns 0 to 3, at a density of 0.54 (0.70 in its upper half), while the strip above the region holds cells at a density of 0.03. F9 moves those column cells above the region instead, scaled in height to the strip between the region and the column bands. After the fence step the band beside the region falls from 0.34 to 0.24 and the strip above the region rises from 0.03 to 0.32.

With that change alone, F9's global route ends without overflow after its 8 iterations (7 minutes 23 seconds of routing, 2,094,854 um of wire against 2,574,673 um for F6 after 8 iterations), and placement timing stays where F6's was (-76.4 ps against -76.3 ps). The same 8-iteration route with layers by resistance also ends without overflow and reads setup at -37.4 ps WNS and -2,370.1 ps TNS on its own parasitics, before any repair (views of the tile's tree stage). The committed settings now move the column cells up (``FENCE_COLUMN_EXIT=up``).

.. image:: dfly_row_place_f9.png

The picture shows F9's placement: the crossbar columns (orange) above the allocator (green) in the middle of the strip, the register file (pink) west of it, and the column registers along the north edge.

.. image:: dfly_row_grt_f6.png

For comparison, F6 after 8 iterations, with its overflowing gcells in red over the west columns and the register file.

Layers by resistance
--------------------

On F6's placement the global route reads setup far worse than placement. Its worst path, from the ``spine_out_credit[31]`` pin into a column's ``spine_credit`` register, ran 183.5 um of a 250 um net on M2, whose resistance is 46 ohm/um against 12 on M6:

::

   gen_column[7].u_xbar/net32368: M2 183.5 um, M3 66.7 um, M1 1.1 um
   1   46.3   18.8   26.8  558.8 v gen_column[7].u_xbar/wire32368/Y (BUFx12f_ASAP7_75t_SL)
   1   18.6   64.0  310.8  869.5 v gen_column[7].u_xbar/place103402/Y (BUFx24_ASAP7_75t_SL)

With the router's resistance-aware layer assignment (``global_route -resistance_aware``) the same placement reads:

.. list-table:: Setup at SS on F6's global route, placement parasitics before it (ps)
   :header-rows: 1

   * - Route
     - WNS
     - TNS
     - Overflow
   * - placement estimate
     - -76.3
     - -350.0
     -
   * - no iterations
     - -544.1
     - -58,128.0
     - 134,319
   * - no iterations, by resistance
     - -205.2
     - -39,179.3
     - 134,319
   * - 3 iterations
     - -587.1
     - -129,839.2
     - 25,342
   * - 3 iterations, by resistance
     - -261.2
     - -98,486.3
     - 25,342

The overflow is the same, since the option only changes which layer each segment takes. The row's global route stage now uses it (``ROUTE_RESISTANCE_AWARE=1``); the tile routes as signed off. The worst path left at -205.2 ps is a lane valid bit of tile 0 broadcast to all eight columns (one BUFx8 driving 61.3 fF), which repair on the global route would buffer; the row's global route stage does not yet repair (``REPAIR_AT_GLOBAL_ROUTE=0``).

What was not run
----------------

F7 was not routed with iterations. A 30-iteration global route of F6 ran for 2 hours 50 minutes on one core, with its log held back until the end, and was stopped once F9 had routed without overflow. F9 has no clock tree. F8's clock tree stage, on T7's routed views, had been running for an hour without ending when this record was written. None of these runs reached detailed routing.
