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
