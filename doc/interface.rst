Interface description
=====================

The row is reached through its port links, the column spine, the level vector and an AXI4-Lite register slave. Bus ports are flat vectors. Tile ``t`` or column ``c`` owns the slice ``[W*t + W-1 : W*t]`` of a bus whose per-tile width is ``W``. All functional ports except ``s_axi_*`` are timed to ``core_clk``.

Row ports
---------

.. list-table:: ``dfly_row`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     - clocks, ``axi_clk`` divided by two from ``core_clk``
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     - synchronous resets, active low
   * - ``scan_en``
     - in
     - 1
     - scan enable of every flop and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - scan chains: bits ``4t`` to ``4t+3`` are tile ``t``'s, 32 to 35 the row top's ``core_clk`` chains, 36 its ``axi_clk`` chain
   * - ``port_in_valid``, ``port_in_flit``, ``port_in_side``
     - in
     - 8, 1024, 64
     - link ingress, one flit per tile per cycle
   * - ``port_in_credit``
     - out
     - 32
     - ingress credits, one bit per VC per tile
   * - ``port_in_tx_ready``, ``port_in_rx_ready``
     - in, out
     - 8, 8
     - link partner's sender ready, ingress ready
   * - ``port_out_valid``, ``port_out_flit``, ``port_out_side``
     - out
     - 8, 1024, 64
     - link egress
   * - ``port_out_credit``
     - in
     - 32
     - credits from the link partner
   * - ``port_out_tx_ready``, ``port_out_rx_ready``
     - out, in
     - 8, 8
     - egress ready, link partner's receiver ready
   * - ``spine_out_valid``, ``spine_out_flit``, ``spine_out_side``, ``spine_out_row``
     - out
     - 8, 1024, 64, 24
     - crossbar to column ``c``, with the output row
   * - ``spine_out_credit``
     - in
     - 32
     - credits of column ``c``
   * - ``spine_out_tx_ready``, ``spine_out_rx_ready``
     - out, in
     - 8, 8
     - allocator's counters of column ``c`` ready, column ``c``'s receiver ready
   * - ``spine_in_valid``, ``spine_in_flit``, ``spine_in_side``
     - in
     - 8, 1024, 64
     - column spine into tile ``t``'s egress
   * - ``spine_in_credit``
     - out
     - 32
     - tile ``t``'s link partner credits, forwarded to the spine
   * - ``spine_in_tx_ready``, ``spine_in_rx_ready``
     - in, out
     - 8, 8
     - spine's sender ready towards tile ``t``, tile ``t``'s egress ready
   * - ``glv_in``
     - in
     - 48
     - the router's sixteen global-link levels, link ``j`` in bits ``3j+2:3j``
   * - ``glv_out``
     - out
     - 24
     - each egress port's level
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``axi_clk``

``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored. Every response is OKAY (0) or SLVERR (2).

Tile ports
----------

The tile's link, spine and level ports have the names and widths of one slice of the row's ports, with the spine's ready bits ``spine_in_tx_ready`` and ``spine_in_rx_ready`` but without ``spine_out_*``, which the row top drives. The ports towards the row top are listed below.

.. list-table:: ``dfly_tile`` ports towards the row top
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_count``
     - out
     - 12
     - per input VC (3 bits each) the flits buffered and not yet granted, saturating at 4
   * - ``req_entry``
     - out
     - 112
     - per input VC four entries of 7 bits ``{head, tail, column[2:0], out_vc[1:0]}``, VC ``v`` entry ``i`` at bit ``28v + 7i``
   * - ``gnt_valid``, ``gnt_vc``
     - in
     - 1, 2
     - grant of one input VC
   * - ``xb_valid``, ``xb_flit``, ``xb_side``, ``xb_row``
     - out
     - 1, 128, 8, 3
     - crossbar lane, output VC in ``xb_side[1:0]``
   * - ``merge_out_valid``, ``merge_out_router``, ``merge_out_levels``
     - out
     - 1, 4, 48
     - offered merge record
   * - ``merge_out_ack``
     - in
     - 1
     - the offered record is taken
   * - ``merge_in_valid``, ``merge_in_router``, ``merge_in_levels``
     - in
     - 1, 4, 48
     - shared merge record
   * - ``cfg_group``, ``cfg_router``, ``cfg_bias``, ``cfg_fade_interval``
     - in
     - 8, 4, 6, 16
     - configuration
   * - ``cfg_enable``
     - in
     - 1
     - ``CONTROL.ENABLE``
   * - ``cfg_local_port``, ``cfg_global_port``
     - in
     - 6 per entry
     - ``LOCAL_PORT`` (``TABLE_ENTRIES/16`` entries) and ``GLOBAL_PORT`` (16 entries)
   * - ``evt_*``
     - out
     - 1 each
     - event pulses: ``in_flit``, ``out_flit``, ``route_min``, ``route_val``, ``par_switch``, ``credit_error``
   * - ``tile_index``
     - in
     - 3
     - tied to the tile's position in the row top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four scan chains

Register map
------------

Addresses are byte addresses of 32-bit registers. Unused bits read 0 and ignore writes. ``s_axi_wstrb`` selects the bytes written.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44460100
     - identification and version
   * - 0x004
     - ``PARAMS``
     - RO
     - see fields
     - [7:0] ``TABLE_ENTRIES``, [11:8] routers per group (``TABLE_ENTRIES/16``), [23:16] tiles (8), [27:24] VCs (4)
   * - 0x008
     - ``ROUTER``
     - RW
     - 0
     - [7:0] own group, [11:8] own router
   * - 0x00C
     - ``BIAS``
     - RW
     - 0
     - [5:0] bias added to the Valiant score
   * - 0x010
     - ``FADE``
     - RW
     - 0x100
     - [15:0] fade interval in ``core_clk`` cycles, 0 stops fading
   * - 0x014
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software
   * - 0x018
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``: credits are returned and forwarded, set after the configuration is written
   * - 0x040 + 4r
     - ``LOCAL_PORT[r]``
     - RW
     - 0
     - [5:0] port towards router ``r``, for ``r`` below ``TABLE_ENTRIES/16``
   * - 0x080 + 4j
     - ``GLOBAL_PORT[j]``
     - RW
     - 0
     - [5:0] port of the own global link ``j``, ``j`` from 0 to 15
   * - 0x100 + 0x20t + 4e
     - ``COUNT[t][e]``
     - RW
     - 0
     - [31:0] event counter ``e`` of tile ``t``, wrapping

The event counters are ``e`` = 0 flits accepted at the ingress, 1 flits sent on ``port_out``, 2 heads decided minimal, 3 heads decided Valiant, 4 progressive switches, 5 flits dropped for want of a credit. A pulse at a tile's event output in cycle P changes the counter at the end of cycle P + 1. ``route_min`` and ``route_val`` are raised by a decision of rule 5 and ``par_switch`` by a switch of rule 6, each in the head's cycle 5. ``in_flit`` and ``credit_error`` are raised in the flit's cycle 2, and ``out_flit`` with the flit at ``port_out``.

An access to any other address, including ``LOCAL_PORT[r]`` for ``r`` at or above ``TABLE_ENTRIES/16`` and event numbers 6 and 7, is answered with SLVERR. A read of an unmapped address returns 0 and a write to one changes nothing. A write to a read-only register changes nothing and is answered with OKAY. Address bits 1:0 are ignored. A read is answered two ``axi_clk`` cycles after AR is accepted (``s_axi_rvalid`` rises at the next edge), and a write likewise from the edge at which the later of AW and W is accepted. A read whose AR is accepted at the same edge as the AW or W of a write runs after the write and is answered two ``axi_clk`` cycles after the ``axi_clk`` edge that follows the write's response handshake. Apart from such a read, a new access is accepted at the earliest at the ``axi_clk`` edge after the previous response's handshake, which gives one access every three ``axi_clk`` cycles.

Collisions and ordering
-----------------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - ingress record and shared record for the same router in one cycle
     - the ingress record is written
   * - table write and fade tick on one entry in one cycle
     - the write is kept and the entry is fresh
   * - own-router record from a merge
     - ignored, the own row follows ``glv_in``
   * - two tiles request one column in one cycle
     - round-robin, order free, each served within eight grants of the column
   * - two VCs of one tile eligible in one cycle
     - round-robin over the tile's VCs, order free
   * - a head requests an output VC owned by another input VC
     - not eligible until the owner's tail is granted
   * - AXI write and counter event on one counter in one cycle
     - the written bytes are kept and the event is lost, bytes not selected by ``s_axi_wstrb`` keep the value before the event (a write takes effect at the end of the cycle after the register file runs it)
   * - AXI read and counter event in one cycle
     - the read returns the value before the event
   * - AW and AR both valid in one ``axi_clk`` cycle with the slave idle
     - the write is served first
   * - core reset during an accepted access
     - no register changes, SLVERR once the core reset ends, and a write whose AW or W was accepted before the reset and whose other half is accepted after it ends is answered with SLVERR two ``axi_clk`` cycles after that half
   * - AXI reset during an access
     - no response, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the edge that first samples ``axi_rst_n`` low even if a response was raised, and a write takes effect when its address and data were both accepted by that edge
   * - ``CONTROL.ENABLE`` cleared while flits are in the row
     - no credit is returned or forwarded once the change has taken effect (within eight cycles), flits in the row leave it, the credits owed are returned once the bit is set again
   * - ingress record and spine record in one tile in one cycle
     - the ingress record is offered and the spine record is dropped
   * - flit on a VC with a full buffer
     - dropped and counted in ``COUNT[t][5]``
