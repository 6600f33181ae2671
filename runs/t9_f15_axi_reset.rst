Both levels rebuilt on the AXI slave's reset change (T9, F15, F16)
==================================================================

The build folder was empty on a new machine. The tile was built again from the committed scripts, and the row
top from synthesis on the RTL of commit 161eb30, whose register slave takes the AXI reset pin at its readies and
responses (specification, section RTL freeze). Every run used ``make`` with the thread count pinned: the tile at
8 threads, the row top at 12.

Tile (T9)
---------

``make final-tile FLOW_THREADS=8`` took 37 minutes from synthesis to the views, against 1 h 24 min for T8 on
the earlier machine. The tile's RTL and scripts are those of T6 to T8, and its figures repeat theirs to the
printed digit.

::

   SIGNOFF PASS dfly_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.004223 hold_slack_ns=0.006392 cell_area_um2=4106.4 die_area_um2=8665
   FAIL clock_layers dfly_tile: 1303 clock nets (615 trunk), trunk wire 4437.5 um, 273.13 um outside M5-M6

The sign-off command passes, but the project's clock layer check fails, so the tile is not signed off. A probe
of the routed database against the global route's guides (OpenROAD Python, outside the repository) split the
trunk pieces below M5 that are longer than 1 um:

.. list-table:: Trunk clock wire below M5 in pieces over 1 um (T9, ``route.odb`` against ``grt.odb``)
   :header-rows: 1

   * - Cause
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - Nets
   * - the global route gave the net an M4 guide longer than one gcell
     - 0
     - 0
     - 124.9
     - 13
   * - the detailed router's own pieces at pins or off the guides
     - 54.3
     - 51.7
     - 36.1
     - 87

The global router had every one of these nets typed as a clock net with the M5-M6 range set, yet it laid 13
of them on M4 over up to 28 um (``clknet_3_2__leaf_core_clk_regs`` runs 28 um on M4 at y = 15.7 um). The
detailed router laid ``clknet_0_core_clk`` 6.66 um on M3 although its guides are on M5 and M6 away from the
pins. Neither cause was mended in this pass.

Row top (F15)
-------------

.. list-table:: F15 by stage (12 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
     - F12, earlier RTL
   * - synthesis
     - 1 minute
     - 47,637 cells, 6,411.6 um2
     -
   * - floorplan
     - 1 minute
     - 716.9 x 239.5 um, 2.99:1
     - equal
   * - global placement
     - 39 minutes
     -
     - 72 minutes
   * - detail stage
     - 25 minutes
     - setup -55.3 ps (TNS -207.3 ps), hold +18.4 ps (``place_func.rpt``)
     - -71.7 / -338.6 / +18.5
   * - clock tree
     - 5 minutes
     -
     -
   * - setup repair
     - 17 minutes
     - -126.9 ps, TNS -44,523.4 ps; 5,572 resized (5,406 Vt swaps), 383 buffers
     - -149.1 ps after 76 minutes
   * - hold stage
     - 30 minutes
     - SS setup -126.9 ps (TNS -25,997.1 ps), hold -21.4 ps at SS and -19.2 ps at FF, 848 pins over the slew
       limit (``reports/cts_func.txt``)
     - -147.6 / -11.8 / -17.3
   * - global route
     - 11 minutes
     - GRT-0116 after 30 congestion iterations: 581 overflow (M7 357, M6 176, M3 25, M5 13, M2 9, M4 1),
       98,411 nets, 2,269,705 um
     - 0 overflow, 98,006 nets, 2,140,076 um

Placement and repair came out better than F12's, but the global route did not close. Every overflowing gcell
lies at the top of the channel between ``u_tile_3`` (to x = 357.3 um) and ``u_tile_4`` (from x = 366.3 um),
at x 355 to 367 um and y 111.2 to 113.4 um, just below the strip. The congestion report holds 38 entries
there: 16 gcells over the tiles' corners with no or little capacity and one to five nets each, and 22 gcells
of the channel with 20 to 27 tracks and one to four nets over. F14 overflowed at the same place after the
ECO's repairs.
Global route with overflow and detailed route (F16)
---------------------------------------------------

Commit 328090d lets the row top's global route end with overflow (``ALLOW_CONGESTION=1``), so that the
detailed route has to clear it. The global route gave the same 581 overflow. On its wires the row top reads:

::

   | SS | -392.5 | -218371.4 | -107.8 | -13606.1 |
   | FF | -94.4 | -94.4 | -146.1 | -121702.9 |
   max_slew violations: 8956

against -132.0 ps, +0.4 ps at SS, -15.2 ps at FF and 7,524 slew pins on F12's global route. The worst setup path
(``u_tile_7/glv_out[1]`` to ``column_glv_out[22]``) has a buffer driving 90.4 fF with 273 ps of slew and a
next stage of 428.8 ps. The worst fast-corner hold endpoints are link inputs of ``u_tile_2`` and ``u_tile_3``
(``port_in_flit[75]``, -146.1 ps). The cause of both was not traced in this pass.

The detailed route (``make final-row``, 12 threads, 50 min 39 s, peak 33.4 GB) cleared the overflow:

.. list-table:: F16's detailed route against F12's (earlier RTL, no overflow)
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 and 6
     - 7 to 13
     - 14
   * - F16 violations
     - 31,228
     - 7,379
     - 5,420
     - 218
     - 68
     - 53
     - 1
     - 0
   * - F12 violations
     - 34,398
     - 9,848
     - 9,099
     - 830
     -
     -
     -
     - 0 after 30

It ended with 0 violations after 15 iterations, 1,252,234 vias and no antenna violation (the kit has no
antenna rules). The row was then filled from this database (``FINISH_SOURCE=route``), streamed to GDS with the
tile's layout, extracted, timed one mode and corner a session, and its views were written
(``make views``, 5 minutes).

.. list-table:: F16 final timing, functional mode, extracted (``reports/final.txt``)
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Pins over the slew limit
   * - SS
     - -367.3
     - -283,813.0
     - -94.8
     - -10,356.2
     - 11,345
   * - FF
     - +29.9
     - 0
     - -132.9
     - -96,532.3
     - 6,905

These misses are far larger than F12's on its routed database (-158.8 ps, -49.9 ps at SS and -36.5 ps at FF,
9,919 slew pins), and they were already there on the global route. The ECO's repairs have not been run on
this database.

.. image:: dfly_row_route_f16.png

The picture shows F16's routed row top: the allocator (green) in the middle of the strip, the crossbar
columns (orange) above it, the register file (pink) to its west, and the eight tiles along the south side.

The project's own checks on F16's final database:

::

   FAIL clock_layers dfly_row: 2946 clock nets (1785 trunk), trunk wire 17316.5 um, 890.62 um outside M6-M7
   PASS design_stats dfly_row: SLVT 16.8% of 92854 cells, 91.7% of 7482 flops gated, hold buffers 1.8% of cell area; all levels SLVT 4.6%, 89.4% gated, hold 4.4%, channels 9.02 to 9.02 um
   FAIL outline: 2.99:1, the specification asks for near 4:1 (3.5 to 4.5)

The floorplan check first also failed chain 35: the scan stitch's polarity inverter at ``scan_out[35]``
had been resized to ``CKINVDCx20``, and the check followed only cells named ``BUF*`` and ``INV*``. It now
follows clock buffers, clock inverters and delay cells too, and the chain passes.

Sign-off of F16 without the DRC and LVS decks (``signoff run signoff/dfly_row.toml -j 10 --only`` every group
but coverage, mutants, drc and lvs, signoff 1.6d, 33 minutes):

::

   SIGNOFF FAIL dfly_row (not signed off): 20 passed; failed: structure, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: coverage, mutants, drc, lvs
   fail setup/func/SS: -0.36734 ns (at least 0), u_tile_7/glv_out[1] to column_glv_out[22]$_SDFF_PP0_/D; 2237 of 20003 endpoints miss, by 279.9 ns in all
   fail hold/func/FF: -0.13899 ns (at least 0), port_in_flit[331] to u_tile_2/port_in_flit[75]; 2401 of 20003 endpoints miss, by 108 ns in all
   fail slew/func/SS: 11349 pins over; worst column_glv_out[21]$_SDFF_PP0_/SE 1.817 ns (at most 0.08)
   fail drop/VDD: 3.4804 % (at most 2), 24.4 mV at gen_column[4].u_xbar/lane_flit_q[80]$_DFFE_PP_ (384.669, 235.17)
   fail port_skew/func/SS/core_clk: 0.17929 ns (at most 0.04715), gen_column[7].u_xbar/spine_out_valid$_SDFF_PN0_/CLK at 0.4408, mean 0.6201; 173 of 1244 port registers over

Routing, grid, power, equiv, gatesim, crossings, corners and sdc passed. The structure check failed on the
register slave's constant ``bresp[0]`` and ``rresp[0]`` and its unread ``awprot`` and ``arprot``; with
``[[allow]]`` entries for them, ``--only structure`` passed (7 of 8, the eighth item asking for the then
obsolete pending row to be removed). The record check fails because ``runs/signoff.csv`` holds no row for
the row top.

Flat timing (``scripts/flat_timing.tcl`` on the sign-off run's netlists and parasitics of both levels, 12
minutes at 3 threads), the check that applies the grade across the tile boundary:

::

   | func | SS | -222.9 | -63.0 | -222.9 | -81.3 |
   | func | FF | 184.5 | -71.0 | 99.6 | -71.0 |
   core_clk skew at SS: 242.0 ps over 34204 clock pins, 348.4 ps derated
   FAIL flat_timing dfly_row: worst slack across the tile boundary -222.9 ps, core_clk skew 242.0 ps; 12 misses, first: func SS crossing setup -222.9 ps, u_tile_0/u_buffer/req_count[0]$_SDFFE_PN0P_/QN to u_alloc/column_hot_q[1]$_SDFFE_PN0P_/D

The row's views were written with the warning ``STA-1062 generated clock axi_clk source pin axi_clk missing
paths from master clock core_clk``, as the row's own constraints give it; the views were not checked further.

The DRC and LVS decks then ran on the same layout in a run of their own (``signoff run signoff/dfly_row.toml
-j 4 --only drc,lvs``, 61 minutes):

::

   PASS  lvs          7 of 7 items passed, 516 s
           note: traced to their pins, and not checked inside: dfly_tile
   PASS  drc          3 of 3 items passed, 3652 s
           note: the deck ran on 346 of the die's 1728 windows; --seed draws others
           note: 165874 markers lie in 18 rules that stock blocks break too, and are not judged

What failed or went unchecked
-----------------------------

- The row top's setup, hold, slew, clock and IR misses above; the ECO's repairs were not run on F16.
- The DRC deck ran on 346 of the row's 1,728 windows, as the sign-off command draws them; coverage and mutants
  did not run on this layout (CI runs those).
- The row top's clock trunk has 890.62 um outside M6-M7.
- The tile's clock layer check fails (above).
- The row outline is 2.99:1 against the specification's near 4:1, and the floorplan check, now in
  ``make signoff``, fails it.
