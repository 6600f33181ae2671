Row top on the routed tile with the columns above the allocator (F10)
======================================================================

F10 is the row top with the committed settings of commit ee64340 (the crossbar cells that global placement
leaves in the middle region move above it) on T7's routed tile views, at 8 threads. Its global placement is
F8's, which ``make place-row`` had built from the same views and the same global settings; make then redid
the detail stage alone, since only the fence step and its setting had changed. The tile's own stages were
held out of the make run (``make -o`` on each tile target), because the shared scripts that changed
(``flow/python/fences.py``, ``flow/openroad/global_route.tcl``) change nothing for the tile, whose settings
do not name the new options.

Placement
---------

The detail stage took 47 minutes. Its first setup repair went from -416.7 ps over 739 endpoints to -89.5 ps
over 9, and the last one ended at -73.3 ps:

::

   0*    |    0 |    0 |   0 |  0 |   0 | +0.0% | -416.734 | -106380.8 | -71124.3 | 739 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D
   final | 1560 | 3685 | 464 | 16 | 515 | -0.1% |  -89.533 |   -6750.0 |   -498.8 |   9 | gen_column\[7\].u_xbar/spine_credit\[2\]$_SDFF_PN0_/D
   final |  243 |   66 |   8 |  0 |  54 | -0.0% |  -73.271 |   -5967.1 |   -353.1 |   8 | gen_column\[7\].u_xbar/spine_credit\[3\]$_SDFF_PN0_/D

.. list-table:: Placed row top at SS (``place_func.rpt``, ``place_shift.rpt``)
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Cells (buffers)
     - Cell area (um2)
   * - F8 (columns slid sideways)
     - -58.3
     - -293.2
     - +18.5
     - not recorded
     - 13,424.0
   * - F10
     - -71.7
     - -338.6
     - +18.5
     - 86,139 (41,220)
     - 13,197.9

F10's worst placed path runs from the reset pipeline of the register file (``u_regs/rst_stage3_n``) to
the AXI read data registers, which ideal clocks time without the tree that will drive both ends. Shift mode
has +7,910.8 ps.

.. image:: dfly_row_place_f10.png

The picture shows F10's placement: the allocator (green) in its fenced region, the crossbar cells that left
that region above it (orange), the column bands along the top of the strip, the register file (pink) west of
the allocator, and the eight tiles below.

Probes of the placed database
-----------------------------

Both probes ran on a copy of F10's ``place.odb``, before the clock tree, beside the tree stage.

A global route with 8 congestion iterations, layers by resistance and the row's layer adjustment of 0.25
(4 threads) ended without overflow, at 2,049,150 um of wire, and read -39.9 ps of setup (TNS -3,149.4 ps)
on the allocator's ``consume_last`` to ``gnt_valid`` loop:

::

   M2             2788334        939887           33.71%             0 /  0 /  0
   M6             1774164        478755           26.98%             0 /  0 /  0
   Total         15286532       3259862           21.33%             0 /  0 /  0

A detailed route on that global route's guides (6 threads, the flow's 64 iterations at most) ended with no
violation after six iterations. Pin access took 12 minutes and routing 2 hours 1 minute, at a peak of
14.9 GB; 1,878,424 um of wire and 1,131,198 vias:

.. list-table:: Detailed route of F10's placement, no clock tree (6 threads)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 29,187
     - 42.5
   * - 1
     - 6,989
     - 45.4
   * - 2
     - 6,320
     - 22.9
   * - 3
     - 270
     - 7.7
   * - 4
     - 9
     - 1.4
   * - 5
     - 0
     - 0.8

So the strip routes clean on M2 to M7 with the tiles' abstracts as they stand, and the clock tree and hold
buffers are what the real route adds. At 6 threads the route used 11 hours of processor time.

Clock tree
----------

The tree stage (``flow/openroad/row_cts.tcl``, 8 threads) started at the end of placement. Its log, which
OpenROAD writes in blocks, shows the tree and the pads; these figures are the stage's own, on placement
parasitics without derates, a tile being its pin's arrival plus the midpoint of its view's
``clock_tree_path`` arcs:

.. list-table:: F10 after the tree and each round of pads (ps)
   :header-rows: 1

   * - Point
     - Strip registers at SS, min / mean / max
     - Tiles at SS
     - Strip registers at FF, min / mean / max
     - Tiles at FF
   * - tree, before pads
     - 115.6 / 433.1 / 586.9
     - 566.5 to 567.7
     - 67.4 / 255.2 / 354.4
     - 345.2 to 346.3
   * - after round 1 (973 pads)
     - 509.6 / 590.6 / 649.3
     - 588.7 to 589.9
     - 311.3 / 342.0 / 381.5
     - 356.6 to 357.7
   * - after round 2 (116 pads; round 3 added none)
     - 513.9 / 601.8 / 652.8
     - 589.3 to 592.2
     - 313.2 / 347.3 / 383.2
     - 357.0 to 358.5

The trunk of ``core_clk`` has 42 pins with 619 ungated registers on 8 taps, and the strip has 285 clock
gates. Before repair the worst gate enable is again crossbar column 0's, at -355.0 ps
(``gen_column[0].u_xbar/u_gate.u_icg/ENA``, required 1,151.7 ps, arrival 1,506.7 ps; F1 read -276.6 ps
there). As F1's record says, that enable ORs the allocator's grant from the middle of the row, and the gate
sees its clock a whole tree ahead of its registers; sizing cannot give back that time, and the RTL change
that F1 named (an enable from a register beside the gate) has not been made.

At landing the stage had spent more than 4 hours in its setup repair (``repair_timing -setup``, 100 passes
at most; F1's took about an hour), with nothing new in its log, and no tree-stage database had been written.

Where the tree stage's repair starts
------------------------------------

To see what the repair works on, a copy of the tree stage ran beside it at 4 threads, with a ``write_db``
added before ``repair_design`` (an uncommitted copy of ``flow/openroad/row_cts.tcl``). Its tree and pads
printed the same figures as the stage's own. Its setup repair starts at -318.4 ps over 2,380 endpoints
(end TNS -121.8 ns). OpenSTA on the copy's database before repair, both corners loaded, placement
parasitics, SS, counts 1,907 failing endpoints (-102.9 ns), grouped here by the unit of the endpoint and
of the start point:

.. list-table:: Failing endpoints before the tree stage's repair (ps)
   :header-rows: 1

   * - Endpoint
     - Start
     - Endpoints
     - Worst
     - Sum
   * - crossbar column registers
     - tiles 0, 7, 6, 1
     - 1,041
     - -118.8
     - -69,679
   * - allocator
     - allocator
     - 120
     - -136.8
     - -12,458
   * - register file
     - AXI slave
     - 166
     - -130.2
     - -8,372
   * - AXI slave
     - register file
     - 38
     - -95.7
     - -2,404
   * - tiles' inputs
     - ``spine_in_*`` ports
     - 444
     - -28.5
     - -4,724
   * - clock gate enables
     - columns, AXI slave, tiles 0 and 7, register file
     - 11
     - -383.1
     - -1,599
   * - crossbar column registers
     - ``spine_out_credit``, ``spine_out_rx_ready``
     - 21
     - -189.4
     - -2,039
   * - others (merge unit, global link level registers, allocator, tiles' inputs from the strip)
     - tiles, columns, ``glv_in``
     - 66
     - -117.5
     - -1,632

The largest class is the lane broadcast: each tile's ``xb_flit`` goes to the lane registers of all eight
columns. From tile 0 to column 5 the tile's clock-to-output is 604.9 ps (its own tree included), and the
wire takes twelve ``BUFx3``, ``BUFx4`` and ``BUFx4f`` repeaters, 464.6 ps from the tile pin to the column's
AND-OR select; the path ends at -117.3 ps. Most of these endpoints start at the end tiles (532 at tile 0,
377 at tile 7, 122 at tile 6, 10 at tile 1), the farthest from the middle of the row. The worst path from
the AXI slave into the register file starts at its request address register (``u_axi/request_addr[10]``)
and ends at the register file's counter gate (``u_regs/u_gate_count``, -169.4 ps).
