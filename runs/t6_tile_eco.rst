Tile ECO on the routed database (T6)
====================================

T5 left two sign-off items open on the tile: hold at SS (-1.7 ps on the scan input of ``u_route/s3_flit_q[59]``) and slew at SS (23 pins, worst 87.4 ps). T6 mends both in an ECO stage on T5's routed database (``flow/openroad/eco.tcl``, run by ``make eco-tile`` between ``route.odb`` and ``final.odb``). Fill, GDS, the views and the final reports were then rebuilt by make from the ECO's database.

Parasitics
----------

The stage reads the SPEF that ``flow/openroad/extract.tcl`` writes in a session of its own, at both corners. T5's flow SPEF and sign-off's SPEF, read into one timing session (func, SS) and compared pin by pin, gave the same figures:

::

   slew pins over 60 ps: flow 4770, sign-off 4770, largest difference 0.000 ps
   pins over 72 / 76 / 78 / 80 ps: 295 / 110 / 53 / 23 in both
   hold endpoints under 8 ps: 22 in both, largest difference 0.000 ps

The gap of about 10% that T5's record gives lies between the global-route estimate, which the repairs before detailed routing aim at, and extraction. The ECO therefore needs no margin for extraction. Its slew margin of 2.5% covers the nets that it routes again, whose wires it can only estimate from placement. Hold is kept 6 ps clear at both corners, because flat timing of the row reads hold inside a tile 4 to 6 ps worse than the tile alone.

Two earlier attempts failed, and each taught one rule of the stage:

- The first called ``extract_parasitics`` and timed without ``read_spef``. The timer fell back to wire load models (EST-0027) and read hold at -16.6 ps. A database saved after extraction also routed badly, because extraction re-encodes the wires that it reads (1.1 million violations after the first pass of detailed routing). Extraction now runs in its own session.
- The second cleared the guides of every net that kept its wires, to shorten track assignment. Detailed routing then stopped at 4 violations from the fifth to the twenty-seventh iteration, since the router could not move the neighbours. The stage now keeps every guide, as the incremental global route leaves them.

Repair
------

Fast-corner hold is repaired under the fast corner's derates, because derates cannot be set per corner and the slow corner's derates make fast-corner hold read about 11 ps worse. At the slow corner, one ``BUFx2`` goes ahead of each endpoint under the margin. Unchanged cells are locked while the new ones are legalized, and only the nets whose pins changed lose their wires.

::

   eco before: setup SS 9.9 ps, hold SS -1.7 ps, hold FF 1.5 ps, 23 pins over the slew limit
   [INFO RSZ-0038] Inserted 22 buffers in 21 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 9 endpoints at SS under 6 ps of hold
   eco repaired: setup SS 9.9 ps, hold SS 6.2 ps, hold FF 8.0 ps, 0 pins over the slew limit
   eco: 0 cells resized, 33 added
   eco: 64 nets routed again

Detailed routing went from 293 violations after the first pass to 18, 16, 6, 3 and 0. The stage took 33 minutes at 4 threads, 24 of them in detailed routing.

Results
-------

.. list-table:: Final timing of the tile in the flow, extracted parasitics, one mode and one corner a session (ps)
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Setup at SS, func
     - +10.2
     - +4.2
   * - Hold at SS, func and shift
     - -1.7
     - +6.4
   * - Hold at FF, func and shift
     - +1.5
     - +5.8
   * - Pins over 80 ps of slew at SS
     - 23
     - 0
   * - Cells
     - 32,211
     - 32,244
   * - Cell area (um2)
     - 4,139.2
     - 4,142.1
   * - Utilization
     - 55.8%
     - 55.8%

Setup at SS fell by 6 ps because slew buffers went onto paths near the critical ones. The clock layer check still fails with 273.13 um of trunk wire outside M5-M6, as in T5, since the ECO leaves the clock nets alone.

Sign-off
--------

``signoff run signoff/dfly_tile.toml -j 6 --record`` on T6 (17 minutes) ends in SIGNOFF PASS: 27 checks pass, and frozen, antenna, rebuilt, levels, goals, faults and record have nothing to judge. The record went to ``runs/signoff.csv``, and the tile's two rows left ``signoff/pending``.

.. list-table:: Sign-off figures of T6
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF (func)
     - +4.2, +134.0, +175.7 ps
   * - Hold at SS, TT, FF (func and shift)
     - +6.4, +16.7, +8.9 ps
   * - Clock latency and skew at SS
     - 342.2 ps, 67.8 ps (port skew 34.2 ps)
   * - Clock slew
     - 27.8 ps
   * - Power on the workload
     - 13.24 mW, of which 4.60 mW macros (estimate)
   * - Static IR drop
     - 0.37% (2.58 mV)

Hold at FF reads +8.9 ps in sign-off against +5.8 ps in the flow's final report, because the flow's report times FF under the slow corner's derates.

The project's own checks on T6's final database: ``scan_shift`` passes (4 chains of 872 to 873 flops, the pattern intact at every ``scan_out``), ``design_stats`` passes (SLVT 0.0% of 31,019 cells, 88.8% of 3,489 flops gated, hold buffers 5.5% of cell area, utilization 55.8% against the plan's 53%), and ``clock_layers`` fails as in T5.
