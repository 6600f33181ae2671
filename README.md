# Eastport-SWT Dragonfly switch row

One row of the Eastport-SWT Dragonfly group switch on ASAP7 at 1.06 GHz, graded for a ten-year service life at SS (0.63 V, 100 C). The row holds eight port tiles (`dfly_tile`, a hardened partition placed eight times, three `fakeregfile_128x64` macros each) and the row top (`dfly_row`) with the separable allocator, the 8 x 8 crossbar of 136-bit lanes, merge sharing of the congestion tables, the global-link level vector and an AXI4-Lite register slave. Each tile terminates one 100 Gb/s class link, keeps a 192-entry congestion table in flops and decides minimal or Valiant routes with one progressive step.

![Routed port tile, cells coloured by unit](runs/dfly_tile_route_t5.png)

The picture shows the tile as routed in run T5 (80.8 x 107.2 um die): the macros in the north-west corner with their pin channels, the table (cyan) in the centre, the buffer and request table (orange) north-east, the route (pink) and ingress (purple) on the west side and the egress (red) along the east and south edges.

**The row is not signed off.** The tile signs off: run T6, one run of the committed scripts to routing followed by an ECO stage on the routed database, ends in SIGNOFF PASS with 27 checks (setup +4.2 ps and hold +6.4 ps at SS, recorded in `runs/signoff.csv`), and `make final-tile` from an empty build folder gives the same figures and SIGNOFF PASS again (T7, and T8 on a new machine). The row top (runs F1 to F12, each in `runs/runs.rst`) places on a 120 um strip between the tiles (716.9 x 239.5 um), builds its tree around the tiles' insertion delay, repairs setup and hold, routes globally without overflow and in detail with no violation after 30 iterations (F11, repeated by F12 to the printed digit at the same thread counts). After the hold stage it reads -147.6 ps of setup at SS on placement parasitics; on the routed database's extracted parasitics -158.8 ps of setup at SS, hold -49.9 ps at SS and -36.5 ps at FF, and 9,919 pins over the slew limit; after the ECO stage's repairs -111.3 ps, -23.7 ps and -3.6 ps with 1,294 pins over the limit, before the changed nets are routed again. The ECO's route is not closed: around the kept wires its detailed route (F12) stopped in its third iteration with DRT-1231, a pin without access point; with every wire removed and the guides kept (F13) it fell from 42,744 violations to 139 in fifteen iterations and was stopped, the last iterations taking 10 to 20 minutes each on one to two threads. Since F14 the ECO removes every wire and routes the whole row top again, globally at the stage's settings and then in detail; the repaired row top does not route globally there (F14: 413 overflow, at the mouth of the channel between the two centre tiles), while the database before the repairs did. The row top therefore has no GDS, sign-off run on a layout, flat timing or own checks on a final database yet. Its setup misses are lane broadcasts from the end tiles to the far crossbar columns, clock gate enables of the columns, the allocator loop, and the AXI slave into the register file; its slow-corner hold misses are mostly the AXI slave into the register file, whose gated clock branch arrives 198 ps after the slave's (F12 record).

The RTL is frozen at commit 43874d2 (specification, section RTL freeze). Two changes followed it, at commits d1fb12d and 4afd6a1, each on report lines of run F1 (specification, section RTL freeze).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 8 flits per cycle | 8.0 | bench `workload`, `signoff --only bench` |
| Head latency, `port_in` to `spine_out` | at most 12 cycles | 11 (every head alone in the row takes exactly 11) | bench `workload`, `vectors` |
| Setup at SS with every derate, tile | met | +4.2 ps at sign-off (T6, SIGNOFF PASS); +11.3 ps before the ECO (T5) | runs/runs.rst |
| Setup at SS with every derate, row top | met | -39.7 ps WNS, -144.1 ps TNS placed on the 120 um strip (F3); -58.3 ps placed by make on the routed tile's views (F8); -71.7 ps placed with the columns above the allocator (F10), -39.9 ps on its global route probe; -205.2 ps on the global route of F6's placement with layers by resistance, before any repair there; -125.0 ps after the hold stage on the 64 um strip (F1); -147.6 ps after the hold stage and -132.0 ps (TNS -43,236.5 ps) on the global route of F10's placement, -158.8 ps on the routed row's extracted parasitics and -111.3 ps after the ECO's repairs, before their nets were routed (F11; F12 equal) | runs/runs.rst |
| Hold | met | tile +6.4 ps at SS, +8.9 ps at FF at sign-off (T6); row top +12.3 ps placed, -20.1 ps after the hold stage with both corners loaded (F1); +0.4 ps at SS and -15.2 ps at FF on the global route, -49.9 ps at SS and -36.5 ps at FF extracted, -23.7 ps at SS and -3.6 ps at FF after the ECO's repairs, before their nets were routed (F11; F12 equal; 31 of F12's 54 slow-corner misses before the ECO run from the AXI slave into the register file) | runs/runs.rst |
| SLVT share of cells | at most 25% | tile 0.0% (T6); row top 6.7% placed (P17), all levels 1.8% (P17 with the T3 tile) | `scripts/design_stats.py` |
| Flops behind clock gates | at least 85% | tile 88.8% (T6); row top 96.5% at synthesis (F1, 7,213 of 7,474); all levels 90.1% (P17 with the T3 tile) | `scripts/design_stats.py` |
| Tile utilization | 53% | 55.8% routed (T6), 47.8% placed (T5's placement) | `scripts/design_stats.py` |
| Channels between tiles | at most 12 um | 9.6 um (P17) | `scripts/design_stats.py` |
| `core_clk` skew across the hierarchy | at most 100 ps | not measured flat; strip registers 518.9 to 595.8 ps and tiles 543.2 to 544.7 ps at SS before the tree stage's repair (F1), 76.9 ps | `scripts/flat_timing.tcl` |
| Idle power against full load | at most 15% | not measured on final netlists | `scripts/power_ratio.tcl` |
| Hold buffers | under 10% of cell area | 5.5% of the tile (T6) | `scripts/design_stats.py` |
| Static IR drop | 1.0% tile, 2.0% row | tile 0.37% (T6 sign-off); row not measured | sign-off `ir` |
| Line and branch coverage | 90% each | 100% of lines (802 of 802) and 100% of branches (325 of 325) (row bench, `--only design,bench,coverage,mutants,size -j 4` with signoff 1.6d on the RTL of 4afd6a1) | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (`signoff run --only design,bench,coverage,mutants -j 4` with signoff 1.6d on the testbench of this commit's parent plus its first-credit check; lines and branches stayed at 100%). Survivor 13 (tile 3 loading its configuration a cycle early) is caught by the check that every tile owing credits sends its first one in the same cycle after `CONTROL.ENABLE` is set. Survivor 20 holds the allocator's state gate open and changes no pin; the project's `idle_gates` check fails on it. Survivors 103 and 107 change no port either: 103 loads the route stage's data registers while no flit is in them, and every reader of those registers is qualified by the stage's valid bit; 107 rewrites the router's own row of the merge table every cycle, which differs from the design only in the cycle after a `ROUTER` write, while the specification allows no traffic | `signoff run --only mutants`, `make check-idle-gates` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ram_1r1w_128x64` and `clock_gate` wrap the kit's macro and ICG |
| `tb/` | self-checking top-level testbench (twelve runs) and the macro's simulation model |
| `model/` | Python reference model with its tests, Murphi models in `model/murphi/` |
| `doc/` | specification, interface description, physical design, integration notes, design review, model checking |
| `constraints/` | SDC per level and mode, with the grade |
| `flow/` | grade set-up, Yosys synthesis, OpenROAD stages and OpenDB scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs, run records and layout pictures |
| `tests/cases/` | inputs that the project writes for its tests |

## Tools

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, rumur (for `make model` only) and the sign-off command `signoff`. Sign-off is the `signoff` command alone. Only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run` of lock, design, bench, coverage and mutants, the tile through global placement with its floorplan check, and `signoff run --early` on both levels |
| `make place-tile`, `make place-row` | the flow through placement (synthesis, scan, floorplan, grid, placement) |
| `make cts-tile`, `make route-tile`, `make eco-tile`, `make final-tile` | the tile's clock tree with setup and hold repair, global and detailed routing, the ECO on the routed database, fill, GDS, views one corner a session and the final timing |
| `make cts-row`, `make route-row`, `make eco-row`, `make final-row` | the same stages for the row top on the tile's views, with the setup repair after the tree as a stage of its own; the row top has been run through the ECO's repairs (F11, F12); its ECO route stops at the global route of the repaired row top (F14) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, then the project's own checks; it stops at the row top's stages until those close |
| `make -f flow/unit/unit.mk unit-timing UNIT=row_alloc` | a design aid: one row-top unit synthesized and placed alone, with its worst register paths |
| `make model` | the Murphi models (outside CI) |
| `make checks CHECK_STAGE=place` | the project's own checks on the placed databases |
| `make checks-selftest` | each own check on its bad input, where it must fail |

`build/` holds every result and is not committed. A stage is redone when the content of its inputs changes.
