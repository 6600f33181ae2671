Integration notes
=================

A router of the group switch contains eight copies of the row, one for each row of its 64 ports. Each row connects to the link layer of its eight ports on its south edge, to the column spine on its north edge, and to the clocks, resets, level vector, register bus and scan on its west edge. The row is about 800 x 200 um, with the core clock pin in the middle of the north edge (Physical design, section Pins). These notes give what the chip must provide to a row and what it receives.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Pin
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - the chip's core clock
     - north edge, middle
   * - ``axi_clk``
     - 1,886 ps
     - ``core_clk`` divided by 2 at the chip's clock generator, rising edges aligned
     - west edge

In scan shift, both ports carry the 100 MHz shift clock.

The row's timing assumes that each rising edge of ``axi_clk`` reaches its pin together with the coinciding edge of ``core_clk`` at its pin. The paths between the two clocks lie inside the row and are not part of its Liberty view, so the chip's clock tree must deliver both pins with the same latency, and the chip must time those paths flat (see Flat timing).

Inside the row, ``core_clk`` reaches the registers about 400 ps after the pin at SS. The outside delays below count from the mean clock arrival at the row's registers, so the chip must clock the link partners, the column spine and the level vector registers balanced to that arrival.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside delay, in and out
   * - Port links
     - ``port_in_*``, ``port_out_*``
     - south
     - ``core_clk``
     - 425 ps
   * - Column spine
     - ``spine_out_*``, ``spine_in_*``
     - north
     - ``core_clk``
     - 520 ps
   * - Level vector
     - ``glv_in``, ``glv_out``
     - west
     - ``core_clk``
     - 470 ps
   * - Register slave
     - ``s_axi_*``
     - west
     - ``axi_clk``
     - 943 ps
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``
     - west
     - own clock
     - 470 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - ``core_clk``, bit 36 ``axi_clk``
     - 100 ps

The first four budgets are the specification's. Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF. Minimum delays are 0 ps.

Resets
------

Both resets are active low and synchronous to their own clock. What each does alone is given in the specification, section Clocks and resets.

The eight rows of a router, the link-layer partners of all 64 ports and the column spine form one reset group, and their core resets are asserted together. The spine keeps credit counters towards every row's egress and holds credits from every row's allocator, so a reset of one row with the spine would leave the other rows' loops with the spine at mismatched counts (review findings R7 and R17). A credit sender restarts at zero credits and a receiver restarts owing its full buffer depth. If the row were reset alone, an egress whose partner had returned all 32 credits of a VC would restart at zero while the partner had none left to return, and that VC of the link would stop for good. In the other direction, the ingress would return 32 new credits to a partner still holding up to 32, which could then send 64 flits into a 32-flit queue.

The ends of a loop may leave reset in different cycles. Each loop carries a ready bit from each end, and a receiver returns credits only once the sender's ready is high (specification, section Links and credits). Partners and the spine must follow the same rule towards the row's ``port_out_tx_ready`` and ``spine_out_tx_ready``, and must hold their credit counts at zero while ``port_in_rx_ready`` or ``spine_in_rx_ready`` is low. As receivers they must keep their own ready high in every cycle in which they send a credit, and send the ready and the credits to the row through the same number of registers. After the reset each receiver returns its full depth one credit a cycle from its count of credits owed, interleaved with the credits of departing flits, so no credit is lost to a collision (review finding R8).

After a core reset, software writes the configuration and then sets ``CONTROL.ENABLE``. Until then the row returns no credits on its ports and forwards none to the spine, so no flit is accepted or routed on cleared configuration.

An AXI reset drops a transaction in progress without a response, so the AXI master must be reset with ``axi_rst_n``.

Port map
--------

Tile ``t`` of the row at position ``r`` in its router is switch port ``8r + t``, the port number that head flits and the routing registers use. Tile ``t`` and column ``c`` own the slice ``[W*t + W-1 : W*t]`` of a row bus whose width per tile is ``W`` (Interface description, section Row ports).

.. list-table:: Connections
   :header-rows: 1

   * - Row ports, slice ``t`` or ``c``
     - Connect to
   * - ``port_in_valid``, ``port_in_flit``, ``port_in_side``, ``port_in_credit``, ``port_in_tx_ready``, ``port_in_rx_ready``
     - receive side of the link layer of port ``8r + t``
   * - ``port_out_valid``, ``port_out_flit``, ``port_out_side``, ``port_out_credit``, ``port_out_tx_ready``, ``port_out_rx_ready``
     - transmit side of the link layer of port ``8r + t``
   * - ``spine_out_valid``, ``spine_out_flit``, ``spine_out_side``, ``spine_out_row``, ``spine_out_credit``, ``spine_out_tx_ready``, ``spine_out_rx_ready``
     - column ``c`` of the spine, entry from row ``r``
   * - ``spine_in_valid``, ``spine_in_flit``, ``spine_in_side``, ``spine_in_credit``, ``spine_in_tx_ready``, ``spine_in_rx_ready``
     - column ``t`` of the spine, exit into tile ``t`` of row ``r``

Column ``c`` of the spine joins ``spine_out`` slice ``c`` of the eight rows to ``spine_in`` slice ``c`` of the eight rows and delivers each flit to the row named by its ``spine_out_row``. ``spine_out_credit`` returns one credit for each slot that the spine frees in its buffer for that column and VC, and the row starts with none. The spine sends into ``spine_in`` slice ``t`` only against the credits of the link partner of port ``8r + t``, which the row forwards on ``spine_in_credit``. To keep one flit per cycle on a column and VC, the spine's buffer must cover the whole credit loop, from the row's grant through the spine and back to the row's allocator.

Routing configuration
---------------------

Which ports of a router are terminal, local and global ports is configuration. Each row holds its own copy in its register file (Interface description, section Register map), and software writes all eight rows of a router.

.. list-table:: Routing registers
   :header-rows: 1

   * - Register
     - Holds
     - In the eight rows
   * - ``ROUTER``
     - own group and router ID
     - alike
   * - ``BIAS``, ``FADE``
     - route bias and fade interval
     - alike
   * - ``GLOBAL_PORT[j]``
     - port of the router's global link ``j``, ``j`` from 0 to 15
     - alike
   * - ``LOCAL_PORT[r]``
     - port of the router's local link to router ``r``
     - alike

Ports named in neither ``LOCAL_PORT`` nor ``GLOBAL_PORT`` are terminal ports.

A router has one local link to each other router of its group, ``TABLE_ENTRIES/16 - 1`` in all (11 at 192 entries), and the eight rows share them. A head for router ``r`` that enters in any row crosses the column spine to the row of ``LOCAL_PORT[r]``. A table learns the levels of router ``r`` from heads that arrive on the link from ``r`` in its own row and, through the egress's spine records, from heads of ``r`` that leave through its row (specification, section Merge sharing). The earlier rule of a local link to every router in every row would take ``8 x 11 + 16`` ports at 192 entries and cannot be met, so it is not used (review finding R15).

Every column must hold ports of one kind: global, local or terminal. Output VC ownership and spine credits are kept per column and VC, and the spine's buffer for a row, column and VC is one channel of the channel dependency graph, shared by the eight ports of that column. With one kind of port in a column, that buffer carries a single class of channel, and the order of channels in the specification (section Route choice) still holds. If a local and a global port shared a column, first local hops and first global hops would wait on the same buffer and credits on VC 0, and two routers could deadlock (review finding R16). A terminal port in a column with a global or local port closes a cycle in the same way, because traffic to terminals also uses VC 0. At 192 entries the layout is two global columns, two local columns (11 ports, 5 unused) and four terminal columns.

Level vector
------------

``glv_in[3j+2:3j]`` is the level of the router's global link ``j``. That link is port ``GLOBAL_PORT[j]``, say ``8r + t``, and row ``r`` reports the level of that port on ``glv_out[3t+2:3t]``. The chip assembles the 48-bit vector from the ``glv_out`` slices of the 16 global ports and drives the same vector into ``glv_in`` of all eight rows. The assembly follows ``GLOBAL_PORT``. Where the system's cabling fixes the global ports it is plain wiring, and otherwise a selector that software sets alike.

A ``glv_out`` pin is valid 473 ps after the clock (943 ps less its 470 ps outside delay), and a ``glv_in`` pin is needed 470 ps after it, so a direct wire from one row to another does not close in a cycle. The assembly must hold one register stage, which both budgets meet.

Power
-----

The row has one supply pair, ``VDD`` and ``VSS``. M8 and M9 carry power only, and the row's supply pins are its M9 straps under the bump sites.

The bump sites lie on a 50 um pitch over the row, at x = 25 + 50i um (i from 0 to 13) and y = 25 + 50j um (j from 0 to 4) from the row's south-west corner, which are the sites that the 716.9 x 239.5 um row holds. ``VDD`` takes the sites where i + j is even and ``VSS`` the others, 35 each. The row's M9 straps run north to south in pairs every 10 um, with a pair centred on each column of sites, so that a pad of up to 16 um lands on at least one strap of each supply. Sign-off feeds each supply at three points 6 um apart along each of its straps under each pad (``signoff/dfly_row.bumps.toml``, written by ``flow/python/bump_sources.py`` from the row floorplan, which ``make check-bumps`` compares with the committed copy). Of the specification's 3% of static IR drop, 2.0% is allowed from the bumps to the tiles and 1.0% inside a tile (Physical design, section Power grid). Neither share includes the drop above the bumps, which belongs to the chip. The 24 macros count 1.5 mW each in these figures, an estimate on the abstract macro model.

Scan
----

The row has 37 scan chains. In shift, both clock ports carry the shift clock and ``scan_en`` is high. ``scan_en`` is the scan enable of every flop and the test enable of every clock gate, and must be low in functional operation. Flops are ``SDFH`` without asynchronous reset. No chain crosses a tile boundary or a clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - ``4t`` to ``4t+3``
     - the four chains of tile ``t``
     - ``core_clk``
   * - 32 to 35
     - the row top's chains
     - ``core_clk``
   * - 36
     - the register slave's chain
     - ``axi_clk``

Chain lengths follow from scan insertion and are reported by the scan shift simulation.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout, for the tile and for the row.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Note
   * - GDS
     - the row's GDS references the tile's
   * - LEF abstract
     - pins, obstructions and supply pins (tile up to M6, row up to M9)
   * - Liberty at SS, TT and FF
     - each corner written in a separate run, on that corner's cells, without a driving cell on the clock port and without the grade
   * - Netlist
     - final, with scan
   * - SPEF
     - one extraction, since the kit has one set of RC rules
   * - SDC
     - ``func`` and ``shift``, as the final timing reads them at SS
   * - Grade set-up script
     - ``flow/grade/grade.py``, to be run on the chip's copy of the kit
   * - Reports
     - per-layer clock wire report and idle power report

The Liberty views are written one corner at a time because, with several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the next level. They are written without a driving cell on the clock port because the timing model would count its delay into every arc.

The views carry no aging or clock-path derate. OpenSTA's timing model leaves derates out of its arcs, and at the next level ``set_timing_derate -cell_delay`` scales a view's clock-to-output arcs but not its setup and hold arcs. Timing on the tile's view therefore checks each tile input without the late data and early clock derates, and each hold check there without the late clock derate. The grade across the tile boundary is applied by timing the row flat with both final netlists and their parasitics under the grade (``scripts/flat_timing.tcl``, part of ``make signoff``), and the chip must time its partitions' boundaries flat in the same way (see Flat timing).

Flat timing
-----------

Sign-off of each level does not time the hierarchy flat, and the row is timed with the tile's Liberty view, which leaves out paths inside the tile. The chip must time the following flat, at SS and FF with the grade loaded:

* The paths inside the row between ``axi_clk`` and ``core_clk``, with the chip's tree to both pins.
* The paths between the row's ports and the chip's registers (link layer, column spine, level vector assembly, AXI master), with the chip's clock arrival.
* Setup and hold across the tile boundary with the grade, which the tile's view leaves out, and hold at FF there, since a block's hold can read a few picoseconds worse flat than alone.
* ``core_clk`` skew across the hierarchy.

``scripts/flat_timing.tcl`` times the row alone in this way, in both modes at SS and FF: setup and hold across the tile boundary and over the whole row, and the ``core_clk`` skew.

A flat run reads each level's final netlist, links the chip, and reads each level's SPEF, the tile's once for each instance (``-path u_tile_0`` to ``u_tile_7``).
