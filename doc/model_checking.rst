Model checking
==============

Two protocols of the row are shared by several units that read and write the same state. The credit and output-VC ownership protocol runs between the link partners, the tile ingress, the allocator and the column spine. The request and grant loop runs between the tile buffers and the allocator, which keeps grants that the requests cannot yet reflect. Each protocol is described by a Murphi model in ``model/murphi/`` and checked exhaustively with Rumur at the smallest size at which requests collide. The rules at the end of this document are the decisions that the models rely on, and the specification must state each of them.

Runs
----

``make model`` generates each verifier with Rumur, compiles it with ``gcc -O2 -mcx16`` into ``build/model/`` and runs it on ``MODEL_THREADS`` threads (4 unless set). A run that takes longer than five minutes fails. Four runs change one constant of a model and must fail with a given message. They reproduce the cases at the end of this document and show that the checks can fail. ``make model`` is not part of CI.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Run
     - Model and change
     - Expected result
     - States
     - Rules fired
     - Time
   * - ``credit_protocol``
     - ``credit_protocol.m``
     - no error
     - 4,266,374
     - 21,164,811
     - 116 s
   * - ``request_pipeline``
     - ``request_pipeline.m``
     - no error
     - 448,935
     - 4,551,564
     - 105 s
   * - ``credit_release``
     - ``credit_protocol.m``, ``READY_RULE`` false
     - fails, case 1
     - 62
     - 121
     - below 1 s
   * - ``credit_ahead``
     - ``credit_protocol.m``, ``CREDIT_AFTER_READY`` false
     - fails, case 4
     - 67
     - 124
     - below 1 s
   * - ``stale_request``
     - ``request_pipeline.m``, ``GRANT_WINDOW`` 0
     - fails, case 2
     - 172
     - 301
     - below 1 s
   * - ``back_to_back``
     - ``request_pipeline.m``, ``RUN_LIMIT`` 5
     - fails, case 3
     - 246,028
     - 987,015
     - 24 s

Times are the verifier's own, measured with ``MODEL_THREADS=2`` on a machine shared with other jobs (load average 8 to 11). The whole target took 6.5 minutes, generation and compilation included. Rumur 2025.02.02 and gcc 12.4 were used. A failing run stops at the first error that one of its threads finds, so its state count and the conservation check that fails (on the port link or on the spine) change from run to run.

Altered copies of the models, which are not kept, showed that further checks can fail. A departing flit that does not raise the count of credits owed breaks credit conservation, a head that claims an owned output VC breaks the ownership invariant, and a tail that is not eligible on its own output VC triggers the deadlock check.

Credit protocol model
---------------------

``credit_protocol.m`` is a message model. Every rule is one event at one end of a link: a flit or a credit sent or taken, a ready bit registered at the other end, a reset asserted or released, or ``CONTROL.ENABLE`` set. The wires hold one flit and one credit per VC in each direction, so every latency and every order of events at the two ends is explored.

.. list-table:: Agents of the credit protocol model
   :header-rows: 1

   * - Agent
     - Role
     - State
   * - Link partner
     - sender on ``port_in``
     - credits held per input VC (0 after reset), open packet per input VC, ``port_in_rx_ready`` as registered
   * - Row ingress
     - receiver on ``port_in``
     - buffer per input VC, credits owed per input VC (the depth after reset), ``port_in_tx_ready`` as registered, ``CONTROL.ENABLE``
   * - Allocator
     - sender on ``spine_out``
     - owner per output VC, spine credits held per output VC (0 after reset), ``spine_out_rx_ready`` as registered
   * - Column
     - receiver on ``spine_out``
     - credits owed per output VC (the depth after reset), open packet per output VC, ``spine_out_tx_ready`` as registered

Two input VCs share the link and compete for two output VCs of one column. Both receivers hold two flits per VC. Packets have one or two flits, and each flit carries its input VC, output VC, head and tail markers and a one-bit sequence number per input VC. The allocator moves the front flit of an input VC to the spine when it holds a spine credit and its output VC is free (head) or owned by this input VC (tail). A head of a two-flit packet claims the output VC and the tail releases it.

The run starts with the partner, the row and the column in reset. The ingress and the allocator share the row's reset. A joint reset of all three can be asserted once, at any point. It discards every flit and credit on the wires, clears every registered ready bit and ``CONTROL.ENABLE``, and returns the model to its start state, so one reset reaches every state that more resets would, and the deadlock checks cannot be met by a reset. Each of the three then leaves reset on its own, in any order and after any number of events at the others.

A ready output is high while its end is out of reset. The register of it at the other end is held low while that end is in reset, and rises in a rule of its own at any time after both ends are out of reset, so every delay of the ready path is explored. A receiver returns a credit only while its register of the sender's ready is high, and the ingress only while ``CONTROL.ENABLE`` is also set. A sender sends only while its register of the receiver's ready is high, and takes a credit from the wire only after that register has risen (rule 3). A credit that reaches a sender in reset or before that register has risen is ignored, as in the hardware, and is lost. Software sets ``CONTROL.ENABLE`` once after each reset, at any time after the row is out of reset.

.. list-table:: Checks of the credit protocol model
   :header-rows: 1

   * - Property
     - Check
   * - No flit without a credit
     - a flit taken by a full ingress buffer, a count of credits owed above the depth, and a credit that takes a sender above the depth are errors
   * - Credits conserved
     - once both ends of a loop are out of reset, per input VC credits held + flits on the link + flits buffered + credits owed + credits on the wire equal the depth, and the same per output VC on the spine, so no credit is lost or duplicated
   * - Unexpected messages
     - a flit that reaches an agent in reset, a head inside an open packet and a tail without its head are errors
   * - One owner per output VC
     - the owner table and the packet that each input VC has in progress agree in both directions, and a buffered tail belongs to the packet that owns its output VC
   * - No interleaving on an output VC
     - at the column, a head arrives only when no packet is open on its output VC, and a tail only from the input VC whose head opened it
   * - Order per VC
     - the sequence number of each input VC alternates at the column
   * - No deadlock
     - Rumur's deadlock detection (in every state some rule changes the state), and two liveness properties. From every state the buffers and wires can empty, and every sender can regain its full credit.

A flit sent without a credit would take a receiver beyond its depth or break conservation, so the first two checks cover it. Covers confirm that a head waits for an output VC owned by the other input VC, that a buffer fills, that a flit departs while reset credits are still owed (Design review, finding R8), that one agent is out of reset while another is in reset, that the ingress holds its reset credits until it registers the partner's ready and until ``CONTROL.ENABLE`` is set, and that a credit waits on the wire until the allocator registers the column's ready.

The model leaves out the following.

* The egress loop on ``port_out`` has the same protocol with the roles exchanged and is not modelled separately. The ``spine_in`` loop, in which the egress forwards the partner's credits to the column, is not modelled.
* The rate of one credit per VC per cycle is not modelled. Credits can take any time, so conservation is checked for every rate.
* A reset is asserted at all ends together, as the specification requires, and empties the wires and the ready registers at once. In the hardware the minimum reset length of 16 cycles does this, and it must exceed the flight time of a flit, a credit and a ready bit. Otherwise a receiver that leaves reset early can still register the sender's ready from before the reset.
* The register of a ready output is folded into the delay of the ready path.
* ``CONTROL.ENABLE`` is set once after each reset and never cleared. Clearing it in operation only holds back the ingress credits, and the model already lets a credit wait for any time, so clearing adds no new order of events.
* The order between the two input VCs is a free choice. Fairness is not checked, and the liveness properties show that the buffers can empty, not that they will under round-robin.
* Depths are 2 instead of 32. The one-bit sequence number finds a lost, repeated or exchanged neighbouring flit. The paths are first-in first-out, so no longer reordering can arise.

Request pipeline model
----------------------

``request_pipeline.m`` is a cycle model. One rule is one ``core_clk`` cycle, and its parameters are the inputs of that cycle: the flit written at each tile (none, the tail of the open packet, or a head with its column and length) and the output VCs that hold a spine credit. Registers follow the head flit pipeline of the specification, section Head flit latency.

.. list-table:: Registers of the request loop
   :header-rows: 1

   * - Head cycle
     - Hardware
     - Model
   * - 4
     - macro, request table and request register write
     - ``buffer``, ``request`` (a flit written in cycle 4 is in ``req_*`` in cycle 5)
   * - 5
     - request wire, allocator input register
     - ``alloc_in``
   * - 6
     - allocation, grant register
     - ``owner``, ``tile_pointer``, ``column_pointer``, ``grant``
   * - 7
     - grant at the tile, macro read address, read pointer
     - read of the front flit of ``buffer``
   * -
     - grants of the last three cycles, per tile
     - ``grant``, ``grant_age``

A grant made in cycle A moves the read pointer at the end of cycle A + 1, is in the request register from cycle A + 3, and is first seen by the allocation in cycle A + 4. In cycle X the allocator counts the grants made to each input VC in cycles X - 1 to X - 3 and considers the request entry at that index. The input stage picks one eligible VC per tile by round-robin, and the column stage one tile per column by round-robin over the tiles whose pick targets it. With two contenders round-robin and the least-recently-granted order of the specification are the same. A pointer moves only when its contender is granted.

The model has 2 tiles, 2 VCs per tile, 2 columns and one output VC per column. Tile 0 VC 0 holds up to four flits and sends to both columns. Tile 0 VC 1 sends to column 1 and tile 1 VC 0 to column 0, each holding one flit, and tile 1 VC 1 is idle. Column 0 therefore carries contention between tiles and column 1 contention between the two VCs of one tile. Four buffered flits and a flit written in the same cycle saturate the request count at 4.

.. list-table:: Checks of the request pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - No flit granted twice, none granted that is not buffered
     - at every grant the entry that the allocator considered must be the oldest flit of that input VC that is neither granted nor read, and that flit must exist
   * - The granted flit is the one the allocator believed
     - at the macro read, the head and tail markers, column and output VC of the flit read must equal the entry carried by the grant
   * - A head is granted only when its output VC is free or owned
     - in the flits read, a head appears only when no packet is open on its output VC, and a tail only from the input VC whose head opened it
   * - Tails release ownership
     - the owner table equals the packet open on each output VC as the reads see it, once the flit of the grant register is read
   * - No deadlock
     - in every state with no grant in flight and an allocator input register that reflects the buffers, no flit is buffered, or some input VC is eligible when every spine credit is present, or an open packet can take its tail. Rumur's deadlock detection runs as well.
   * - Consecutive grants
     - a cover of three consecutive grants to one input VC in the main run, and the run ``back_to_back``, which fails when one input VC is granted in five consecutive cycles (case 3)

Rumur's liveness check did not finish within the time limit on this model, so deadlock is checked as a safety property. Without a grant for three cycles and without new heads, every register of the loop settles, so an input VC that can never move again shows in a settled state, which the invariant covers. Covers confirm that two tiles meet on one column, that the request count saturates, that one input VC is granted in three consecutive cycles, and that a head waits while another input VC owns its output VC.

The model leaves out the following.

* The ``xb`` register, the broadcast lane, the column multiplexer and ``spine_out`` only delay the flit read and are not modelled.
* Spine credits are inputs of every cycle rather than counters. Column 0 may lack a credit in any cycle, and column 1 always holds one, to stay within the time limit. The counters are checked in the credit protocol model.
* One output VC per column, 4 flits per VC instead of 32, and the sizes of the row (8 tiles, 4 VCs, 8 columns) are not modelled. Tile 0 VC 0 is the only input VC that holds more than one flit.
* The allocator input register keeps only the entry that the next allocation reads, the request register the two entries that can be read, and both counts are limited to the range that is compared. The allocation reads nothing else, so the limits change no decision and only keep idle fields from splitting states.
* Fairness is not checked. The specification's bound of eight grants per column for a contender is not covered.
* Reset is not modelled. The start state is the state after a joint reset.

Rules for the specification
---------------------------

The models rely on the rules below, and the specification must state each of them. A model run fails without rules 2, 3, 7 and 9.

#. A joint reset is asserted at both ends of every credit loop in the same cycle and lasts long enough that every flit, credit and ready bit on the wires is discarded. The ends may leave it in different cycles. In the cycle in which reset is asserted, reset takes precedence over every other update of a credit count, a count of credits owed, a buffer pointer and an output VC owner. A flit read in that cycle is not credited, because the count of credits owed is set to the depth instead.
#. A sender's ready rises only once its credit counters are out of reset, and the receiver's register of it is held low during the receiver's reset. A receiver returns credits only while that register is high and keeps the credits owed until then (case 1).
#. A sender holds zero credits, sends nothing and ignores the credit bus while its register of the receiver's ready is low. A receiver's credit must therefore never reach the sender's credit counter before the receiver's ready has reached the sender's register. The path of a credit, from the count of credits owed to the sender's counter, must take at least as many cycles as the path of the ready, from the receiver's first cycle out of reset to the sender's register (case 4).
#. While ``CONTROL.ENABLE`` is clear the ingress returns no credits and keeps counting the credits owed, and once it is set it returns them. The ready outputs do not depend on it.
#. The buffers are empty in the first cycle out of reset, so no flit is read in that cycle and the only credits owed are the reset credits.
#. A flit that reaches a full buffer or an agent in reset, and a credit that would take a sender above the depth, are protocol errors. A credit that reaches a sender in reset or before its register of the receiver's ready has risen is ignored and lost. Under rules 1 to 3 none of them occurs.
#. At each allocation the allocator counts its grants to each input VC of the last three cycles and considers the request entry at that index. An input VC is eligible only if its request count exceeds that number. A grant to an input VC whose buffered flits are all granted is therefore never made, and a tile that received one would have no flit to read (case 2).
#. A flit written in cycle W is in ``req_*`` in cycle W + 1. A grant made in cycle A moves the read pointer at the end of cycle A + 1 and is reflected in ``req_*`` from cycle A + 3. The request count is the number of buffered flits not yet read, saturating at 4. The allocator reads only the entry at the index of its grants in flight and whether the count exceeds it.
#. A granted head claims its output VC and a granted tail releases it, both at allocation, and the next allocation sees the change. A single-flit packet claims and releases in one grant, so another input VC can claim the output VC in the next cycle. An input VC is eligible when the output VC of its considered entry is free or owned by it. The checks on the flits read show that a head then never finds its output VC owned by its own input VC and a tail never finds it free, so the rule needs no distinction between heads and tails.
#. A tile whose picked VC loses its column receives no grant in that cycle, and its VC arbiter does not move. A column arbiter moves only to a tile it grants.
#. Every grant consumes one spine credit of its column and output VC at allocation.
#. One input VC can be granted in every cycle, also across a packet boundary and a change of column (case 3).

Counterexamples
---------------

Cycles are counted from the first step of each trace.

Case 1, credit returned before the sender is ready. The run ``credit_release`` drops the ready rule, so a receiver returns credits as soon as it is out of reset (the ingress once ``CONTROL.ENABLE`` is set). One trace it gave is the following.

#. All agents are in reset. The column owes 2 credits on each output VC and the allocator holds none.
#. The column leaves reset while the row stays in reset.
#. The column returns one credit on output VC 0.
#. The allocator, still in reset, ignores the credit.
#. The row leaves reset. Output VC 0 of the spine loop now counts one credit instead of two, and the conservation check fails.

The VC then runs with one credit less for good, and a VC that loses all its reset credits never sends again. The same holds on ``port_in`` when the row leaves reset before the partner, and on ``port_out`` when the partner leaves reset before the row. Rule 2 excludes it, because the column returns nothing until it has registered ``spine_out_tx_ready``, which rises only when the row is out of reset. The reference model's credit tests repeat the case cycle by cycle. Test scenario: ``tests/cases/murphi_release_skew.txt``.

Case 2, head granted twice on a stale request. The run ``stale_request`` makes the allocator ignore its grants in flight, as a request loop without them would (Design review, finding R1).

#. Cycle 0. Tile 1 writes the head of a two-flit packet for column 0 on VC 0. It is in the request register at the end of the cycle.
#. Cycle 1. The allocator input register takes the request. Column 0 has no spine credit.
#. Cycle 2. Column 0 has a credit, and the head is granted. Tile 1 VC 0 owns the output VC of column 0.
#. Cycle 3. The allocator input register still shows the head, because the request cannot reflect the grant before cycle 6. The head is considered again and is eligible, since its own input VC owns the output VC. It is granted a second time while the tile reads it, and no flit is left for that grant.

With rule 7 the allocator counts one grant in flight in cycle 3, the request count of 1 does not exceed it, and the VC is not eligible. Test scenario: ``tests/cases/murphi_stale_request.txt``.

Case 3, one input VC granted in five consecutive cycles. The run ``back_to_back`` fails when an input VC is granted five cycles in a row, and its trace shows the path.

#. Cycle 0. Tile 0 VC 0 takes the head of a two-flit packet for column 0, and tile 1 VC 0 a single-flit packet for column 0. Column 0 has no spine credit.
#. Cycle 1. Tile 0 VC 0 takes the tail. Column 0 has no spine credit.
#. Cycle 2. Tile 0 VC 0 takes a single-flit packet for column 1. Column 0 has a credit, both tiles request it, and tile 0 is granted its head.
#. Cycle 3. Tile 0 VC 0 takes a single-flit packet for column 0 and is granted its tail. The flit of tile 1 waits, because tile 0 VC 0 owns the output VC.
#. Cycle 4. Tile 0 VC 0 takes another single-flit packet for column 0 and is granted its flit for column 1. Tile 1 is granted on column 0.
#. Cycles 5 and 6. Tile 0 VC 0 is granted its two flits for column 0.

Test scenario: ``tests/cases/murphi_back_to_back.txt``.

Case 4, credit ahead of the receiver's ready. The run ``credit_ahead`` lets a sender take a credit from the wire before it has registered the receiver's ready, as a credit path shorter than the ready path would. One trace it gave is the following.

#. All agents are in reset. The ingress owes 2 credits on each VC and the link partner holds none.
#. The row and the column leave reset, and software sets ``CONTROL.ENABLE``.
#. The partner leaves reset, and the row registers ``port_in_tx_ready``.
#. The ingress returns one credit on VC 0.
#. The partner has not yet registered ``port_in_rx_ready`` and ignores the credit. VC 0 of the port link now counts one credit instead of two, and the conservation check fails.

The specification's two ready rules alone do not exclude this. A ready output comes from a register, so it can rise a cycle after its end leaves reset, while nothing stops the receiver from returning a credit in that first cycle if it has already registered the sender's ready. Whether the credit then overtakes the ready depends on the registers on each path at both ends. Rule 3 excludes it. In the row, the ingress returns nothing before software has set ``CONTROL.ENABLE``, and the first AXI write after a core reset is accepted in cycle R + 5 at the earliest, when the ready outputs rise. A partner or a spine column that returns credits as soon as it has registered the row's ready has no such margin. The test scenario checks the row's side of the rule on ``spine_out``, where the row is the sender. Test scenario: ``tests/cases/murphi_credit_ahead.txt``.
