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
running at the first landing.

Second part: global route to the ECO stage
------------------------------------------

The global route that was running at the first landing was stopped when the machine ended all runs. On the same
machine, with the build folder kept, ``make final-row FLOW_THREADS=14`` went on from the hold stage's saved
database (``cts.odb``); make redid no earlier stage at either level.

.. list-table:: F12 from the global route on (14 threads)
   :header-rows: 1

   * - Stage
     - Time
     - F12
     - F11
   * - global route
     - 34 minutes, with the stage's reports 37
     - no overflow after the congestion iterations; 98,006 nets, 2,140,076 um; SS setup -132.0 ps (TNS
       -43,236.5 ps), hold +0.4 ps at SS and -15.2 ps at FF (TNS -1,081.8 ps), 7,524 pins over the slew limit
       (``reports/grt_func.txt``)
     - equal
   * - detailed route
     - 2 h 18 minutes (router's elapsed time 2 h 12 min 38 s), peak 32.3 GB
     - 0 violations after 30 iterations (9,848 after the first); 1,237,301 vias; antenna check: no net
     - equal
   * - extraction
     - 2 minutes
     - ``route.spef``
     - 10 minutes on the earlier machine
   * - ECO repairs
     - 29 minutes
     - before: setup SS -158.8 ps, hold SS -49.9 ps, hold FF -36.5 ps, 9,919 pins over the slew limit;
       electrical repair 3,680 nets (2,609 buffers, 488 resized); FF hold 1,308 endpoints, 1,541 buffers, to
       +6.0 ps; SS hold 108 endpoints under 6 ps, one ``BUFx2`` each; setup 1,690 endpoints, 3,752 resized
       (3,284 Vt swaps), 82 buffers; after: setup SS -111.3 ps (end TNS -41.9 ns over 1,160 endpoints), hold
       SS -23.7 ps, hold FF -3.6 ps, 1,294 pins over the slew limit; legalized with no failure; 4,167 cells
       resized or moved, 4,340 added, 16,234 nets to route again
     - equal
   * - ECO global route
     - 8 minutes (routing 6 min 46 s)
     - the 16,234 changed nets around the kept wires at no layer adjustment: no overflow
     - F11's probe: no overflow in 12 minutes

Hold at the slow corner on the routed wires
-------------------------------------------

A probe outside make (OpenSTA in OpenROAD, one thread, ``route.odb`` with ``route.spef``, slow corner only
under its own derates, functional constraints) grouped the slow-corner hold misses before the ECO's repairs.
Of 54 endpoints under 0 ps, 31 are one class:

.. list-table:: Slow-corner hold misses on F12's routed database before the ECO (probe)
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Start and end
   * - 27
     - -49.9
     - ``u_axi/request_wdata[*]`` (``axi_clk``) to ``u_regs/apply_wdata[*]/D`` (``core_clk``)
   * - 4
     - -30.5
     - ``u_axi/request_wstrb[*]`` to ``u_regs/apply_wstrb[*]/D``
   * - 22
     - -23.7 to -0.5
     - scan inputs (``SI``) of register file, crossbar and allocator flops, from the flops before them in the
       chain
   * - 1
     - -5.0
     - the output port ``spine_out_valid`` of one crossbar column

The worst path, ``u_axi/request_wdata[22]`` to ``u_regs/apply_wdata[22]``, has 154.3 ps of data path, and its
capture clock arrives 197.6 ps after its launch clock: ``axi_clk`` reaches the AXI slave's flop at 510.1 ps
through the slave's clock gate, while ``core_clk`` reaches the register file's flop at 707.7 ps through the
register file's access gate (``u_regs/u_gate_access``, 405.3 ps) and a stage gate below it (``_26128_``,
630.7 ps). That flop's branch is about 47 ps later than the latest ``core_clk`` sink on the global route's
parasitics (660.9 ps). The ECO's single ``BUFx2`` per endpoint gives about 17 ps; the cause is the tree's
balance of the register file's gated branch against the AXI slave's, which the next tree stage has to
address (or the hold repair has to add more than one cell on these 31 endpoints).

What failed or went unchecked
-----------------------------

The ECO's detailed route began from the changed nets' global route at 00:33 UTC and failed at 01:45 UTC. Its
first iteration took 31 minutes and left 98,621 violations, almost three times the 34,398 that the full
detailed route's first iteration left; its second left 13,855 (9,848 in the full route). Three and a half
minutes into its third iteration, at 12,824 violations, the router stopped with ``[ERROR DRT-1231] Pin
u_regs/count\[168\]$_SDFFE_PN0P_/SE does not have access point`` and make failed (``5_4_eco_route.log``). That
pin is the scan enable of a register file flop that the ECO left alone: a probe on ``route.odb`` and
``5_3_eco_grt.odb`` (OpenROAD, the flop and every cell within 1 um of it) finds the same master, place and
orientation for the flop and the same 28 neighbours in both, and its scan enable net keeps its wires. The
router's stop therefore falls on a pin that the ECO did not touch. The row top therefore has no ECO-routed
database, fill, GDS, final timing, sign-off run, flat timing or project checks on the final row. Since commit
dc5c52b the ECO keeps a database after each of its sessions, so the next run of ``make final-row`` starts at
the ECO's detailed route from ``5_3_eco_grt.odb``; without a change to that stage it would stop in the same
way. The many first-iteration violations have a likely cause that was not checked against their places: at no
layer adjustment the ECO's global route fits the changed nets into what the kept wires leave of each gcell and
reserves nothing for the detailed router.