Row top rebuilt on a new machine (F12)
======================================

The build folder was empty on a new machine, so the tile and the row top were built again from the committed
scripts. The tile (T8, ``make final-tile``, 8 threads, 1 h 24 min) gave T6's and T7's figures and SIGNOFF PASS.
The row top then ran from synthesis by make on T8's views, at 8 threads to the setup stage and 14 from the
hold stage on, as F10 and F11 did. Its only changed input before the ECO stage is a comment in
``flow/openroad/row_setup.tcl``. The ECO stage now routes its changed nets with the global route stage's script
at no layer adjustment (``ECO_GLOBAL_ROUTE=separate``, ``ECO_LAYER_ADJUSTMENT=0``, commit 140f4ff), because
F11's incremental route of those nets had not ended.

Stages reached
--------------

.. list-table:: F12 by stage, against F10 and F11
   :header-rows: 1

   * - Stage
     - Time
     - F12
     - F10 / F11
   * - synthesis
     - 8 minutes (4 threads, beside the tile)
     - 
     - 
   * - global placement
     - 72 minutes
     - 19 routability iterations, ended at iteration 2,838
     - not timed in F8
   * - detail stage
     - 49 minutes
     - -71.7 ps WNS, -338.6 ps TNS, hold +18.5 ps (``place_func.rpt``)
     - F10: -71.7 / -338.6 / +18.5
   * - clock tree
     - 6 minutes
     - strip at SS 513.9 / 601.8 / 652.8 ps, tiles 589.3 to 592.2 ps
     - equal
   * - setup repair
     - 76 minutes
     - -318.4 ps / -109.0 ns to -149.1 ps / -41.5 ns over 1,506 endpoints, 5,419 resized, 48 buffers
     - F11: equal
   * - hold stage
     - 34 minutes with its reports (14 threads, CI beside it)
     - 2,365 + 16 + 1 hold cells, DPL-0036 and the wide legalizing as in F11; after it SS setup -147.6 ps (TNS
       -19,048.6 ps), hold -11.8 ps at SS and -17.3 ps at FF (``reports/cts_func.txt``)
     - F11: equal

Placement, the tree, the setup stage and the hold stage repeat F10 and F11 to the printed digit at the same
thread counts, so F11's routed result stands for these scripts up to its ECO stage. The global route was
running at landing.

What failed or went unchecked
-----------------------------

The row top has still not passed through the ECO stage with its new global route, so that route's overflow,
the detailed route after it, GDS, the final timing, the row's sign-off run, flat timing and the project's
checks on the final row are not known. A detailed route of F11's ECO probe at no layer adjustment was running
when the earlier machine was replaced, and its result was lost.
