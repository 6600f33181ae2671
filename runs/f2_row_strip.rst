Row top on a 120 um strip (F2)
==============================

F2 is the row top of F1 (the RTL of 43874d2, T6's views) on a strip of 120 um instead of 64 um, after F1's global route had overflowed by 484,108 in the middle of the strip (design review, finding R20). The die is 716.9 x 239.5 um. The run used the commands that make prints for the row's stages, at 8 threads, from F1's synthesized netlist. It was stopped in its clock tree stage, once its placement had been judged.

Changes against F1
------------------

* The strip is 120 um, so the floorplan's middle region, sized from the allocator's area over the strip's height, came out 49 x 118 um (F1: 93 x 62 um).
* The detail stage removed the global placer's 24,115 buffers after the fences and buffered every net again with ``repair_design``, since F1's worst path after its hold stage ran through a placer buffer that the fences had left 45 um away.

Placement
---------

Global placement took 53 minutes and the detail stage 40 minutes. The electrical repair after the removal put 36,808 buffers on 7,871 nets, and the first setup repair started from far behind F1's:

::

       0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -794.109 | -208623.9 | -190076.3 | 912 | u_alloc/consume_last\[24\]$_SDFF_PN0_/D
    final | 90 | 2377 | 162 | 0 | 150 | +0.0% | -481.669 | -93658.6 | -104101.4 | 752 | u_alloc/gnt_valid\[7\]$_SDFF_PN0_/D

The placed database reads -423.0 ps at SS with a TNS of -93.5 ns (F1: -62.5 ps). Its worst path runs from ``u_alloc/picked_last[2]`` through a chain of 19 ``load_slew`` and ``wire`` buffers (``BUFx2`` and ``BUFx3``, about 550 ps), which the electrical repair strung along a wide allocator net in the tall region. On F1's fenced database, the same removal followed by ``repair_design -buffer_gain 4.0`` gives -422.5 ps before setup repair (TNS -65.0 ns), against -526.7 ps (TNS -95.7 ns) with F1's stage, so the detail stage now buffers by gain after the removal, and the middle region is held to 62.4 um at the foot of the strip.

Global route on the placement
-----------------------------

Global routing of the placed database (no clock tree, no extra iterations, congestion allowed, 4 threads):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2784948       1021312           36.67%            38 /  1 / 53467
   M3             3618381        884590           24.45%             2 /  4 / 1183
   M4             2748469        628657           22.87%            20 /  1 / 30618
   M5             2684474        235787            8.78%             1 /  3 / 509
   M6             1774164        338784           19.10%            10 /  1 / 10486
   M7             1672710         15612            0.93%             0 /  1 / 5
   Total         15283146       3124742           20.45%            71 / 11 / 96268

The overflow is a fifth of F1's, and it has moved. Nearly all of it lies in the band at the foot of the strip over the whole row, heaviest between x = 240 and 440 um, where timing-driven placement had put most of the strip's cells next to the tiles' north pins, while the upper half of the strip stayed almost empty.

.. image:: dfly_row_grt_f2.png

The picture shows the congested gcells in red over F2's placement. Global placement of the row is now routability-driven as well (run F4).

What was not run
----------------

F2 has no clock tree, hold stage or detailed route. Its tree stage was stopped because a placement at -423 ps cannot decide anything after it.
