Row top: the allocator at the foot of the strip, and the congested band above the tiles (F3 to F5)
==================================================================================================

F3, F4 and F5 place the row top on the 120 um strip of F2 with the changes that F2 called for. Each ran the commands that make prints for the row's stages, at 8 threads and side by side, on T6's views. They are judged here at placement, by setup at SS and by a global route of the placed database without extra iterations and with congestion allowed (4 threads, no clock tree yet).

.. list-table:: Settings
   :header-rows: 1

   * - Run
     - RTL
     - Middle region
     - Global placement
     - Band above the tiles
   * - F2
     - 43874d2
     - 49 x 118 um
     - timing-driven
     - 4 um
   * - F3
     - d1fb12d
     - 94 x 62.4 um at the foot of the strip
     - timing-driven
     - 4 um
   * - F4
     - 4afd6a1
     - as F3
     - timing- and routability-driven
     - 4 um
   * - F5
     - 4afd6a1
     - as F3, 8 um higher
     - as F4
     - 12 um, strip 112 um (same die)

All three detail stages remove the global placer's buffers after the fences and buffer the nets again by gain (``repair_design -buffer_gain 4.0``). The RTL of d1fb12d and 4afd6a1 takes the grant and the spine credits out of two gate enables (specification, section RTL freeze), which changes no path that the placement results below turn on.

Placement
---------

.. list-table:: Placed row top at SS, and its global route without extra iterations
   :header-rows: 1

   * - Run
     - First setup repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Overflow (M2 / M4 / M6)
   * - F1 (64 um strip)
     - -526.7 to -131.2 (232 left)
     - -62.5
     - -218.4
     - 484,108 after the hold stage
   * - F2
     - -794.1 to -481.7 (752 left)
     - -423.0
     - -93,534
     - 96,268 (53,467 / 30,618 / 10,486)
   * - F3
     - -391.8 to -57.7 (10 left)
     - -39.7
     - -144.1
     - 204,547 (95,715 / 63,127 / 22,811)
   * - F4
     - -416.7 to -125.9 (902 left)
     - -58.3
     - -293.2
     - 126,994 (62,822 / 43,634 / 12,608)
   * - F5
     -
     -
     -
     -

Buffering by gain after the fences cured F2's chains, and with the allocator back in a region of F1's shape, F3 placed at -39.7 ps, the best of the row top so far. Its worst endpoints are now ``scan_out[31]``, the scan chain of tile 7 running 760 um to the west edge against a budget of 100 ps outside the row, and crossbar lanes, no longer the allocator's loop.

F3's global route overflows by twice F2's. A crossbar column multiplexer and the register file's event counters were packed at 83% around x = 215 to 265 um (7,334 cells, 1,039 um2 in 50 x 25 um), which overflowed almost every gcell there:

::

   cells 7334 area um2 1039.02912 density 0.831223296
   1070 ('gen_column[].u_xbar', 'AOI22x1')
   417 ('u_regs', 'AOI21x1')
   408 ('u_regs', 'AO21x1')

.. image:: dfly_row_grt_f3.png

Routability-driven global placement (F4) spread that spot (its overflow there fell from 8,002 to 2,534 in the worst 40 x 10 um bin) and brought the total to 126,994, at a cost of 19 ps of setup. In every run since F2 most of the overflow lies in a band about 15 um tall around the tiles' north edge, at y = 105 to 120 um, where the router has no horizontal capacity over the tiles below M7. Its nets are mainly the configuration copies (``gen_copy.settings``, ``gen_relay.settings``), the merge and allocator buses and the request entries, which leave the tiles' north pins and turn along the row there while the upper half of the strip stays almost empty.

.. image:: dfly_row_grt_f4.png

What was not run
----------------

None of the three has been routed with the global route's 30 extra iterations, which move wires out of overflowing gcells and could use the empty upper strip. The clock tree and hold stages of F3 and F4 were started after their placement and had not ended when this record was written.
