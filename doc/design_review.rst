Design review
=============

The plan was reviewed against the requirements before design work began, and the table records each fault found, the fix made in the plan and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - Status
   * - R1
     - A VC holding H1, T1 and then H2 for another column was granted on a request that described only its front flit, so T1 was read as H1 and H2 left on column 3 instead of column 5.
     - high
     - The request carries, per input VC, the number of flits not yet granted (saturating at 4) and the head, tail and route of each. The allocator keeps the grants in flight per VC, and a request table in flops holds the head, tail and route of every buffered flit.
     - ``model/murphi/request_pipeline.m``, testbench runs ``r1`` and ``workload`` (``row_flits_per_cycle`` of 8)
     - passed: bench runs ``r1`` and ``workload`` (8.0 flits per cycle), ``make model``
   * - R2
     - Router 0 chose minimal towards router 2, and router 2 then chose Valiant back towards router 0 on the same local VC, a cycle in the channel dependency graph.
     - high
     - A head is decided once, where it enters with phase new, and carries its phase and intermediate group. One progressive step is allowed at the next router of the source group. VCs follow the phase in the order L0 < L1 < G0 < L2 < G1 < L3.
     - deadlock argument in the specification, section Route choice, model tests of the phase rules (``model/tests/``), testbench run ``route``
     - passed: model tests, bench runs ``route`` and ``vectors``
   * - R3
     - Only the tile on the link from router 2 saw its saturated link (level 7), so a head at another tile read the faded level 4, scored minimal at 12 against Valiant at 15 plus bias, and went into the saturated link.
     - high
     - The row top shares one offered merge record a cycle with all eight tiles, and each table takes two writes a cycle. The egress also offers the record of every passing head from another router of the group, so a row hears of routers whose local link ends in another row (R15).
     - testbench run ``merge``, model tests of the two-write table and of shared local links
     - passed: bench run ``merge``, model tests
   * - R4
     - Cycle 6 held the request wire from tile 0 (about 350 um) and the whole allocation, 967 to 1,145 ps against 943 ps, and the spine credit input above tile 0 missed its 520 ps outside delay in the same way.
     - high
     - A register at the allocator input, so that allocation runs alone in its cycle. Spine credits are registered beside their column. The crossbar also registers the selected lane at its multiplexer, the stage that the plan leaves for timing, so the head reaches the spine pins 11 cycles after ``port_in`` (specification, section Head flit latency).
     - placed timing at SS of the row top, sign-off timing of the row, testbench run ``workload`` (``head_latency_max_cycles`` at most 12)
     - partly: the row top places legally at -26.5 ps at SS on placed tile views (run P27) and at -62.5 ps on the routed tile's views (run F1), and misses by 126.3 ps after its clock tree (F1); the bench's ``workload`` run gives ``head_latency_max_cycles`` 11; the row has no routing or sign-off timing yet
   * - R5
     - With 128 entries and 65 or 100 groups, global links led back to the own group, a destination in the own group gave link 128 outside the table, and the LFSR could draw the own group as intermediate.
     - medium
     - The group count is ``TABLE_ENTRIES + 1``. A head for its own group goes minimally without a table read, and the intermediate group is drawn from the groups other than the own and the destination group.
     - model tests at 96, 128 and 192 entries, testbench runs ``route`` and ``random`` against the model
     - passed: model tests at 96, 128 and 192 entries, bench runs ``route`` and ``random``
   * - R6
     - Holding ``scan_en`` at 1 in shift made the test enable of every clock gate constant, which OpenSTA treats as passing no edge, so 85% or more of the registers went untimed and without hold repair.
     - medium
     - ``scan_en`` drives the scan enable of every flop and the test enable of every gate. It is held at 0 in ``func`` and left free with a shift-clock input delay in ``shift``, and the separate test mode input is dropped.
     - sign-off timing in mode ``shift`` at both levels, scan shift simulation through every chain
     - partly: sign-off of the routed tile times shift and passes (run T6), the row top's placed shift timing passes (run F1), scan shift simulation passes through the tile's 4 chains (T6) and the row's 37 chains (F1, tree stage); the row's sign-off is not run
   * - R7
     - After a reset of the row alone, an idle egress that had been holding 32 credits per VC restarted at zero with nothing left to return, so its port never sent again.
     - medium
     - The row's core reset is asserted together with the link-layer reset of every port partner and of the column spine, and the testbench's link and spine models follow this contract.
     - testbench runs ``core_reset`` and ``axi_reset`` (each reset alone in mid-traffic, no flit lost or duplicated, full rate afterwards)
     - passed: bench run ``core_reset``
   * - R8
     - After reset the ingress returned 32 credits per VC on the bit that departing flits needed from about the tenth cycle, so up to 22 credits collided and about 10 were left, below the credit loop of about 11 cycles.
     - low
     - Each receiver keeps per VC a count of credits owed, set to the full depth by reset, raised by a departing flit and lowered by a returned credit.
     - ``model/murphi/credit_protocol.m``, testbench run ``core_reset`` (full rate after reset)
     - passed: ``make model``, bench run ``core_reset``
   * - R9
     - An AW accepted before a core reset was followed by a W beat accepted while the register file was in reset, and BRESP said OKAY for a lost write.
     - low
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are held low during a core reset, and an access accepted before it is answered with SLVERR once it ends.
     - testbench runs ``core_reset`` (write across a core reset) and ``core_reset`` and ``axi_reset`` (access in the first cycle after reset)
     - passed: bench run ``core_reset``
   * - R10
     - Sizing the tile to 53% at first synthesis (3,793 um² of cells in 80 x 100 um) gave 64 to 74% on the routed tile, and the plan and sign-off measured utilization on different bases.
     - medium
     - Utilization is standard-cell area (taps included, fill and decap excluded) over core area less macros, on the routed tile. The core is 1.3 times the synthesized cell area over 0.53, about 90 x 120 um a tile and 800 x 200 um for the row.
     - ``scripts/check_floorplan.py`` at placement in CI, utilization script on the routed tile
     - partly: 55.6% on the routed tile (run T3) against 53%, 47.6% placed (run P10)
   * - R11
     - The kit's macro view charged 1.345 pJ on each clock edge, about 5.7 to 6.4 mW a macro at full load, and sign-off added the stated 1.5 mW on top, so the IR run saw about 7.9 mW a macro.
     - medium
     - The flow and sign-off read a run-time copy of the macro's Liberty without internal power and leakage. Power and IR figures are marked as estimates.
     - sign-off power of the tile (macro power 4.5 mW), sign-off ``ir`` at both levels
     - partly: the tile's sign-off power (13.1 mW) and IR (0.27%) pass on the run-time Liberty copy (run T3); the row's are not run
   * - R12
     - With about 410 ps of insertion and only the root shared, the grade's derates alone spread arrivals by about 60 ps, leaving 40 ps of the 100 ps limit against 25 to 84 ps of imbalance seen with gated branches on this kit.
     - medium
     - The skew figure is the spread of ``core_clk`` arrival over every register and macro clock pin of the flat row at SS and FF, with parasitics and without OCV or aging derates. The derated spread is reported beside it, and insertion at SS is kept near 400 ps.
     - ``scripts/flat_timing.tcl`` at SS and FF
     - partly: the routed tile's registers spread over 67.8 ps at SS (sign-off of run T6); the row top's tree puts its strip at 518.9 to 595.8 ps and the tiles at 543.2 to 544.7 ps at SS on placement parasitics before repair (run F1); the flat figure is not measured
   * - R13
     - A single reset register at the west edge driving every register of the row took 891 to 1,021 ps to tile 7 against 943 ps.
     - medium
     - A reset pipeline of four stages (row entry, a register in each strip region and at each tile's reset pin, then the units) releases every register of a domain in the same cycle, and the ports stay closed until the last stage releases.
     - placed and sign-off timing at SS of both levels, testbench runs ``core_reset`` and ``axi_reset`` (access in the first cycle after reset)
     - partly: reset pipeline in the RTL, placed timing of the tile (run P10) and of the row top (run P27) passes on every reset path; sign-off not run
   * - R14
     - With gates near the root, a credit counter behind a gate enabled only by its own event did not clear when reset came while the port was idle.
     - low
     - The enable of every clock gate includes the reset.
     - testbench run ``core_reset`` from idle, four-state check after reset
     - passed: bench runs ``idle`` and ``core_reset``, four-state check

   * - R15
     - The rule that each row carries a local link to every other router needs 8 x 11 local ports and 16 global ports at 192 entries (8 x 7 and 16 at 128), more than the router's 64 ports, so most rows never hear most routers and those table entries fade to mid-scale.
     - high
     - The rule is dropped. The router has one local link to each other router, shared by the rows, and every egress offers the record of a passing head from another router of the group to merge sharing (specification, section Merge sharing).
     - testbench run ``merge`` (a spine record reaches all eight tables, a spine head from another group writes nothing, the ingress record wins a collision), ``model/tests/test_shared_links.py``
     - passed: bench run ``merge``, model tests
   * - R16
     - Output VC ownership and spine credits are kept per column and VC, so with global, local and terminal ports mixed in one column, L0, G0 and terminal traffic on VC 0 wait on each other and the channel dependency graph closes a cycle.
     - high
     - Every column holds ports of one kind (specification, section Route choice, and integration notes, section Routing configuration). The spine's buffer for a row, column and VC is a channel of the dependency graph.
     - model tests of the channel dependency graph with mixed and with separated columns, with the spine buffers as channels and with a terminal port beside a global port (``model/tests/test_deadlock.py``)
     - passed
   * - R17
     - Row 0 was reset with the column spine while row 1 was not. The spine's counters towards row 1's egress restarted at zero with no partner credits left to return, and in the other direction the spine returned its full depth to row 1, which already held it, so row 1 could send twice the depth.
     - high
     - The eight rows of a router, the partners of all 64 ports and the column spine form one reset group (integration notes, section Resets).
     - testbench spine model checks that it never holds more credits than the partner has slots and that no ready falls while the far end is out of reset, run ``core_reset``
     - passed: bench run ``core_reset``; the check fails on a bench variant that resets the row without its spine
   * - R18
     - After a core reset alone the ingress returned its credits at once, and heads were routed on the cleared configuration before software had restored it, so wrong router IDs were written into passing heads.
     - high
     - ``CONTROL.ENABLE``, cleared by a core reset. Until software sets it, the ingress returns no credits and the egress forwards none.
     - testbench runs ``core_reset`` (no credit and no flit before ENABLE, ENABLE cleared in traffic) and every run's start
     - passed: bench run ``core_reset``; the checks fail on RTL variants that ignore ENABLE
   * - R19
     - The partner left reset three cycles before the row's egress counters and returned its first credits into a counter still in reset, so a 32-flit buffer was used as 29 until the next reset.
     - high
     - Every credit loop carries a ready bit from each end. A receiver returns credits only while the sender's ready is high, and a sender holds zero credits while the receiver's is low (specification, section Links and credits).
     - ``model/murphi/credit_protocol.m`` with the runs ``credit_release`` and ``credit_ahead`` that must fail, testbench run ``core_reset`` (far ends released from 9 cycles before to 90 cycles after the row, each loop then carries exactly its depth)
     - passed: ``make model``, bench run ``core_reset``
   * - R20
     - The 64 um strip was budgeted for about 2,220 wires across the cut beside the allocator. The row's first global route (run F1) found at least 4,255 nets across the cut at x = 391 um and overflowed by 484,522 track units, mostly on M2 and M4 in the middle third of the strip.
     - high
     - The strip is 120 um and the row 716.9 x 239.5 um (physical design, section Strip wiring), with five rows of bump sites.
     - global route of the row's placement (overflow in the run table)
     - open: on the 120 um strip the overflow fell from 484,108 to 96,268 (F2, placement only), now in the band at the foot of the strip

Testbench runs are named by their ``+test`` plusarg, and ``make model`` runs the Murphi models. R15 and R16 were found after the review of the plan, by the port count and the reference model. R17 to R19 come from a second reading of the plan, and R20 from the row's first global route. All are kept here in the same form.
