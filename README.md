# Eastport-SWT Dragonfly switch row

One row of the Eastport-SWT Dragonfly group switch on ASAP7 at 1.06 GHz, graded for a ten-year service life at SS (0.63 V, 100 C). The row holds eight port tiles (`dfly_tile`, a hardened partition placed eight times, three `fakeregfile_128x64` macros each) and the row top (`dfly_row`) with the separable allocator, the 8 x 8 crossbar of 136-bit lanes, merge sharing of the congestion tables, the global-link level vector and an AXI4-Lite register slave. Each tile terminates one 100 Gb/s class link, keeps a 192-entry congestion table in flops and decides minimal or Valiant routes with one progressive step.

![Routed port tile, cells coloured by unit](runs/dfly_tile_route_t11.png)

The picture shows the tile as routed in run T11 (80.8 x 107.2 um die): the macros in the north-west corner with their pin channels, the table (cyan) in the centre, the buffer and request table (orange) north-east, the route (pink) and ingress (purple) on the west side and the egress (red) along the east and south edges.

**Neither level is signed off.** The tile passes the sign-off command: run T11 ends in SIGNOFF PASS with 27 checks (setup +5.6 ps and hold +6.4 ps, recorded in `runs/signoff.csv`; the flow's own final report reads +4.4 ps and +6.7 ps at SS and +6.4 ps of hold at FF). T11 is the first tile whose clock nets meet the specification's 40 ps transition limit: at SS, TT and FF no clock pin is over it (worst 34.6 ps at SS, `scripts/clock_transition.tcl`), where T9's tile, rebuilt as T9b, had 403 pins over at SS (worst 70.49 ps at a macro clock buffer) and 7 at TT, which neither the sign-off command nor the flow's reports showed. Each macro clock pin now has a buffer of its own, and the tile's tree stage and ECO resize or split clock drivers to stay under the limit (T10 record). Its clock trunk, however, has 165.03 um of wire outside M5-M6, so the project's clock layer check fails and the tile misses that target (pending list). The row top's figures below were all made on T9's tile views; the row top has not been rebuilt on T11's tile, whose clock tree and boundary timing differ. The row top was rebuilt from synthesis on the register slave's reset change (F15). It placed and repaired better than before (setup -126.9 ps at SS after the hold stage, against -147.6 ps in F12), but its global route ended with 581 overflow at the top of the channel between the two centre tiles. With that overflow left to the detailed route (F16), the detailed route ended with no violation after 15 iterations, and the row was filled, streamed to GDS, extracted, timed and written as views. Its timing is far from closed: at SS with extracted parasitics setup is -367.3 ps and hold -94.8 ps, at FF hold is -132.9 ps, and 11,345 pins exceed the slew limit, misses that were already on the global route (-392.5 ps). The ECO's repairs, which took F12 from -158.8 ps to -111.3 ps, have not been run on this database, since their route missed in three attempts (F12 to F14), so the row is filled from its routed database and the misses stand in the pending list. The sign-off command on the routed row fails slack, electrical, clocks, ir (3.48% static drop against 2.0%) and record, while its DRC and LVS decks pass in a run of their own, and the project's flat timing (setup -222.9 ps across the tile boundary, skew 242.0 ps) and clock layer check (890.62 um of the row's trunk outside M6-M7) fail too (F16 record). The row outline is 2.99:1 against the specification's near 4:1.

Those row figures are of the flow before commit 542655c. That commit empties the channels between the tiles of rows and cells, puts M5 at a 5.4 um pitch and M8 and M9 in 2 um pairs every 6 and 10 um, and lets the row tree's pads see the clock gates that the tree builder clones. On F16's database the new grid reads 1.46% of static drop on VDD against 3.48%, and on F16's placement the new pad pass keeps the registers on port paths within 47 ps of their mean at the tree stage (placement parasitics). The run on it (F17) read -148.2 ps of setup and +0.4 ps of hold at SS after its hold stage (F15: -126.9 ps and -21.4 ps), but its global route overflowed by 776 at the foot of the strip west of the allocator region and read -487.7 ps, worse than F16, so the empty channels moved the congestion rather than removing it. F17 was stopped there (F17 record).

The RTL is frozen at commit 43874d2 (specification, section RTL freeze). Three changes followed it: at commits d1fb12d and 4afd6a1, each on report lines of run F1, and at commit 161eb30 on the testbench's failing `axi_reset` run (specification, section RTL freeze).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 8 flits per cycle | 8.0 | bench `workload`, `signoff --only bench` |
| Head latency, `port_in` to `spine_out` | at most 12 cycles | 11 (every head alone in the row takes exactly 11) | bench `workload`, `vectors` |
| Setup at SS with every derate, tile | met | +5.6 ps at sign-off (T11, SIGNOFF PASS; +4.4 ps in the flow's final report), -5.7 ps in the final report with the ECO's setup repair to 0 ps (T10); +4.2 ps on the earlier clock tree (T6 to T9, SIGNOFF PASS) | runs/runs.rst |
| Setup at SS with every derate, row top | met | F15 on the current RTL: -55.3 ps placed, -126.9 ps (TNS -25,997.1 ps) after the hold stage, -392.5 ps on the global route with 581 overflow and -367.3 ps routed and extracted (F16, no ECO); earlier RTL: -39.7 ps WNS, -144.1 ps TNS placed on the 120 um strip (F3); -58.3 ps placed by make on the routed tile's views (F8); -71.7 ps placed with the columns above the allocator (F10), -39.9 ps on its global route probe; -205.2 ps on the global route of F6's placement with layers by resistance, before any repair there; -125.0 ps after the hold stage on the 64 um strip (F1); -147.6 ps after the hold stage and -132.0 ps (TNS -43,236.5 ps) on the global route of F10's placement, -158.8 ps on the routed row's extracted parasitics and -111.3 ps after the ECO's repairs, before their nets were routed (F11; F12 equal) | runs/runs.rst |
| Hold | met | tile +6.4 ps at sign-off (T11); +6.7 ps at SS and +6.4 ps at FF in the flow's final report (T11); +6.4 ps at SS, +8.9 ps at FF at sign-off on the earlier clock tree (T6 to T9); row top on the current RTL -21.4 ps at SS and -19.2 ps at FF after the hold stage (F15), -107.8 ps and -146.1 ps on the global route with overflow, -94.8 ps at SS and -132.9 ps at FF routed and extracted (F16, no ECO); earlier RTL +12.3 ps placed, -20.1 ps after the hold stage with both corners loaded (F1); +0.4 ps at SS and -15.2 ps at FF on the global route, -49.9 ps at SS and -36.5 ps at FF extracted, -23.7 ps at SS and -3.6 ps at FF after the ECO's repairs, before their nets were routed (F11; F12 equal; 31 of F12's 54 slow-corner misses before the ECO run from the AXI slave into the register file) | runs/runs.rst |
| SLVT share of cells | at most 25% | tile 0.0% (T11); row top 16.8% routed, all levels 4.6% (F16 with the T9 tile) | `scripts/design_stats.py` |
| Flops behind clock gates | at least 85% | tile 88.8% (T11); row top 91.7% of 7,482 routed, all levels 89.4% (F16 with the T9 tile) | `scripts/design_stats.py` |
| Tile utilization | 53% | 55.8% routed (T11), 47.8% placed (T5's placement) | `scripts/design_stats.py` |
| Channels between tiles | at most 12 um | 9.02 um (F16) | `scripts/design_stats.py` |
| `core_clk` skew across the hierarchy | at most 100 ps | FAIL, 242.0 ps at SS and 186.9 ps at FF over 34,204 clock pins, flat with extracted parasitics (F16) | `scripts/flat_timing.tcl` |
| Maximum transition on clock nets | 40 ps at every corner | tile 34.60 ps at SS, 30.69 ps at TT, 29.50 ps at FF, no pin over (T11), where T9b had 403 pins over at SS and 7 at TT; row top not measured (no routed row top of the current flow exists), see Known issues | `scripts/clock_transition.tcl`, `make check-clock-transition` |
| Clock trunk layers | M5-M6 in the tile, M6-M7 in the row top, clean per-layer report | FAIL: tile 165.03 um of 4,485.9 um trunk wire outside M5-M6 (T11), 273.13 um on the earlier clock tree (T9); row top 890.62 um of 17,316.5 um outside M6-M7 (F16) | `scripts/clock_layers.tcl` |
| Row outline | near 4:1 | 2.99:1, 716.9 x 239.5 um (F15) | `scripts/check_floorplan.py`, `make flow-check-row` |
| Grade across the tile boundary | setup and hold met with the derates | FAIL, timed flat since the tile's views carry no derate: setup -222.9 ps at SS, hold -63.0 ps at SS and -71.0 ps at FF across the boundary (F16) | `scripts/flat_timing.tcl` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of tile and row | built for both levels, with SDC for `func` and `shift` (tile T11, row top F16 on T9's tile); the row's views are of a row that misses timing | `make views` |
| Idle power against full load | at most 15% | not measured on final netlists | `scripts/power_ratio.tcl` |
| Hold buffers | under 10% of cell area | tile 5.3% (T11), row top 1.8%, all levels 4.4% (F16) | `scripts/design_stats.py` |
| Static IR drop | 1.0% tile, 2.0% row | tile 0.39% on VSS and 0.35% on VDD (T11 sign-off), 0.37% before (T6 to T9); row FAIL, 3.48% on VDD and 2.98% on VSS (F16 sign-off); the current grid reads 1.46% on VDD on F16's database (probe, F17 record), not yet measured on a routed F17 | sign-off `ir` |
| Line and branch coverage | 90% each | 100% of lines (804 of 804) and 100% of branches (327 of 327) (row bench, CI's `--only lock,design,bench,coverage,mutants -j 6` with signoff 1.6d on the RTL of 161eb30, run on commit 6a9dffc, whose `core_reset` run also drops an access held through a core reset by an AXI reset) | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (the same CI run). Survivor 13 (tile 3 loading its configuration a cycle early) is caught by the check that every tile owing credits sends its first one in the same cycle after `CONTROL.ENABLE` is set. Survivor 20 holds the allocator's state gate open and changes no pin; the project's `idle_gates` check fails on it. Survivors 103 and 107 change no port either: 103 loads the route stage's data registers while no flit is in them, and every reader of those registers is qualified by the stage's valid bit; 107 rewrites the router's own row of the merge table every cycle, which differs from the design only in the cycle after a `ROUTER` write, while the specification allows no traffic. Beyond sign-off's own mutants, a copy of the RTL whose AXI slave keeps `ar_held` through its reset (`rtl/row_axi.sv`) fails the `core_reset` run: a read held through a core reset is answered after an AXI reset has dropped it | `signoff run --only mutants`, `make check-idle-gates` |

## Known issues

These break the specification's limits without the sign-off command showing them, so they are listed here rather than in the pending list.

| Item | Status |
|---|---|
| `dfly_tile:electrical:slew/func/SS`, `dfly_tile:electrical:slew/shift/SS` | met since T11: no clock pin over 40 ps (worst 34.60 ps); T9's tile had 403 pins over, worst 70.49 ps at `clkbuf_macro_u_buffer_g_macro__0___u_ram_u_macro/Y` |
| `dfly_tile:electrical:slew/func/TT`, `dfly_tile:electrical:slew/shift/TT` | met since T11: no clock pin over 40 ps (worst 30.69 ps); T9's tile had 7 pins over, worst 50.37 ps |
| Transition on the row top's clock nets | not measured: no routed row top of the current flow exists on this machine, and the row top's flow has no clock transition repair. F16's sign-off (on T9's tile) read 127.3 ps at TT at 10 register clock pins against its own 60 ps bar, so the 40 ps limit is missed there too |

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
| `make cts-row`, `make route-row`, `make eco-row`, `make final-row` | the same stages for the row top on the tile's views, with the setup repair after the tree as a stage of its own; the row is filled from its routed database, and `make eco-row` builds the ECO on it, whose route has not closed (F12 to F14) |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of `func` and `shift` |
| `make signoff` | every level from a clean checkout to GDS and its views, the bump check, the row's floorplan check, the sign-off command on each level, then the project's own checks, including flat timing with the grade; it fails when any of them fails |
| `make -f flow/unit/unit.mk unit-timing UNIT=row_alloc` | a design aid: one row-top unit synthesized and placed alone, with its worst register paths |
| `make model` | the Murphi models (outside CI) |
| `make checks CHECK_STAGE=place` | the project's own checks on the placed databases |
| `make checks-selftest` | each own check on its bad input, where it must fail |

`build/` holds every result and is not committed. A stage is redone when the content of its inputs changes.
