Dragonfly switch row specification
==================================

The row is one of eight identical rows of a 64-port Dragonfly group switch (one router of the group). It contains eight port tiles (``dfly_tile``, a hardened partition placed eight times as ``u_tile_0`` to ``u_tile_7``) and the row top (``dfly_row``). Each tile terminates one 100 Gb/s class link in both directions, keeps its own copy of the group's congestion table, decides the route of every new head flit and buffers flits in three SRAM macros. The row top allocates the row crossbar onto the eight columns of the column spine, shares merge records among the eight tables, fans the router's global-link level vector out to the tiles and holds the AXI4-Lite register slave. Ports and registers are listed in the interface description. This document gives the behaviour behind them.

Sizes
-----

The size parameter is ``TABLE_ENTRIES`` (accepted 96 to 192 in steps of 16). One table entry is one global link of the group. Every router owns 16 global links, so a group has ``TABLE_ENTRIES/16`` routers and the system has ``TABLE_ENTRIES + 1`` groups, every pair of groups joined by exactly one global link.

The parameter was set after the first synthesis of the tile, to the value whose tile comes nearest the planned 25,000 cells. The tile was synthesized at SS with the project's flow (mapped cells, buffers and ties included):

.. list-table:: Tile size against the table size
   :header-rows: 1

   * - ``TABLE_ENTRIES``
     - Cells
     - Cell area (um2)
   * - 96
     - 15,629
     - 2,874
   * - 128
     - 17,262
     - 3,061
   * - 192
     - 20,987
     - 3,448

Even the largest table leaves the tile below the estimate, so ``TABLE_ENTRIES`` is 192, set once as ``TABLE_SIZE`` in the RTL package. The group then has 12 routers and the system 193 groups. With the column rule below, a router's 64 ports are two global columns (16 ports), two local columns (11 ports and 5 unused) and four terminal columns (32 ports).

.. list-table:: Fixed sizes
   :header-rows: 1

   * - Item
     - Value
   * - Tiles and columns per row
     - 8 and 8
   * - Virtual channels (VCs) per link
     - 4
   * - Input buffer depth per VC
     - 32 flits
   * - Flit, sideband, crossbar lane
     - 128, 8 and 140 bits (valid, flit, sideband, output row)
   * - Level of one global link
     - 3 bits, 0 (idle) to 7 (saturated)
   * - Router ID, group ID, port number
     - 4, 8 and 6 bits
   * - Request loop depth
     - 4

Clocks and resets
-----------------

``core_clk`` (0.943 ns) clocks every tile register and the row top except the AXI slave. ``axi_clk`` (1.886 ns) is ``core_clk`` divided by two at the chip's clock generator with rising edges aligned, so every ``axi_clk`` rising edge coincides with a ``core_clk`` rising edge. The two clocks are synchronous and no synchronizer is used between them. A signal that the AXI slave hands to ``core_clk`` registers is held for a whole ``axi_clk`` cycle, and a signal that ``core_clk`` registers hand back is held until the AXI slave has sampled it.

``core_rst_n`` and ``axi_rst_n`` are active low and synchronous to their own clock. Each passes a reset pipeline of ``RESET_STAGES`` (4) registers: the row entry register, one register in each strip region and at each tile's reset pin, then the unit registers. Every register of a domain leaves reset in the same cycle. Let cycle R be the first ``core_clk`` rising edge at which ``core_rst_n`` is sampled high. The core logic is out of reset from cycle R + 4 on. A reset takes effect through the same stages: with X the first ``core_clk`` edge that samples ``core_rst_n`` low, the unit registers are cleared at the edge of cycle X + 4, so a flit can still appear on ``spine_out`` in cycle X + 4 and none appears from cycle X + 5 until the core logic is out of reset. The ``axi_rst_n`` pipeline has two stages (``axi_clk`` cycles).

A core reset alone clears the datapath, the congestion tables, all credit counters, the configuration registers (to their reset values) and the event counters. While the core logic is in reset the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. An access that has not been answered by the first ``axi_clk`` edge after the first ``core_clk`` edge that samples ``core_rst_n`` low is answered with SLVERR (read data 0) at the second ``axi_clk`` edge at or after cycle R + 5. The slave waits one ``axi_clk`` cycle more than for a new transfer, because it must see the register file out of reset at both ``core_clk`` edges of an ``axi_clk`` cycle before it answers. A register write that had already run is undone by the reset, which clears every register. A response that was already raised is kept. The first transfer after a core reset is accepted at the first ``axi_clk`` edge at or after cycle R + 5, and not before the ``axi_clk`` edge after the handshake of a response still waiting then or of an SLVERR answer.

An AXI reset alone returns the AXI slave to idle. ``axi_rst_n`` may be low for any number of ``axi_clk`` cycles, one or more. The readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the first ``axi_clk`` edge that samples ``axi_rst_n`` low and stay low until the slave is out of reset, so no transfer is accepted after that edge and no response is given to the access that the reset drops. A register write takes effect when its address and data were both accepted by that edge. Traffic, the tables and the configuration are not affected. The first transfer after an AXI reset is accepted at the third ``axi_clk`` edge after ``axi_rst_n`` is first sampled high.

A row's core reset is asserted together with the core reset of the other seven rows of its router, the link-layer reset of every port partner of the router and the reset of the column spine, because these blocks share credit loops (see the integration notes). It lasts at least 16 ``core_clk`` cycles, and longer than the register stages that a ready bit passes between the two ends of any loop, so that no end leaves reset while it still sees the other end's ready from before the reset. Every credit sender restarts at zero credits and every receiver restarts owing its full depth. The ends of a loop may leave reset in different cycles, because credits wait for the ready bits described under Links and credits. No port accepts a transfer while the logic behind it is in reset: flits at ``port_in_*`` and ``spine_in_*`` are ignored and no credit is returned until the core logic is out of reset.

A core reset also clears ``CONTROL.ENABLE``. Until software sets it again, after it has written the configuration, the ingress returns no credits and the egress forwards none, so no flit enters the row and no head is routed on the reset values of the configuration. Both keep their counts of credits owed and return them once the bit is set. Clearing the bit in operation stops the return of credits in the same way, and flits already in the row still leave it.

Links and credits
-----------------

Every flit-carrying interface (``port_in``, ``port_out``, ``spine_out``, ``spine_in``) moves at most one flit per cycle, qualified by its valid bit, on one of four VCs. Flow control is by credits, one credit per flit slot, returned on a four-bit credit bus with one bit per VC. A credit bit is one credit in that cycle.

The sideband carries the VC in ``side[1:0]``, the head marker in ``side[2]`` and the tail marker in ``side[3]``. ``side[7:4]`` is carried unchanged from ``port_in`` to ``spine_out``. A single-flit packet has both markers set. Flits of one packet follow each other on one VC, and packets on one VC are not interleaved. Flits of different VCs can interleave freely.

A receiver keeps for each VC a count of credits owed. Reset sets it to the buffer depth (32 at the ingress). A departing flit raises it by one. At the ingress, the credit of a flit granted by the allocator in cycle A is on ``port_in_credit`` in cycle A + 4 unless earlier credits of its VC are still owed. In every cycle in which the count is non-zero, the receiver sends one credit on that VC and lowers the count by one. Reset credits and the credits of departing flits therefore never collide, and all credits reach the sender one per cycle.

A sender keeps for each VC a count of credits held, zero after reset. A returned credit raises it and a sent flit lowers it. A flit is sent only with a credit held. A flit that arrives at the ingress on a VC whose buffer is full is a protocol error of the sender. It is dropped and counted in the tile's credit error counter. A credit that would take a sender above the receiver's depth is also a protocol error. Reset wins in the cycle in which it is asserted, so a flit read in that cycle returns no credit, and nothing is read in the first cycle out of reset. The model checking of this protocol is described in the model checking document.

Every credit loop carries two ready bits, one from each end. The sender's ready (``*_tx_ready``) is high while its credit counters are out of reset, and the receiver's ready (``*_rx_ready``) is high while its buffer and its counts of credits owed are out of reset. Both are low during reset and are driven from registers. A receiver sends credits only while the sender's ready, as registered once at the receiver, is high, and keeps the credits owed until then. The row's credit outputs are registers, so with ``CONTROL.ENABLE`` set the first credit after a sender's ready rises at the pins in cycle T is in cycle T + 2. A sender counts a credit only in a cycle in which the receiver's ready is high at its pins, and while the receiver's ready is low it holds zero credits and sends no flit. A flit can still leave on ``port_out`` in the first two cycles of a low ``port_out_rx_ready``. The partner is then in reset and ignores it. A flit that is in the egress when the partner's ready falls is dropped. A receiver's ready is high in every cycle in which it sends a credit, and its ready and its credits reach the sender through the same number of registers, so that no credit arrives ahead of the ready that makes the sender count it. The two ends of a loop can therefore leave reset in any order and in any cycles without losing or duplicating a credit. A partner or spine column must follow the same two rules.

.. list-table:: Ready bits of the row's credit loops
   :header-rows: 1

   * - Loop
     - Flit sender
     - Receiver
     - Sender's ready
     - Receiver's ready
   * - ``port_in``
     - link partner
     - tile ingress
     - ``port_in_tx_ready`` (in)
     - ``port_in_rx_ready`` (out)
   * - ``port_out``
     - tile egress
     - link partner
     - ``port_out_tx_ready`` (out)
     - ``port_out_rx_ready`` (in)
   * - ``spine_out``
     - row allocator
     - spine column
     - ``spine_out_tx_ready`` (out)
     - ``spine_out_rx_ready`` (in)
   * - ``spine_in``
     - spine column
     - tile egress
     - ``spine_in_tx_ready`` (in)
     - ``spine_in_rx_ready`` (out)

The row's ready outputs rise in cycle R + 5 and do not depend on ``CONTROL.ENABLE``, so clearing the bit never makes a partner drop the credits it holds. The egress forwards the link partner's credits to the spine, so its counts of credits owed on ``spine_in_credit`` are the partner's credits that it has received and not yet forwarded.

Head flit
---------

A head flit carries the route fields below. Body and tail flits carry 128 bits of payload, unchanged end to end.

.. list-table:: Head flit fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``levels``
     - the sender's 16 global-link levels, link ``j`` in bits ``3j+2:3j``
   * - 51:48
     - ``src_router``
     - the sending router's ID within its group
   * - 59:52
     - ``src_group``
     - the sending router's group
   * - 67:60
     - ``dst_group``
     - destination group
   * - 71:68
     - ``dst_router``
     - destination router within its group
   * - 77:72
     - ``dst_port``
     - terminal port on the destination router
   * - 79:78
     - ``phase``
     - route phase (new 0, minimal in source group 1, minimal 2, Valiant 3)
   * - 87:80
     - ``int_group``
     - intermediate group of a Valiant route
   * - 127:88
     - ``payload``
     - carried unchanged

The sender fields (``levels``, ``src_router``, ``src_group``) describe the previous hop. Every egress overwrites them with its own router's values, so they always name the router at the far end of the link on which the head arrived. A port number is ``row * 8 + column``. Terminal nodes inject heads with phase new.

Congestion table
----------------

Every tile holds a table of ``TABLE_ENTRIES`` entries, each a 3-bit level and a fresh bit, in flops. Global link ``k`` of the group belongs to router ``k / 16`` as its link ``k mod 16``, and leads from group ``G`` to group ``(G + k + 1) mod (TABLE_ENTRIES + 1)``. Reset sets every level to 3 and every fresh bit to 0.

The table takes up to two merge records and the router's own levels in every cycle:

* Ingress record. An accepted head flit whose ``src_group`` equals the own group and whose ``src_router`` differs from the own router and is below ``TABLE_ENTRIES/16`` writes its 16 levels into entries ``16 * src_router`` to ``16 * src_router + 15``. The write happens in the cycle after the ingress register, so a head that follows immediately reads the result.
* Shared record. The row broadcasts one record per cycle (``merge_in_*``), taken in turn from the tiles' offered records. It is written in the same way.
* Own row. Entries ``16 * own_router`` to ``16 * own_router + 15`` follow ``glv_in`` in every cycle and are always fresh. Records for the own router are neither written nor offered. After a ``ROUTER`` write, the former own row keeps its last levels as fresh entries and then fades like any other row.

When the ingress record and the shared record name the same router in one cycle, the ingress record is written. Every write sets the fresh bit of its entries. A shared record at the ``merge_in`` pins in cycle M is written at the end of cycle M + 1, so a head in route A in cycle M + 2 reads it. Records are written in the order in which they reach the table. Note that a tile's own record can come back on the shared bus a few cycles after it was written, and then overwrites a newer ingress record of the same router. Both are recent reports of one router, so the order is left free.

A head that is dropped at the ingress writes no record and makes no draw. A terminal node injects its heads with the router's own group and router ID in ``src_group`` and ``src_router``, so that they write no record.

Fading follows the fading mechanism of Enhanced global congestion awareness (EGCA) routing, section 4.4 (Other design issues), with steps of one level towards mid-scale. A fade timer counts ``core_clk`` cycles from zero after reset and ticks in the cycle in which it reaches ``FADE.interval - 1``, then restarts at zero, so ticks come once every ``FADE.interval`` cycles (an interval of 0 stops fading, and a timer at or above a newly written interval restarts at zero). At a tick, every entry whose fresh bit is clear steps one level towards mid-scale (levels 0 to 2 rise by one, levels 5 to 7 fall by one, levels 3 and 4 are at rest), and every fresh bit is cleared. An entry written in the tick cycle keeps the written level and its fresh bit is set.

Route choice
------------

Route choice acts on head flits and runs in two cycles after the table write (route A reads the table and computes groups and links, route B weighs, compares and writes the result into the head and the request table). Let ``G`` and ``R`` be the own group and router, ``N`` = ``TABLE_ENTRIES`` and ``link(X) = (X - G - 1) mod (N + 1)`` the global link that leads to group ``X``. The port towards link ``k`` is ``GLOBAL_PORT[k mod 16]`` when ``k / 16`` equals ``R``, else ``LOCAL_PORT[k / 16]``.

A head is decided once, at the router where it enters with phase new, and may switch once from minimal to Valiant at the next router of its source group (the progressive adaptive step). Every later router follows the fields written into the head. The rules, in order of priority:

#. ``dst_group`` equals ``G``. If ``dst_router`` equals ``R`` the head leaves on port ``dst_port``, else on ``LOCAL_PORT[dst_router]``. The table is not read. A head with phase new gets phase minimal.
#. Phase Valiant and ``int_group`` equals ``G`` (intermediate group). The head goes towards ``link(dst_group)``.
#. Phase Valiant, elsewhere. The head goes towards ``link(int_group)``.
#. Phase minimal. The head goes towards ``link(dst_group)``.
#. Phase new (decision). With ``k_min = link(dst_group)`` and ``k_val`` drawn as below, the head takes the Valiant route when ``level[k_min] * hops_min > level[k_val] * hops_val + BIAS``, else the minimal route. ``hops_min`` is 2, plus 1 when ``k_min / 16`` differs from ``R``. ``hops_val`` is 4, plus 1 when ``k_val / 16`` differs from ``R``. A Valiant head gets phase Valiant and ``int_group = (G + k_val + 1) mod (N + 1)`` and goes towards ``k_val``. A minimal head goes towards ``k_min`` and gets phase minimal in source group when that port is a local port, else phase minimal. A minimal head keeps the ``int_group`` it arrived with, which no later router reads.
#. Phase minimal in source group (the progressive step). The comparison of rule 5 is made again with a new draw. The head either switches (phase Valiant, new ``int_group``, towards ``k_val``) or stays (phase minimal, towards ``k_min``).

Heads that follow rules 2 to 4 may arrive in any group. In a consistent configuration a minimal head always leaves the deciding router on a global link, so rule 4 and the VC 1 entry for other local hops serve only heads that arrive with fields no router of this design writes. They are still defined, so that every head has one route. Rule 6 applies only to a head that arrived over a local link from the deciding router, which is the only way phase minimal in source group is set.

``k_val`` is drawn uniformly from the links other than ``k_min``, so the intermediate group is never the own or the destination group. Note that one LFSR step per draw leaves successive draws of one tile correlated (a correlation of about 0.38 at 128 entries), although their spread over many draws is uniform. Each tile has a 16-bit Galois LFSR (next value ``x >> 1``, exclusive-or ``0xB400`` when bit 0 of ``x`` is set) reset to ``0xACE1 ^ (tile_index << 13)``. A draw uses the current value ``x`` and then steps the LFSR once. Only rules 5 and 6 draw. With ``j = (x * (N - 1)) >> 16``, ``k_val`` is ``j`` when ``j < k_min``, else ``j + 1``.

The output VC follows the hop, so that the channel dependency graph is acyclic:

.. list-table:: Output VC
   :header-rows: 1

   * - Hop
     - VC
   * - local link in the source group, decided at this router by rule 5
     - 0
   * - local link in the source group after a switch by rule 6, or any other local hop in the source group
     - 1
   * - local link in the intermediate group (rule 2)
     - 2
   * - local link in the destination group (rule 1)
     - 3
   * - global link from the source group
     - 0
   * - global link from the intermediate group (rule 2)
     - 1
   * - terminal port (rule 1)
     - 0

The channels are ordered L0 < L1 < G0 < L2 < G1 < L3, where L is a local and G a global channel and the digit is its VC. Every hop of every route moves to a channel of equal or higher order: within the source group a head uses L0 and then at most L1 (one progressive step), leaves on G0, uses L2 inside the intermediate group, leaves it on G1, and ends on L3 in the destination group. A minimal route skips L2 and G1. Within one class the route makes at most one hop (a router forwards only to the link owner, which is the next router), so no channel waits on a channel of its own class and the graph has no cycle. Terminal ports are sinks.

The argument needs one rule of configuration. Output VC ownership and spine credits are kept per column and VC, so the eight ports of one column (one in each row) share them. Every column must therefore hold ports of one kind only: global, local or terminal. With mixed columns, L0, G0 and terminal traffic on VC 0 wait on each other and the dependency graph can close a cycle. The port layout at 192 entries is given under Sizes.

Input buffer and requests
-------------------------

Each tile buffers 32 flits per VC in three ``ram_1r1w_128x64`` macros used side by side as one 192-bit word (flit, sideband and route). The address is ``vc * 32 + slot``. A flit is written at the end of route B and read when it is granted. A request table in flops keeps, for every buffered flit, its head and tail markers and its route (output column, output row and output VC), so that requests do not wait for the macro.

In every cycle the tile presents, for each input VC, ``req_count`` (the number of buffered flits not yet granted, saturating at 4) and up to four request entries, entry 0 being the oldest flit not yet granted. An entry is ``{head, tail, column[2:0], out_vc[1:0]}`` (bits 6 to 0). Entries at or above the count are zero. Tile grants (``gnt_valid``, ``gnt_vc``) name an input VC. The tile then sends the oldest flit of that VC not yet sent on ``xb_*``, two cycles after the grant is at its ``gnt_*`` pins. The sideband on ``xb_side`` carries the output VC in bits 1:0 in place of the input VC.

The request loop has four cycles. A grant made by the allocator in cycle A is at the tile's ``gnt_*`` pins in cycle A + 1, where it addresses the macro and advances the tile's read pointer. It is reflected in ``req_*`` from cycle A + 3, reaches the allocator's input register at the end of that cycle and is first seen by the allocation in cycle A + 4. The allocator therefore keeps, for each input VC, the number of its grants of the last three cycles and considers the entry at that index. A VC can be granted in every cycle, and no flit is granted twice.

Head flit latency
-----------------

.. list-table:: Pipeline of a head flit without contention
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 0
     - tile
     - head at the ``port_in`` pins, ingress register
   * - 1
     - tile
     - credit check, merge record, group arithmetic
   * - 2
     - tile
     - table write (ingress record), draw
   * - 3
     - tile
     - route A
   * - 4
     - tile
     - route B, macro, request table and request register write
   * - 5
     - row
     - request wire, allocator input register
   * - 6
     - row
     - allocation, grant register
   * - 7
     - tile
     - grant wire, macro read address
   * - 8
     - tile
     - macro read data into the ``xb`` register
   * - 9
     - row
     - broadcast lane, column multiplexer, lane register
   * - 10
     - row
     - lane to the column, ``spine_out`` register
   * - 11
     - row
     - head at the ``spine_out`` pins

The budget is 12 cycles from ``port_in`` to ``spine_out``, and the pipeline takes 11, which leaves one cycle for a stage that timing may add. The egress takes 3 cycles from ``spine_in`` to ``port_out``.

Allocation and crossbar
-----------------------

The allocator is separable and input first. In each cycle every tile picks one input VC among its eligible VCs, and every column then picks one tile among the tiles whose picked VC targets it. Both arbiters grant the least recently granted contender, the lower index first after reset, and a tile's VC arbiter moves only when the tile is granted. An input VC is eligible when its considered request entry exists, the output VC of that entry in its column is free or already owned by this input VC, and the allocator holds a spine credit for that column and output VC. A tile whose picked VC loses at its column gets no grant in that cycle. A granted head claims the output VC for its input VC, a granted tail releases it (a single-flit packet does both), and every grant consumes one spine credit. The allocator keeps 8 x 4 spine credit counters, zero after reset, raised by ``spine_out_credit`` (registered beside the column) and lowered by grants. A credit at the pins in cycle X can be used by the allocation in cycle X + 2. The column spine holds at most 63 credits per VC for a row. It returns credits only while the column's ``spine_out_tx_ready`` is high, and the allocator holds a column's counters at zero while its ``spine_out_rx_ready`` is low. Contending tiles on one column are served in round-robin order, so the order among them is free but every contender is served within eight grants of that column.

The allocator applies the grants of a cycle to its credit counters, output VC states and arbiter orders at the end of the next cycle, and corrects the eligibility of that next cycle with the registered grants, so that allocation sees the same state as if the grants were applied at once. This keeps the loop from the state registers through both arbiters within one cycle. An output VC's owner is not stored: a body or tail flit always targets the output VC that its own packet's head claimed, so it needs only a credit, and a head needs a credit and a free output VC.

Each tile drives its lane (``xb_*``) along the row. At each column, a multiplexer selected by the grant delayed to the lane's cycle feeds the column's lane register, which also takes the output row from ``xb_row``. The multiplexer and its lane register sit where the eight lanes meet, which can be most of the row's length away from the column, so the lane register feeds the ``spine_out`` register beside the column's pins in the next cycle. A grant made in cycle A puts its flit on the ``spine_out`` pins in cycle A + 5. A spine that returns the credit of a flit in the cycle after it arrives sees it used by the allocation in cycle A + 8, so a column VC takes a flit in every cycle when its spine holds at least eight credits for the row.

Egress
------

The egress registers the spine flit, overwrites ``levels``, ``src_router`` and ``src_group`` of a head flit with the router's ``glv_in``, its own router ID and group, and drives ``port_out`` from a register, three cycles after ``spine_in``. ``port_out_side`` is ``spine_in_side`` unchanged. It counts downstream credits per VC (zero after reset, raised by ``port_out_credit``, lowered by each flit sent). Its level is ``min(7, (128 - free) / 16)``, where ``free`` is the sum of the four counts, so it is 7 after reset until the partner's credits return. The level assumes a link partner that returns 32 credits per VC after reset, the depth of the ingress at the far end of the link. The row's level registers reset to 0, so ``glv_out`` reads 0 during reset and until the tile's level reaches it, which it shows from cycle R + 6. A credit at ``port_out_credit`` in cycle X shows in the tile's level in cycle X + 3, and a flit on ``port_out`` in cycle P shows in cycle P + 1. The level reaches the row's ``glv_out`` two cycles later. ``glv_in`` passes three row registers (at the west pins, in the middle of the strip and above each half of the row) and one tile register, so a change at the row pins in cycle t reaches all eight tiles together, is in the own row of every table at the end of cycle t + 4 and is in the heads on ``port_out`` from cycle t + 6. These registers follow ``glv_in`` also during a core reset, so the first heads after a reset carry the router's levels. ``port_out_credit`` is registered, counted and forwarded on ``spine_in_credit`` one credit a cycle per VC, because the column spine sends to the egress on the link partner's credits. A credit at ``port_out_credit`` in cycle X is on ``spine_in_credit`` in cycle X + 2 unless earlier credits of its VC are still waiting. Forwarding waits while ``CONTROL.ENABLE`` is clear or the spine's ``spine_in_tx_ready`` is low, and the credits wait in a count per VC.

Merge sharing
-------------

A tile that writes an ingress record also offers it on ``merge_out_*``, from the head's cycle 3. The egress offers a second kind of record: a head at ``spine_in`` whose ``src_group`` is the own group and whose ``src_router`` is another router of the group still carries that router's ``levels``, written by the egress where the head last left a router. Such a spine record is offered from the second cycle after the head is at ``spine_in``, before the egress overwrites the fields. The tile holds one offered record. A newer record of either kind replaces one that has not been taken, and when both kinds are offered in one cycle the ingress record is kept and the spine record is dropped. In every cycle the row chooses the tile whose record it takes in the next cycle: the first tile, in rotating order from the tile after the last one chosen (from tile 0 after reset), that offers a record and is neither the tile taken in this cycle nor the tile acknowledged in this cycle. Choosing a cycle ahead keeps the tiles' ``merge_out_*`` wires out of the selection logic. In the next cycle the row takes the record that tile then offers, and in the cycle after it raises ``merge_out_ack`` at that tile and broadcasts the record on ``merge_in_*`` to all eight tiles. An acknowledge in cycle t takes the record that the tile offered in cycle t - 1. A record first offered in cycle t is taken by cycle t + 9 and written in every table by the end of cycle t + 11, unless a newer record of the same tile replaces it first. A record that is replaced one cycle after it is first offered is therefore never taken, and a tile that offers a new record in every cycle is served every third cycle.

With spine records, every table hears of a router of the group whenever heads from it arrive at this row or leave through it, in whichever row the local link to that router ends. The router therefore needs only one local link to each other router, and the rows share them (integration notes, section Routing configuration). A router whose heads never pass a row is heard only through that row's fade, which takes its entries to mid-scale.

Registers
---------

The register file lives in ``core_clk`` and is reached through the AXI4-Lite slave, one access at a time. The map, access rules and collisions are in the interface description. Configuration registers are static. Software changes them only while no traffic flows. A write reaches the configuration registers of all eight tiles in the same cycle. If the later of its address and data is accepted at the ``axi_clk`` edge that starts cycle W, the tiles hold the new value from cycle W + 6 on, and the change takes effect within eight cycles of that edge. ``ROUTER``, ``BIAS``, ``FADE``, ``LOCAL_PORT`` and ``GLOBAL_PORT`` must be equal in all eight rows, because the rows share the router's local links. ``CONTROL.ENABLE`` is the one register that changes in operation, and a change of it also takes effect within eight cycles.

RTL freeze
----------

The RTL under ``rtl/`` is frozen at commit 43874d2, the last change that the flow runs called for (the row top's clock gates over the allocator inputs and the merge controls, after run C2). A later change to the RTL must name the report line, review finding or failing test that calls for it.

Three changes followed the freeze. Run F1 of the row top reported these enable checks at SS after its clock tree and before repair:

::

   gen_column[0].u_xbar/u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1066.9 1343.5 -276.6 (VIOLATED)
   u_alloc/u_gate_state.u_icg/ENA (ICGx1_ASAP7_75t_R) 1206.9 1476.5 -269.6 (VIOLATED)

The enable of each crossbar column's gate included the grant, which comes from the allocator in the middle of the strip late in the cycle, and the enable of the allocator's state gate included the OR of all 512 request entry registers. The first grant delay register of each column (``grant_delay``) now runs ungated and loads in every cycle, and the column's enable reads it instead of the grant. Each tile's request entries have a one-bit register beside them (``column_hot_any_q``) that holds their OR, with the same reset and load enable as the entries, and the state gate's enable reads these eight bits instead of the entries. Every function stays the same to the cycle.

The same stage, after its repair, still missed at the allocator's state gate, on paths from the registers of the crossbar columns (``spine_credit`` of column 1 in the first line and ``spine_ready`` of column 1 in the second):

::

   u_alloc/u_gate_state.u_icg/ENA (ICGx1_ASAP7_75t_SL) 1228.4 1304.2  -75.9 (VIOLATED)
   u_alloc/u_gate_state.u_icg/ENA (ICGx1_ASAP7_75t_SL) 1228.4 1278.3  -49.9 (VIOLATED)

The gate's enable read the spine credits and any change of the spine's ready bits, which come from registers along the whole row, up to about 350 um from the gate. The registers that load from them (``credit_lag``, ``rx_ready_last`` and the one-flit and two-flit credit bits of the state copies) now run ungated, and the enable reads neither term. In a cycle in which the old enable was low, no credit arrived, the ready bits were unchanged and no grant of the last cycle was applied, so each of these registers loads its own value. The 296 flops that leave the gate after synthesis lower the row top's share of gated flops from 95.7% to 91.7% (6,861 of 7,482), which still meets the specification's target of 85%. Every function stays the same to the cycle.

The third change was called for by the testbench's ``axi_reset`` run, which failed on the frozen RTL at AXI resets of one and two ``axi_clk`` cycles after an accepted access:

::

   BENCH FAIL cycle 524: write of SCRATCH accepted in cycle 519, axi_rst_n sampled low from cycle 521 and high from 523, BREADY and RREADY low in reset: BVALID 1 BREADY 1 RVALID 0 RREADY 1, response taken at the edge of cycle 525 with no access outstanding
   BENCH FAIL cycle 497: AXI slave idle in cycle 495, axi_rst_n sampled low from cycle 497 and high from 499, BREADY and RREADY high in reset: AWREADY 1 WREADY 1 ARREADY 1 after the edge of cycle 497, expected low until the slave is out of reset

Every register of the AXI slave was reset by its second reset stage, one ``axi_clk`` edge after the entry register had sampled the pin, and the responses and readies were loaded once more at the first sampling edge. The slave's readies and ``s_axi_bvalid`` and ``s_axi_rvalid`` are now cleared at every edge at which ``axi_rst_n``, the entry register or the second stage is low, and the slave's clock gate opens on a low ``axi_rst_n`` as well. The rest of the slave keeps its two-stage reset, so a write accepted by the first sampling edge still takes effect.
