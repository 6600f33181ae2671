Row placement: lane register and an evenly spread allocator
===========================================================

The committed flow of P19 placed the row top legally at -207.8 ps at SS, one crossbar lane into column 0 (``lane_select[5]`` through the column multiplexer into ``spine_out_flit[90]``). Global placement gathers every column multiplexer where the eight lanes meet, near the middle of the strip, and from there the multiplexer's output ran 310 um back to its column's register, behind a chain of eleven ``BUFx3`` repeaters at about 23 um each:

::

   gen_column[0].u_xbar/_1604_/Y (NAND2x2_ASAP7_75t_SL)        740.8 ^   at (361.1, 59.9) um
   wire105660/Y (BUFx6f_ASAP7_75t_SL)                          810.3 ^   at (255.6, 113.9) um
   ...
   wire105650/Y (BUFx3_ASAP7_75t_SL)                          1080.2 ^   at (67.0, 173.6) um
   gen_column[0].u_xbar/spine_out_flit[90]$_DFFE_PP_/D        1081.6 ^   at (47.2, 180.1) um
                                                              -207.8   slack (VIOLATED)

The plan leaves one cycle of the 12-cycle budget for a stage that timing adds. Each column now registers the selected lane at its multiplexer (``lane_*_q`` in ``row_xbar``) and loads ``spine_out`` from that register in the next cycle, so a head takes 11 cycles from ``port_in`` to ``spine_out`` and the spine credit loop 8 cycles. The bench checks both exactly (commit 879e5dd).

P21 is the committed flow with that RTL, from synthesis. Before legalizing it met setup (0.0 ps), but legalizing broke it again, this time in the allocator and in the column multiplexers: the allocator's cells moved 10.3 um on the median and up to 45.2 um, 5,883 of them more than 20 um. The middle region was 94 x 62 um, sized from the synthesized cells, and held 27,076 cells at 58% after repair, and the fence step had mapped the allocator onto it with the crowding that global placement gave it, so legalizing had to spread it. The crossbar cells that global placement had put inside the region were mirrored out cell by cell, which split each multiplexer over both sides of the region (``lane_select[3]`` into ``lane_flit_q[92]`` of column 3 at -262.8 ps).

Runs P22 to P26 took P21's global placement through the fence step and the detailed placement stage again, each with a changed fence step:

.. list-table:: Row top, detailed placement stage on P21's global placement, SS, func
   :header-rows: 1

   * - Run
     - Fence step
     - Before legalizing (ps)
     - Legal WNS / TNS (ps)
     - Worst endpoint
   * - P21
     - middle region from the synthesized cells at 0.35, members mapped, other cells mirrored
     - 0.0
     - -266.2 / -36,370
     - ``u_alloc/gnt_valid[7]``, then the column 3 multiplexer
   * - P22
     - region set after global placement for 40% of its members' area, crossbar cells slide out towards their column
     - +0.1
     - -337.5 / -21,038
     - the allocator
   * - P23
     - as P22, members spread evenly over the region
     - -140.6
     - -49.3 / -157
     - ``u_alloc/gnt_valid[7]``
   * - P24
     - as P23 at 50%
     - -124.0
     - -33.8 / -77
     - the allocator
   * - P25
     - as P23 at 45%
     - -143.8
     - -26.5 / -33
     - ``u_alloc/consume_last[15]``
   * - P26
     - as P22, positions halfway between mapped and evenly spread
     - not read
     - -30.7 / -91
     - ``u_alloc/gnt_valid[7]``

Spreading the allocator evenly costs timing before legalizing, which repair after legalizing wins back, while legalizing then moves its cells by 0.2 um on the median and at most 6.0 um (P25), against 10.3 and 45.2 um in P21. A mapping that keeps the placer's crowding times well before legalizing and cannot be legalized (P21, P22). A smaller region (P24) spreads the loop less but fills to a higher density. The flow now sizes the middle region after global placement so that its members fill 45% of it, spreads them evenly in their order (ranked by height, then along the strip within 24 bands of rows), and slides crossbar cells out of it by its width towards their own column.

P27 is that committed flow's detailed placement stage on P21's global placement at 8 threads, which is what ``make place-row`` gives from synthesis (global placement does not read the fences). It also passes the column buffers to ``remove_buffers`` as cells. Passed by name, the tool printed a warning for each escaped name of a ``gen_column`` cell (854 in P25), although it removed the same 1,392 buffers.

P27 gave the same figures as P25, within the aim of about -47 ps (5% of the period) at both modes:

::

   mode func corner SS
   cells 92819 (buffers 47868), taps 10760, cell area 12454.6 um2, core 128245.9 um2, macros 68290.9 um2
   worst slack max -26.5
   tns max -33.1
   worst slack min 12.2
   mode shift corner SS
   worst slack max 8243.5
   worst slack min 12.2

The two failing endpoints are in the allocator's loop (``consume_last[26]`` into ``consume_last[15]`` at -26.5 ps and into ``gnt_valid[7]`` at -6.6 ps). No crossbar path fails.

.. image:: dfly_row_place_p27.png

The picture shows the allocator (green) spread over the middle region, the crossbar columns (orange) on both sides of it and in their bands along the north edge, the register file (pink) in the west half of the strip and the AXI slave (red) at the west edge.

What failed or went unchecked: P26's report was written by hand after its make stopped with an error two minutes after the database had been written, and the stage log ends early; the cause is not known. The row top still has 60 pins over the 80 ps slew limit after placement (P25, worst 152.6 ps behind a column buffer), which the clock tree stage's repair must clear. No run varied the band count, and the slide of crossbar cells was not tried without even spreading after P22.
