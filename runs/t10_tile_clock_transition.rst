Tile clock transitions under 40 ps (T9b, T10a to T10c, T10)
===========================================================

The specification allows 40 ps of transition on clock nets, and the grade SDC sets it as the clock-path
limit. Sign-off judges clock slew only at registers' clock pins against its own bar at TT, and the flow's
reports, which count OpenSTA's slew violations, showed none on T9's tile. The project's new check
``scripts/clock_transition.tcl`` reads the slew of every pin of a net that a clock reaches, one mode and corner
a session, on the tile's extracted views.

Baseline (T9b)
--------------

The build folder was empty on a new machine. The committed flow of T9 (commit 6017d21) was built again in a
separate checkout with ``make final-tile FLOW_THREADS=4``. Its final report repeats T9's to the printed digit:
setup +4.2 ps and hold +6.4 ps at SS, hold +5.8 ps at FF, 0 slew violations reported. The new check on it:

::

   FAIL clock_transition dfly_tile func SS: 403 of 6480 clock pins over 40 ps, worst 70.49 ps at clkbuf_macro_u_buffer_g_macro__0___u_ram_u_macro/Y
   FAIL clock_transition dfly_tile func TT: 7 of 6480 clock pins over 40 ps, worst 50.37 ps at clkbuf_macro_u_buffer_g_macro__0___u_ram_u_macro/Y
   PASS clock_transition dfly_tile func FF: 0 of 6480 clock pins over 40 ps, worst 39.62 ps at clkbuf_leaf_14_config_clk/A

At the tree stage on placement parasitics, a probe (OpenROAD, outside the repository) counted 213 clock pins
over 40 ps at SS on 93 nets: the three macro clock buffers (64.6 ps, one ``BUFx12f`` for two 25 fF pins), 80
nets driven by ``ICGx1`` gates (42 to 45 ps; the kit's ``ICGx2`` has the same output tables), four by
``ICGx2``, and leaf and feed buffers. The routed tile had about twice as many pins over.

Trials
------

.. list-table:: Trials of the clock transition repair (tile, from T9b's placement)
   :header-rows: 1

   * - Run
     - Repair
     - Result
   * - T10a
     - resize to 34 ps after the tree and after the macro buffers; a net at the strongest cell split, the copy
       on the same cell
     - without the split, 5 nets with ``BUFx24`` drivers stayed over 34 ps at the tree stage (stopped there);
       with it, the global route ended with an overflow of 1 at the tile's north-east corner (79.2, 102.0 um)
       and the stage stopped (``ALLOW_CONGESTION=0``)
   * - T10b
     - as T10a, a split net's halves restarted from the weakest cell, and a third repair after the setup
       repair
     - global route clean; hold at SS -36.6 ps (TNS -142.7 ps) at the global route stage against +0.1 ps for
       T9b, the worst five on ``config_q`` registers from the ``cfg_*`` ports; the split branches of the configuration
       clock had come out on ``BUFx8`` cells and 40 ps later than the tree had them (``u_config_gate`` to
       ``config_q[11]`` at 394.4 ps against 309.2 ps at the port budget's reference register); stopped in
       the ECO
   * - T10c
     - as T10b, the halves on the driver's cell from before the repair; each macro pin keeps a feed buffer
       whose net stays under 34 ps; 3 threads in a separate checkout, through the global route
     - global route clean; setup +11.0 ps, hold -10.8 ps at SS (one endpoint); equal to T10 to the printed
       digit at every stage it reached

T10 and T11
-----------

T10 is ``make final-tile FLOW_THREADS=8`` on commit 5052bc3 from T9b's placement (later commits changed only the
comments of these scripts) (73 minutes from the tree
to the final report). Its tree stage repaired 228 clock drivers and split 6 nets after the tree, 7 drivers and
2 nets after the macro buffers, and 8 drivers and 2 nets after the setup repair, among them the configuration
clock gate, which got a copy. Each macro clock pin has its own ``BUFx12f`` now.

.. list-table:: T10 and T11 by stage (SS with every derate; the tree and hold stages time both corners
   under the slow corner's derates)
   :header-rows: 1

   * - Stage
     - T10
     - T11
     - T9b
   * - tree and hold stages (placement parasitics)
     - setup +11.0 ps, hold +1.4 ps; clock spread 73.3 ps at SS
     - as T10
     - +5.6 ps, +11.3 ps; 66.1 ps
   * - global route
     - setup +11.0 ps, hold -10.8 ps (one endpoint), no overflow
     - as T10
     - +10.1 ps, +0.1 ps
   * - ECO on extracted parasitics
     - before: +4.8 ps, hold -3.3 ps (FF -1.2 ps), 2 clock drivers resized to 38 ps; after: +2.2 ps, hold
       +7.4 ps (FF +6.5 ps), 27 cells added, 62 nets routed again
     - setup repaired 10 ps clear (``ECO_SETUP_MARGIN``): +11.2 ps, hold +7.4 ps (FF +6.5 ps), 27 cells
       added, 74 nets routed again
     - +9.9 ps, +6.2 ps (FF +8.0 ps)
   * - final, extracted, one corner a session
     - setup -5.7 ps (TNS -12.4 ps, three endpoints, ``u_route/s4_score_val_q[5]`` worst), hold +6.7 ps,
       FF hold +6.4 ps
     - setup +4.4 ps, hold +6.7 ps, FF hold +6.4 ps
     - +4.2 ps, +6.4 ps, +5.8 ps

T10's ECO read +2.2 ps of setup and the routed tile -5.7 ps: routing the 62 changed nets again cost the path
from ``u_route/table_link_b[6]`` through the table's lookup about 8 ps. On that path the launch register's
clock arrives 81.4 ps after the capture register's, and the tree's spread at SS in the final report is 80.6 ps
against T9b's 67.8 ps. T11 repeats T10 from its routed database with the ECO's setup repair 10 ps clear, and
ends at +4.4 ps.

Sign-off on T11, with the record written to ``runs/signoff.csv``:

::

   signoff run signoff/dfly_tile.toml -j 8 --record --out build/signoff/dfly_tile
   setup_slack_ns=0.005625 hold_slack_ns=0.006388 cell_area_um2=4107.6 power_mw=13.334 wire_length_um=2.046e+05
   drop/VDD 0.35214 % (at most 1), drop/VSS 0.39271 % (at most 1)
   SIGNOFF PASS dfly_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The new check on T11 (``make check-clock-transition``; the row top's half fails, since no routed row exists
on this machine):

::

   PASS clock_transition dfly_tile func SS: 0 of 6506 clock pins over 40 ps, worst 34.60 ps at clkbuf_0_core_clk/A
   PASS clock_transition dfly_tile func TT: 0 of 6506 clock pins over 40 ps, worst 30.69 ps at clkbuf_0_core_clk/A
   PASS clock_transition dfly_tile func FF: 0 of 6506 clock pins over 40 ps, worst 29.50 ps at clkbuf_0_core_clk/A

``shift`` reads the same figures at each corner. Its self-test, T11 with ``BUFx2`` in place of the six macro
clock buffers, fails as it must: 12 of 6506 clock pins over 40 ps, worst 165.09 ps.

The project's other checks on T11:

::

   PASS design_stats dfly_tile: SLVT 0.0% of 30967 cells, 88.8% of 3489 flops gated, hold buffers 5.3% of cell area, utilization 55.8% (plan 53%)
   FAIL clock_layers dfly_tile: 1316 clock nets (625 trunk), trunk wire 4485.9 um, 165.03 um outside M5-M6

.. image:: dfly_tile_route_t11.png
   :width: 400

The routed tile of T11 (80.8 x 107.2 um), cells coloured by unit, macros hatched.
