Row top with empty channels, a denser grid and the cloned clock gates padded (F17)
==================================================================================

F16 left three causes that its reports point to. The centre channel's mouth was the only place where the global
route overflowed, and F16's database held 240 cells in that channel (clock loads, hold and wire buffers,
``INVx13`` and ``CKINVDCx20``), whose nets all had to pass its 6 um mouth. The worst setup path ran through
one of them, ``wire115520`` (``BUFx3``), which drove 80.2 fF into the channel at 349 ps of slew. The static drop
was 3.48% on VDD against the row's 2.0%, spread over the strip rather than at single cells. Port registers of
the crossbar columns missed the port skew limit by up to 179 ps.

Changes
-------

- The seven channels between the tiles hold no rows and carry a placement blockage up to the foot of the strip
  (``flow/python/row_floorplan.py``). The bands at the row's two ends keep their rows.
- The row grid has M5 at a 5.4 um pitch (was 10.8), and M8 and M9 in 2 um pairs every 6 and 10 um (were
  1.6 um every 25 and 50 um) (``flow/openroad/row_pdn.tcl``). ``signoff/dfly_row.bumps.toml`` was written again
  from the new floorplan by ``make build/flow/dfly_row/bumps.toml``.
- The row tree's pad pass counts every clock gate as a gate (``flow/openroad/row_cts.tcl``).

Grid
----

The variants were tried on F16's routed database (``pdngen -ripup``, the grid built again, then the sign-off
run's own IR script with its instance power and resistances, the sources placed by the rule of
``flow/python/bump_sources.py``). Each took about three minutes on one thread.

.. list-table:: Static drop on F16's placement by grid
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (the sign-off run's figure)
     - 3.48%
     - 2.98%
   * - as built, grid removed and built again by the probe
     - 3.48%
     -
   * - M8 and M9 in 2 um pairs every 6 and 10 um
     - 2.20%
     - 2.11%
   * - the same and M5 at 5.4 um
     - 1.46%
     -
   * - the same and M6 at 5.4 um instead of M5
     - 1.43%
     -
   * - the same and M7 at 5.4 um instead of M5
     - 2.11%
     -

Two micrometres is the deck's widest M8 and M9 (``M8.W.5``, ``M9.W.5``), and the pairs' 1 um spacing meets
``M8.S.8`` and ``M9.S.8``. M6 carries the strip's horizontal wiring, so the denser straps went on M5.

Tree
----

A probe of F16's tree stage (placement parasitics, no derate) found the crossbar column 0's 146 spine
registers at 678.6 ps against a mean of 593.4 ps over the registers on port paths, 139 of them more than
47 ps late. Their clock passes ``clone_1_gen_column[0].u_xbar/u_gate.u_icg``, a copy of the column gate that
the tree builder made near them and fed through four buffers. The pad pass took its list of gates before the
tree builder ran, so it saw nothing below the clone and padded the branches above it for the other sinks.
The same tree stage on F16's placement with every ``ICG`` cell taken as a gate:

.. list-table:: Tree stage on F16's placement (SS, placement parasitics)
   :header-rows: 1

   * -
     - F16
     - clones counted
   * - strip sinks
     - 437.5 to 670.9 ps
     - 544.5 to 617.2 ps
   * - strip sinks at FF
     - 269.9 to 390.3 ps
     - 318.1 to 359.9 ps
   * - registers on port paths (probe's own set, scan paths included)
     - 445.2 to 684.2 ps, 139 more than 47 ps from the mean
     - 555.0 to 629.1 ps, none
   * - pad buffers in three rounds
     - 804, 96, 3
     - 848, 165, 1

Two other changes to the pad pass were tried first and dropped: rounding every count down, and a first
round that pads only 60% of the lack. Both left the column 0 registers as late, since the cause was the clone.

Runs
----

.. list-table:: F17 attempts (10 threads)
   :header-rows: 1

   * - Attempt
     - Floorplan
     - Result
   * - F17a
     - placement blockage over every channel, rows kept
     - the detail stage stopped at ``check_placement`` with 6,535 instances off legal rows, the taps that
       ``tapcell`` had put in the blocked rows
   * - F17b
     - rows cut out of every channel and out of both end bands
     - the detail stage exited with an error and no message in its log; ``check_placement`` on the same
       database stops with ``vector::_M_range_check: __n (which is 879) >= this->size() (which is 476)``,
       since some heights had no row at all
   * - F17
     - rows cut out of the seven channels between tiles, end bands kept (commit 542655c)
     - ``make final-row FLOW_THREADS=10`` from the floorplan on; figures below
   * - F17p
     - F17b's placed database with a row added at each missing height in the west end band by a probe
       script, then the committed detail, tree, setup, hold and global route scripts by hand at 6 threads,
       outside make
     - an early look at the global route, 35 minutes ahead of F17; figures below

.. list-table:: F17 and the F17p probe by stage (SS, every derate)
   :header-rows: 1

   * - Stage
     - F17
     - F17p
     - F15 and F16
   * - global placement
     - 38 minutes
     - (F17b's)
     - 39 minutes
   * - detail stage
     - 33 minutes; ``place_func.rpt`` setup -147.4 ps (TNS -302.4 ps), hold +17.8 ps; no cell in a channel
     - 25 minutes; the stage's last repair line -58.2 ps
     - -55.3 ps (TNS -207.3 ps), hold +18.4 ps; 240 cells in the centre channel at the end
   * - clock tree, strip sinks
     - 557.2 to 624.9 ps, mean 588.2 ps (tiles 567.6 ps)
     - 573.5 to 633.2 ps, mean 598.4 ps (tiles 567.9 ps)
     - 437.5 to 670.9 ps, mean 581.6 ps (tiles 567.6 ps)
   * - setup stage
     - -129.1 ps, TNS -62,844 ps over 1,827 endpoints
     - -136.7 ps, TNS -58,519 ps over 1,810 endpoints
     - -126.9 ps, TNS -44,523 ps over 1,601 endpoints
   * - hold stage
     - setup -148.2 ps (TNS -46,804.0 ps), hold +0.4 ps at SS and -17.1 ps at FF, 848 pins over the slew
       limit (``reports/cts_func.txt``)
     - ended
     - setup -126.9 ps (TNS -25,997.1 ps), hold -21.4 ps at SS and -19.2 ps at FF, 848 pins over the slew
       limit
   * - global route
     - 45 minutes, 30 congestion iterations, 776 overflow (M7 475, M6 256, M4 20, M2 11, M3 8, M5 6),
       2,361,000 um; setup -487.7 ps, hold -178.5 ps; the run was stopped there
     - 43 minutes, 30 congestion iterations, 800 overflow (M6 340, M7 355, M4 37, M2 31, M3 26, M5 11),
       2,330,952 um; setup -447.1 ps, hold -145.1 ps
     - 581 overflow (M7 357, M6 176), 2,269,705 um; setup -392.5 ps, hold -107.8 ps (F16)

F17's worst placed path is a core_clk to axi_clk crossing, ``u_regs/rst_stage3_n`` into
``u_axi/s_axi_wready``, through seven wire buffers of about 30 um each (ideal clocks at this stage). The
placed hold is close to F15's.

The empty channels did not remove the overflow. F17's congestion report holds 62 gcells at x 276 to 320 um
and y 111 to 134 um, and F17p's 99 gcells lie at x 260 to 320 um and y 110 to 140 um: the foot of the strip above the channel between ``u_tile_2`` and ``u_tile_3``,
where the register file, the merge unit and the allocator region meet (``dfly_row_grt_f17p.png``). Their
nets are the columns' ``settings`` and ``levels`` buses and ``u_alloc`` and ``u_merge`` nets, which cross
there horizontally. The global route came out worse than F16's on overflow and on setup. A likely reading,
not yet checked, is that the demand that F16's channel cells drew down into the centre channel now crowds
the strip's foot beside it. The next run needs that corner's demand traced before anything else.

.. image:: dfly_row_grt_f17p.png

What failed or went unchecked
-----------------------------

- F17 was stopped after its global route, which was worse than F16's on overflow and setup, so no detailed
  route, static drop, port skew or sign-off of this flow exists. The grid's 1.46% and the tree stage's port
  register spread were measured on F16's database, not on F17's.
- F17p is a probe outside make, on a floorplan that the committed scripts do not build (rows added at the
  west end only); its figures point the way and are not a result of the flow.
- The strip-foot overflow above is not traced further.
- The pad pass still leaves the strip mean 20 to 30 ps after the tiles at SS, since it pads for the corner
  that lacks least, and the tiles lack nothing at FF.
