Row placement with the shortened allocator
==========================================

The last row placement missed setup by about 1 ns, mostly in the allocator's single-cycle loop (run P3). The allocator now applies the grants of a cycle to its credit counters, output VC states and arbiter orders at the end of the next cycle, and corrects the next cycle's eligibility with the registered grants. It keeps no output VC owners, and its requests are stored decoded. A cycle-by-cycle comparison with the previous allocator (seven runs of 20,000 cycles, 25,160 to 94,860 grants each) found no difference in the grants. The merge now chooses a cycle ahead, so the tiles' ``merge_out`` wires reach only one AND-OR level. On the unit harness (``make -f flow/unit/unit.mk unit-timing UNIT=row_alloc``, SS with the grade, timing-driven placement of the unit alone) the register paths of the allocator went from -308.2 ps to +79.7 ps (repair aiming at 80 ps), and those of the merge from +125.5 to +410.7 ps. The harness is a design aid and sees no row wires.

The tiles gained the ready bits, ``CONTROL.ENABLE`` and the spine records. Their first placement (P6) missed by 46 ps on the configuration inputs, whose 203-bit comparison with the configuration register fed a clock-gate enable:

::

   Startpoint: cfg_router[0] (input port clocked by core_clk)
   Endpoint: config_updated_q$_DFF_P_
                      545.0  545.0 v input external delay
                             932.4   data arrival time
                             -46.0   slack (VIOLATED)

The comparison is now registered byte by byte, and the register loads in the cycle after. The configuration is static, so a change takes one more cycle (the tiles hold it from cycle W + 6). P7 then met setup with +15.5 ps and hold with +17.6 ps at SS.

.. image:: dfly_tile_place.png

The row top was placed twice on P7's views. Both runs stopped where the first legalization after repair could not place a repair buffer (``DPL-0017 cannot place instance wire18500`` and ``wire113369``), so neither has a legal placement or a picture. The repair before legalizing shows where timing stands:

.. list-table:: Row top, repair before legalizing, SS func
   :header-rows: 1

   * - Figure
     - P8, wirelength-driven
     - P9, timing-driven
   * - Slew repair buffers
     - 54,264 in 10,554 nets
     - 29,207 in 9,493 nets
   * - WNS before setup repair (ps)
     - -1,116.5
     - -433.5
   * - WNS after setup repair (ps)
     - -857.4
     - -163.8
   * - TNS after setup repair (ps)
     - -175,516
     - -48,548
   * - Failing endpoints after setup repair
     - 1,254
     - 585
   * - Worst endpoint
     - ``u_alloc/gnt_valid[7]``
     - ``u_alloc/consume_last[8]``

Timing-driven global placement keeps the allocator's loop far more compact and halves the repair buffers, so the row now places timing-driven (``flow/dfly_row.mk``). It took 35 minutes for global placement and 75 for repair, against 3 and 20 without. The first global placement also showed that the crossbar columns' cells sit 100 to 400 um away from their own tile until the fences pull them up, because the fences are applied only after global placement.

A rerun of P9's repair that saves the database before legalizing shows where it stops. The buffer ``wire113369`` (BUFx10) sits at (419.45, 162.13) um, just outside the north-east corner of the middle region (x 293.4 to 419.2, y 116.9 to 162.0 um), so the region step added it to the allocator's group. The repair had grown that group from 21,055 cells (47% of the region's area) at the fence step to 29,053 cells (73%), and the column regions from 14 to 21% to as much as 52%:

::

   wire113369 at (419.45, 162.13) master BUFx10_ASAP7_75t_R group middle
   middle     area   5679.4 cells  29053 util 0.73
   column_5   area   1606.0 cells   4681 util 0.52

The strip regions are sized from the synthesized cells, so they must also hold the repair buffers of the nets that cross them, and a cell just outside a region should not be pulled into it. Both are the next flow changes.

What failed or went unchecked: the strip regions were widened (region density 0.35) and the legalizing displacement raised to 150 x 80 um before P9, and it still stopped. The rerun's second legalizing, with the tool's default displacement, stopped on the same buffer, so the displacement limit is not the cause. No hold, shift-mode or post-legalizing figure of the row exists from these runs, and no row picture.
