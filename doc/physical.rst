Physical design
===============

The row is built in two levels. The port tile ``dfly_tile`` is hardened once and placed eight times in the row top ``dfly_row``, which adds a strip along the north side for the allocator, the crossbar, merge sharing, the level vector and the register slave. Sign-off is at SS (0.63 V, 100 C) with the long-life grade on top of OCV.

The figures in this document are planning figures taken from the kit's data. None of them is a measurement. The check that measures each one is named beside it, and measured values go into the run records.

Levels and names
----------------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Routing layers
     - Sign-off configuration
   * - Row top
     - ``dfly_row``
     - 1
     - 16,000 of its own
     - M1-M7
     - ``signoff/dfly_row.toml``
   * - Port tile
     - ``dfly_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``), one GDS, all R0
     - 25,000 each
     - M1-M6
     - ``signoff/dfly_tile.toml``
   * - SRAM macro
     - ``fakeregfile_128x64`` in ``ram_1r1w_128x64``
     - 3 per tile, 24 in the row
     -
     - M1-M4 (obstruction)
     - a macro entry at both levels

Each configuration includes the specification's limits for its level (``signoff/dfly_row.limits.toml`` and ``signoff/dfly_tile.limits.toml``). The row is described by ``design.json`` and the tile by ``designs/dfly_tile.json``. The row is timed with the tile's Liberty view and simulated with the tile's RTL. M8 and M9 carry power only.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Declared as
   * - ``core_clk``
     - ``core_clk``, north edge of the row, middle
     - 943 ps
     - 10 ns
     - clock on its port
   * - ``axi_clk``
     - ``axi_clk``, west edge of the row
     - 1,886 ps
     - 10 ns
     - generated clock of ``core_clk`` on its port, divided by 2 in ``func`` and by 1 in ``shift``

The chip's clock generator divides ``axi_clk`` from ``core_clk`` with rising edges aligned, so the paths between the two clocks are ordinary synchronous paths and no clock is asynchronous. Because ``axi_clk`` enters on its own port, the register slave's ports are timed to the divided clock at the boundary. The setup uncertainty is 28 ps and the hold uncertainty 8 ps for both clocks in both modes. The tile has ``core_clk`` alone.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Used by
     - ``scan_en``
   * - ``func``
     - sign-off
     - held at 0 by case analysis, so scan flops capture D and clock gates follow their own enables
   * - ``shift``
     - sign-off
     - free, with an input delay against the shift clock
   * - flow
     - placement, clock tree and repair, at the ``func`` periods
     - free

``scan_en`` drives the scan enable of every ``SDFH`` flop and the test enable of every clock gate. OpenSTA sees a gate whose test enable is held at 1 as passing no rising edge, so holding ``scan_en`` at 1 in ``shift`` would leave about 85% of the registers untimed and without hold repair (review finding R6). Left free, every register stays timed in ``shift``, and ``scan_en`` no longer holds one value in every mode, which sign-off rejects for an inserted enable. The flow's own constraint set also leaves it free, so that shift paths are repaired for hold during placement and clock tree synthesis. The constraints are kept per level and mode under ``constraints/``, with the port budgets of each level in one file that every mode reads.

Grade
-----

The grade set-up script (``flow/grade/grade.py``) runs at build time on the installed kit. It checks each corner's supply and temperature against the kit's Liberty files and writes the derates and transition limits as one SDC per corner, the layer settings per level, and a run-time copy of the macro's Liberty.

.. list-table:: Derates, early and late
   :header-rows: 1

   * - Corner
     - Data-path cells
     - Clock-path cells
     - Nets
     - Macro (typical-only view)
   * - SS, 0.63 V, 100 C
     - 0.95, 1.09
     - 0.93, 1.11
     - 0.95, 1.05
     - 0.90, 1.14
   * - TT, 0.70 V, 25 C
     - 0.95, 1.05
     - 0.95, 1.05
     - 0.95, 1.05
     - 0.90, 1.10
   * - FF, 0.77 V, 0 C
     - 0.95, 1.05
     - 0.95, 1.05
     - 0.95, 1.05
     - 0.90, 1.10

OCV is 5% at every corner. At SS the aging derate adds 4% late on every cell delay, and clock-path cells carry a further 2% early and late. The kit ships a single Liberty view of ``fakeregfile_128x64``, characterized at 0.7 V and 25 C, so it is read at every corner with a 10% derate, and at SS with the aging derate on top. Its read access of 218 ps becomes 249 ps late at SS, and every timing figure that includes the macro is an estimate.

The maximum transition is 80 ps on signal nets and 40 ps on clock nets. Synthesis maps to RVT and LVT cells, with LVT flops. The row top's placement and repairs may also swap cells to SLVT, which took the allocator's loop about 100 ps closer to the period (runs P14 and P15). The specification caps SLVT at 25% of cells, and ``scripts/design_stats.py`` reports the share at each level.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signal nets
     - Clock nets above the leaf level
     - Clock wire estimate
   * - Tile
     - M2-M6
     - M5-M6
     - M5
   * - Row
     - M2-M7
     - M6-M7
     - M6

M1 holds only cell pins and rails. The flow estimates clock wire on the trunk layer because the platform's default clock wire (about 51 ohm/um) is far more resistive than M5 (about 19 ohm/um) and would inflate the tree. A per-layer clock wire report of each routed database shows the layer rule.

The kit's macro view charges 1.345 pJ on each edge of both macro clocks, about 5.7 mW per macro at 1.06 GHz, and sign-off adds the specification's 1.5 mW per macro on top of the view's own power (review finding R11). The grade script therefore writes a copy of the view without its internal power and leakage, and the flow and sign-off read that copy, so each macro draws 1.5 mW. Every power and IR figure of the tile and the row rests on this abstract model and is an estimate.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile's core is sized from its first synthesis. Scan, the clock tree and repair add about 30% to the cell area between synthesis and routing, so the standard-cell area of the core is 1.3 times the synthesized cell area divided by the specification's 53%. Utilization is measured on the routed tile as standard-cell area (taps included, fill and decap excluded) over core area less macro area.

.. list-table:: Tile size
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Synthesized cell area
     - about 3,800 um²
     - 25,000 cells at about 0.15 um², replaced by the figure of the first synthesis
   * - Standard-cell area of the core
     - 9,320 um²
     - 1.3 x 3,800 / 0.53
   * - Macros
     - 843 um²
     - 3 x 8.36 x 33.6 um
   * - Core
     - 10,160 um², 87 x 116 um
     - height to width 4:3
   * - Die
     - about 90 x 120 um
     - core and a margin of 1.08 um (four rows) on each side

The floorplan script (``flow/openroad/tile_floorplan.tcl``) computes the outline from the synthesized netlist with these factors. ``scripts/check_floorplan.py`` holds the placed tile to its utilization, keep-outs, pin sides and macro orientation in CI, and the utilization script measures the routed tile.

Row outline
~~~~~~~~~~~

.. list-table:: Row size
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - Width
     - 1.08 um core margin, 6 um end, eight tiles of 80.84 um, seven channels of 8 um, 6 um end, 1.08 um core margin
     - 716.9 um
   * - Height
     - 1.08 um core margin, 6 um south band, tiles of 107.19 um, 4 um gap, 120 um strip, 1.08 um core margin
     - 239.5 um

The outline is 2.99:1, short of the specification's near 4:1, and is listed as a miss in the sign-off pending list. The strip's height is set by its horizontal wiring (see Strip wiring) and the width by the tiles. The same parts with the tile turned on its side (107.19 um wide, 80.84 um tall) would give 927.7 x 213.0 um, about 4.4:1, if the tile's macros and pins fit that shape. The channels between tiles hold no rows and no cells, up to the foot of the strip. Cells left in the centre channel made its 6 um mouth the row's only global-route overflow (run F15). The channels' 8 um stay 4 um below the specification's 12 um, so that the tile can grow by 4 um without moving the row's outline. The south band holds the buffers of the link ports (282 a tile, 2,256 in all, about 3% of the band's area), each under its tile pin so that the wire from row pin to tile pin stays short and straight. The spine ports' registers and buffers sit in the column regions along the north edge (see Placement regions). The 4 um gap keeps the strip's cells clear of the tiles' north pins. ``scripts/check_floorplan.py`` holds the placed row to this plan (``make flow-check-row``, part of ``make signoff``) and fails an outline outside 3.5:1 to 4.5:1.

Strip wiring
~~~~~~~~~~~~

The strip's height is set by its horizontal wiring. The row top's cells fill only about 6% of it. Each column multiplexer takes all eight crossbar lanes, so all lanes cross every vertical cut of the strip. The busiest cut is at the edge of the allocator in the middle, where the request, grant and merge buses of four tiles cross as well.

.. list-table:: Wires across the cut beside the allocator
   :header-rows: 1

   * - Bus
     - Count
     - Wires
   * - Crossbar lanes
     - 8 x 140
     - 1,120
   * - Requests (``req_count``, ``req_entry``)
     - 4 x 124
     - 496
   * - Grants
     - 4 x 3
     - 12
   * - Offered merge records and acknowledges
     - 4 x 54
     - 216
   * - Shared merge record
     - 1 x 53
     - 53
   * - Configuration
     - 1 x 178
     - 178
   * - Level vector to the tiles, tile levels back
     - 48 + 4 x 3
     - 60
   * - Events
     - 4 x 6
     - 24
   * - Column selects and spine credits
     - 4 x 4 + 4 x 4
     - 32
   * - Tile scan chains
     - 4 x 8
     - 32
   * - Total
     -
     - 2,223

The logical buses alone give 2,223 wires. Repair and relay buffers split the lanes and buses into segments, and about 900 nets of the allocator itself lie across the cut, so at least 4,255 routed nets cross the cut at x = 391 um (run F1). After the router's 25% adjustment and the rails, M2, M4 and M6 give about 44 tracks per um of height, so the cut needs about 97 um. The 120 um strip gives about 5,300 tracks, so about a fifth of them stay free for detours. M2 is slower (about 0.8 ps/um buffered), so it suits the paths with the most slack, such as the configuration and scan buses (see Timing budgets). The global routing overflow of the row in the run table measures this figure. With the 120 um strip the bump array has five rows of sites (integration notes, section Power).

Macro placement
~~~~~~~~~~~~~~~

The three macros sit side by side in the north-west of the tile, starting at the core's west edge, with their tops 2.16 um below the core's north edge. They are placed MY, so the pins, which the view puts on its west edge on M4, face east towards the logic. East of each macro is a 4 um pin channel, a hard placement keep-out that leaves the channel to the wires. Macros and channels together take 37 x 34 um of the north-west quadrant (45 x 60 um).

Each macro has 212 signal pins along 32 um of its edge, one every third M4 track. The wires of the two western macros leave their channels southward on M3 and M5 (about 190 tracks in 4 um after the grid's M5 straps) and eastward on M6 over the macros (about 490 tracks over their height after the tile's M6 straps). The read data pins are the southernmost 9 um of the edge, nearest the request table and the lane register south of the macros. The macro inputs need about 50 ps of hold at every corner, so hold buffers stand at the channel mouths. Their area counts towards the specification's limit of 10% of cell area for hold buffers, measured by the project's hold-buffer script.

Pins
~~~~

.. list-table:: Row pins
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - South
     - ``port_in_*``, ``port_in_credit`` of tile ``t``
     - under the west half of tile ``t``
   * - South
     - ``port_out_*``, ``port_out_credit`` of tile ``t``
     - under the east half of tile ``t``
   * - North
     - ``spine_out_*``, ``spine_out_credit`` of column ``c``
     - above the west half of tile ``c``
   * - North
     - ``spine_in_*``, ``spine_in_credit`` of tile ``t``
     - above the east half of tile ``t``
   * - North
     - ``core_clk``
     - middle of the edge
   * - West
     - ``glv_*``, ``s_axi_*``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - within the height of the strip

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Count
   * - South
     - ``port_in_*`` and ``port_in_credit`` on the west half, ``port_out_*`` and ``port_out_credit`` on the east half
     - 282
   * - North
     - scan, ``core_rst_n``, ``tile_index``, ``cfg_*``, ``glv_*``, ``evt_*``, then ``req_*``, ``gnt_*``, ``merge_*``, then ``core_clk``, ``xb_*``, and ``spine_in_*`` with ``spine_in_credit``
     - 764

Tile pins alternate between M5 and M3 on their tracks and are spread evenly over their span, each group taking a share of the edge in proportion to its pin count. The north edge then carries about 8.5 pins per um against 48 vertical tracks per um. The tile has no pins on its east and west edges, which face the neighbouring tiles.

Placement regions
~~~~~~~~~~~~~~~~~

Two kinds of fenced region hold the row top's cells where their timing needs them. The middle region holds ``row_alloc`` and ``row_merge``, whose one-cycle loops must stay compact. It spans the lower 62.4 um of the strip, from 4 um above the tiles, which leaves the strip above it to the lanes. Its width is set after global placement, when timing-driven placement has added about 40% to the allocator's cells as buffers, so that those cells fill 45% of it. Repair then brings it to about 60%. Each column region is a band 2.7 um deep along the north edge above its tile and holds that column's ``spine_out``, spine credit and spine ready registers beside their pins, with the buffers and inverters on their single-fanout paths to and from the pins.

The other cells of the strip are not fenced. Timing-driven global placement puts the column multiplexers with their lane and select registers, the register file, the AXI slave, the level registers, the relay and copy registers and the reset registers. It gathers the column multiplexers near the middle of the strip, where the lanes of all eight tiles meet. Each lane register then drives its column's ``spine_out`` register in the next cycle, so the run back from the middle to the column's pins has a cycle of its own.

The placer does not see the regions. After global placement, each region's members are moved onto it in the order that global placement gave them. The middle region's members are spread evenly over it: they are ranked by height, and within each of 24 bands of rows by their position along the strip. Mapped without this spreading, they kept the placer's crowding, and legalizing moved them by up to 45 um and broke the allocator's loop. The cells of a crossbar column that lie in the middle region move above it, keeping their shape, scaled in height to the strip between the region and the column bands, and the other cells that lie in a region are mirrored across its nearest free edge. Until run F9 the column cells slid out sideways by the region's width towards their own column; the four west columns then landed on the register file beside the region, and the global route kept 16,115 of overflow there after 8 iterations (run F6), against none with the same global placement when they move up (run F9). The buffers that the column registers took along are removed and repair buffers those wires afresh. Repair buffers that land in a region join it before each legalizing.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - Strip, middle (fenced)
     - ``row_alloc`` and ``row_merge``
   * - Strip, north edge above each tile (fenced)
     - the ``spine_out``, spine credit and spine ready registers of that column
   * - Strip, elsewhere
     - column multiplexers, register file, AXI slave, level, relay, copy and reset registers, placed by timing-driven global placement
   * - Tile, north-west
     - macros and pin channels, with the request table and pointers of ``tile_buffer`` south of them
   * - Tile, south-west and centre
     - ``tile_ingress``, ``tile_merge``, ``tile_table``, ``tile_route``
   * - Tile, east side
     - ``tile_egress``

Clock trees
-----------

The tile tree starts at the ``core_clk`` pin on the tile's north edge. Each functional group (ingress datapath, table, buffer, egress) has its clock gate near the root, with stage gates below it, so that at idle only the fade timer and the trunk toggle. Above the leaf level the tree routes on M5 and M6. The tree builder would put the macros on a tree of their own and clock them well ahead of the flops around them, so the macros' clock pins are disconnected before tree synthesis and joined to the buffer unit's leaf level after it, each pin through a buffer of its own beside it: a macro clock pin takes 25 fF, and one ``BUFx12f`` for both pins of a macro reached 64.6 ps at SS.

The tree builder, the repairs and the hold buffers leave clock nets alone, and the tree as built had 213 clock pins over the specification's 40 ps at SS on placement parasitics, most of them at the outputs of ``ICGx1`` gates, whose drive equals that of ``ICGx2``. The tile's tree stage therefore resizes the driver of every clock net whose worst pin at SS is over 34 ps to the next stronger buffer or gate (``BUFx4`` to ``BUFx24``, ``ICGx1`` to ``ICGx8DC``), and splits a net whose driver is already the strongest: a copy of the driver takes the sinks of the far half. It does so after the tree, after the macro buffers and once more after the setup repair (``flow/openroad/clock_slew.tcl``). The ECO on the routed tile repeats it on extracted parasitics with a target of 38 ps. ``scripts/clock_transition.tcl`` measures the result at each corner and mode, since the sign-off command judges clock slew only at registers' clock pins against its own bar at TT, and OpenSTA's slew check in these sessions does not report clock pins over the SDC's clock-path limit. On the routed tile of run T11 no clock pin is over 40 ps at any corner (worst 34.60 ps at SS), where the tile before this repair had 403 pins over at SS and 7 at TT. The repair widened the tree's spread at SS from 67.8 ps to 80.6 ps in the final report, and the ECO repairs setup 10 ps clear because routing its changed nets again cost 8 ps on T10.

The row tree starts at the ``core_clk`` pin in the middle of the north edge. It is a balanced tree of three levels on M6 (horizontal) and M7 (vertical) that gives each of the eight tile clock pins the same wire length of about 420 um, and it also feeds the strip's register groups. Each tile branch is balanced against the tile's own insertion delay, so that tile registers and strip registers see the same arrival. The crossbar columns and the register file have their gates near the root of their branches.

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - Part
     - Length
     - Delay
   * - Row root and trunk to a tile clock pin
     - 420 um
     - 170 ps
   * - Tile trunk to the farthest group gate
     - up to 180 um
     - 80 ps
   * - Group gate and stage gate
     -
     - 80 ps
   * - Leaf clusters
     -
     - 85 ps
   * - Total
     -
     - 415 ps

Clock wire is taken at about 0.4 ps/um on M6 and M7 and 0.5 ps/um on M5, for LVT buffers spaced for the 40 ps transition limit, with the clock-path derate at SS. Insertion at SS is planned near 400 ps. Sign-off reports each level's own latency (``clock_latency_ns``), and ``scripts/flat_timing.tcl`` reports it over the flat row.

A group gate sees its clock about 225 ps before the registers do, so its enable path, launched at the registers' arrival and captured at the gate's, has about 720 ps instead of 943 ps. Enables of group gates come straight from a register for this reason. In the row top, a gate whose enable would come from the far tiles is left out: the allocator's input registers are gated per tile by their own load enables alone, the merge unit's control registers run ungated, and so do the allocator's spine credit registers and the first grant delay register of each crossbar column (specification, section RTL freeze). With shared gates on them, run C2 missed setup at the allocator's input gate by 322 ps and at the merge gate by 288 ps, because a request from tile 0 crosses about 350 um of wire before the OR over the tiles. The specification's target of 85% of flops behind clock gates is measured by the project's gating script, and idle power against full load by the project's idle power script, from sign-off power on the ``idle`` and ``workload`` testbench runs.

Skew
~~~~

The skew figure is the spread of ``core_clk`` arrival over every register and macro clock pin of the flat row, at SS and FF, with extracted parasitics and without OCV or aging derates. The derated spread is reported beside it. ``scripts/flat_timing.tcl`` measures both, because sign-off's own skew figure counts only the registers of one level.

The derates are left out of the figure because they alone would use most of the specification's 100 ps (review finding R12). Of about 415 ps of insertion, only the row's root buffer (about 20 ps) is shared by all sinks. The unshared clock cells (about 315 ps) spread by 18% between early and late derate, 57 ps, and the unshared wire (about 80 ps) by 10%, 8 ps. That would leave 35 ps for real imbalance, against the 25 to 84 ps that the review gives for gated branches on this kit. Setup and hold checks apply the derates in full, so the skew figure does not count them again.

.. list-table:: Skew budget, without derates
   :header-rows: 1

   * - Part
     - Budget
     - Measured by
   * - Spread within a tile
     - 50 ps
     - sign-off ``clock_skew_ns`` of the tile
   * - Spread between tile clock pins after balancing
     - 20 ps
     - ``scripts/flat_timing.tcl``
   * - Strip register groups against the tiles' mean
     - 30 ps
     - ``scripts/flat_timing.tcl``
   * - Across the hierarchy
     - 100 ps
     - ``scripts/flat_timing.tcl``

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Supply pins
   * - Tile
     - M1 and M2
     - M5 (0.12 um wide) and M6 (0.288 um wide), both at a 5.4 um pitch, and M5 at a 2.16 um pitch over the macros, joined to their M4 rails
     - the M6 straps
   * - Row
     - M1 and M2 in the strip and the bands
     - M5 (0.12 um wide) at a 5.4 um pitch and M6 (0.288 um wide) at 10.8 um over the strip and the bands, M7 (0.544 um wide) at 10.8 um over the whole row, joined to the tiles' M6 pins, then M8 and M9 for power alone, 2 um wide in pairs every 6 um and 10 um
     - the M9 straps at the bump sites

Taps are placed every 25 um, inside the kit's 30 um. The static IR-drop limit of 3% is shared between the levels, because the tile's current also passes through the row's grid and the drops add.

.. list-table:: IR-drop split
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Path
     - Measured by
   * - Tile
     - 1.0%
     - 7 mV
     - tile M6 pins to cell rails and macro pins
     - sign-off ``ir`` of the tile, fed at its M6 pins
   * - Row
     - 2.0%
     - 14 mV
     - bumps to tile M6 pins and strip rails
     - sign-off ``ir`` of the row, fed at the bump sites

Sign-off computes power and IR drop at the typical corner, so the shares are given at 0.70 V. The bumps stand on a 50 um pitch over the row, 14 columns by 5 rows, with VDD and VSS alternating in a checkerboard (the integration notes give the sites). A tile of 90 x 120 um lies under about four sites, two of each supply, so most of a tile's current comes down from the bumps above it rather than along M8 and M9. M9 is thin, so each bump feeds the M9 straps under its pad at several points rather than one.

The row's drop is set mostly in M8 and M9 and in the rails' path up to M5. With single 1.6 um M8 and M9 straps every 25 and 50 um and M5 at 10.8 um, the routed row read 3.48% (run F16). On that database, M8 and M9 in 2 um pairs every 6 and 10 um (2 um is the deck's widest) read 2.20%, and M5 at 5.4 um as well 1.46%. M6 at 5.4 um instead of M5 did as well, but M6 carries the strip's horizontal wiring, so the denser straps go on M5. The macros draw 4.5 mW a tile and 36 mW in the row, an estimate on the abstract macro model. Standard-cell power comes from sign-off power on the ``workload`` run.

Timing budgets
--------------

A path across the tile boundary starts at a register on one side and ends at a register on the other within one 943 ps cycle. The setup uncertainty of 28 ps is counted once on such a path, so the two sides share 915 ps. The tile's port constraints give the row's side as the input delay of an input and the output delay of an output, and the tile's side has the rest. The row's side is the time spent outside the tile in the row. For the link and spine ports it is the specification's outside delay plus the row's port buffer and wire. For the other ports it is mainly the wire in the strip, with the clock-to-output of the strip register that launches an input or the setup of the one that captures an output, and any logic of the row between that register and the tile pin. Each budget is rounded up to 5 ps. The delays count from the mean clock arrival at the registers, which the row tree makes the same in tile and strip. Minimum delays are 0 ps, so each side repairs its own hold.

.. list-table:: Planning figures at SS, derated
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Buffered wire
     - 0.65 ps/um
     - M4 (20 ohm/um and 0.19 fF/um in the kit's RC table) with ``BUFx6f`` repeaters about 80 um apart, as the 80 ps transition limit allows
   * - Clock to output
     - 50 ps
     - strip register driving a repeater, as the port constraints take it. The kit's ``SDFHx4`` LVT gives 55 to 61 ps at SS before derates (20 ps clock transition, 3 to 6 fF).
   * - Setup
     - 15 ps
     -
   * - Logic level
     - 35 ps
     - two-input gate at a fan-out of three
   * - Port buffer and band wire
     - 35 ps
     - ``BUFx2`` and about 10 um
   * - Spine crossing
     - 70 ps
     - one buffer and about 75 um across the north band and the strip
   * - Column multiplexer
     - 50 ps
     - 8:1, selected by the delayed grant
   * - Merge select
     - 60 ps
     - round-robin choice of one offered record from eight tiles

The distances follow from the floorplan above. A pin of tile 7 is about 760 um from the west end of the strip. The allocator and the merge sharing registers sit in the middle of the strip, about 390 um from the pins of tile 0 or tile 7. The lane is budgeted for the run from tile 0 to the multiplexer of column 7, about 690 um, although placement puts the multiplexers nearer the middle. The lane register after the multiplexer reaches its column's ``spine_out`` register in the next cycle over at most the same distance and without logic. A copy register of the level vector and configuration is within about 200 um of the farthest pin of its four tiles.

.. list-table:: Budgets at the tile boundary (ps)
   :header-rows: 1

   * - Tile ports
     - Delay
     - Register or pin in the row
     - Row wire
     - Time outside the tile
     - Budget
   * - ``port_in_valid``, ``port_in_flit``, ``port_in_side``, ``port_in_tx_ready``, ``port_out_credit``, ``port_out_rx_ready``
     - input
     - link partner at the row's south pins
     - 10 um
     - 425 outside the row, 35 port buffer and wire
     - 460
   * - ``port_in_credit``, ``port_in_rx_ready``, ``port_out_valid``, ``port_out_flit``, ``port_out_side``, ``port_out_tx_ready``
     - output
     - link partner at the row's south pins
     - 10 um
     - 425 outside the row, 35 port buffer and wire
     - 460
   * - ``spine_in_valid``, ``spine_in_flit``, ``spine_in_side``, ``spine_in_tx_ready``
     - input
     - column spine at the row's north pins
     - 75 um
     - 520 outside the row, 70 spine crossing
     - 590
   * - ``spine_in_credit``, ``spine_in_rx_ready``
     - output
     - column spine at the row's north pins
     - 75 um
     - 520 outside the row, 70 spine crossing
     - 590
   * - ``glv_in``, ``cfg_*``
     - input
     - copy register of the tile's half of the row
     - 200 um
     - 130 wire, 50 clock to output, 120 margin
     - 300
   * - ``core_rst_n``
     - input
     - reset register of the tile's column, bounded as a register at the west end
     - 760 um
     - 494 wire, 50 clock to output
     - 545
   * - ``tile_index``
     - input
     - tie cells beside the tile
     - short
     - 50
     - 50
   * - ``glv_out``, ``evt_*``
     - output
     - level and event registers, bounded as registers at the west end
     - 760 um
     - 494 wire, 15 setup
     - 510
   * - ``req_count``, ``req_entry``
     - output
     - allocator input register
     - 390 um
     - 254 wire, 15 setup
     - 270
   * - ``gnt_valid``, ``gnt_vc``
     - input
     - allocator grant register
     - 390 um
     - 254 wire, 50 clock to output
     - 305
   * - ``xb_valid``, ``xb_flit``, ``xb_side``, ``xb_row``
     - output
     - lane register through the column multiplexer
     - 690 um
     - 449 wire, 50 multiplexer, 15 setup
     - 515
   * - ``merge_out_valid``, ``merge_out_router``, ``merge_out_levels``
     - output
     - merge sharing register through the merge select
     - 390 um
     - 254 wire, 60 select, 15 setup
     - 330
   * - ``merge_out_ack``, ``merge_in_valid``, ``merge_in_router``, ``merge_in_levels``
     - input
     - merge sharing acknowledge and broadcast registers
     - 390 um
     - 254 wire, 50 clock to output
     - 305
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - input and output
     - the row's west pins
     - 760 um
     - 100 outside the row, 494 wire
     - 595

The row top drives ``core_rst_n`` from the reset register above the tile and takes ``glv_out`` and ``evt_*`` into registers above the tile as well. Their budgets are nevertheless those of a register at the west end of the strip, which leaves the row spare. ``tile_index`` is tied in the row top and carries no path in the row.

The tile registers ``merge_in_*`` at its pins. The level vector and the configuration also feed a compare inside the tile. The tile loads ``glv_in`` into its level register in every cycle, and a 48-bit compare of the pins with that register marks a change, so that the own row of the table is rewritten in the next cycle. The configuration pins are compared with the configuration register byte by byte, each byte's result is registered, and the configuration register loads the pins one cycle later through its clock gate. To keep the wire ahead of these compares short, the level vector and the configuration leave the west end through a relay register above tile 3 and reach the tiles from a copy register above tile 1, for tiles 0 to 3, or above tile 5, for tiles 4 to 7. No wire on the way is longer than about 350 um, half the row. With the relay and the copy, a change of ``glv_in`` at the row pins in cycle t is in the own row of every table at the end of cycle t + 4, and a configuration write whose address and data are accepted at the ``axi_clk`` edge that starts cycle W is held by every tile from cycle W + 6 on, within the eight cycles that the specification allows (specification, sections Registers and Egress). Sign-off timing of each level measures every budget, and ``scripts/flat_timing.tcl`` the paths across the boundary.

Request and allocation (R4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the plan before review, cycle 6 held both the request wire from tile 0 to the middle of the strip and the allocation. At the planning figures that stage takes 75 ps clock to output, 13 ps inside the tile, 254 ps of wire, 560 ps of allocation (16 logic levels), 15 ps setup and 28 ps uncertainty, 945 ps against 943 ps, and 1,085 ps with 20 levels. The review found 967 to 1,145 ps. With the register at the allocator input, cycle 6 takes 385 ps (558 ps slack), and the allocation alone in cycle 7 takes 678 ps (265 ps slack), which leaves room for 23 levels.

The spine credits had the same fault. ``spine_out_credit`` of column 0 arrived 520 ps into the cycle and needed the port buffer (35 ps), about 370 um to the allocator (241 ps), the counter update and eligibility (140 ps), setup and uncertainty, 979 ps in all. Registered beside the column it needs 598 ps, and the next cycle carries it to the allocator in 499 ps.

Placed, the allocation loop is the row top's longest path. It runs from the registered grants of the last cycle and the credit and busy state of the 32 output VCs, through the eligibility of the 32 input VCs and both arbiters, back to the same registers. Each state bit drives all 32 input VCs, and repair buffered those nets as chains of five to seven buffers. The allocator therefore keeps four copies of the output state (credits of one and of two flits, last grants and busy output VCs), each serving two tiles, and the row top's repairs may swap cells to SLVT. The copies hold the same values, so the bench sees no difference. The runs P14 to P20 give the figures.

Reset pipeline (R13)
~~~~~~~~~~~~~~~~~~~~

A single reset register at the west edge driving every register of the row takes 75 ps clock to output, 494 ps of wire to tile 7, about 245 ps of buffer tree inside the tile, 35 ps of reset gate at the flop, setup and uncertainty, 892 ps. That leaves 51 ps for any imbalance, and the review's range of wire delay (410 to 540 ps) gave 891 to 1,021 ps. The reset pipeline of four stages cuts the path as below.

.. list-table:: Reset pipeline stages at SS (ps)
   :header-rows: 1

   * - Stage
     - Path
     - Delay
     - Slack
   * - 1
     - row entry register at the west edge to the strip register above tile 7 (760 um)
     - 612
     - 331
   * - 2
     - strip register to the tile's reset pin register (40 um into the tile)
     - 157
     - 786
   * - 3
     - tile reset pin register to the unit registers (up to 150 um and two levels of fan-out)
     - 286
     - 657
   * - 4
     - unit register to its flops (five levels of buffer tree, 60 um and the reset gate)
     - 367
     - 576

In the strip, stage 3 is a second strip register, so strip and tile registers leave reset in the same cycle. Placed and sign-off timing at SS of both levels measure these paths.
