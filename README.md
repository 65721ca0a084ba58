# Sotol-TIV track-isolation tau veto engine

Sotol-TIV finds isolated tau candidates among the tracks of each bunch crossing in a Level-1 trigger ASIC and sends the twelve best to the global trigger. Each of sixteen phi-sector tiles (`tiv_tile`) sorts up to 16 tracks by z0, picks its two highest-pT seeds, sums the track pT in a signal cone and an isolation annulus inside the seed's z0 window, and vetoes seeds whose isolation exceeds a linear threshold. The top (`tiv_top`) holds the tiles, the APB3 registers, the crossing sequencer, 48-bit status counters and the ranking of the survivors. It takes one crossing every 25 cycles at 1.002 GHz on ASAP7 and is hardened as two levels: the tile once, placed sixteen times, and the top around it.

![Routed tile, M3 to M6](doc/images/tiv_tile.png)

The routed two-seed tile, 61.56 x 123.12 um, with M3 (blue), M4 (green), M5 (red) and M6 (yellow); the horizontal M6 strap pairs bound the corridors that the top uses for its link buses. The picture is made by `flow/scripts/picture.py` (`make picture`) from `build/tiv_tile/final.gds`.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The tile figures are from its recorded sign-off run (record r04) and its corridor-loading check (r08). The top is placed only (record r07), so its timing is estimated from placement with an ideal clock.

| Target | Requirement | Tile | Top | Run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.998 ns, setup slack >= 0 | +14.4 ps, sign-off | -52.4 ps on its own paths, -40.9 ps on the links into the tiles, placed with an ideal clock | r04, r07 |
| hold at SS and FF | >= 0 | +17.4 ps, +8.3 ps | not yet timed (no clock tree) | r04 |
| accumulate loop, every instance after routing | > 0 at SS | +76.0 ps in the tile alone, +73.5 ps with the corridors loaded | flat timing not yet run | r04, r08 |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in the SDC, sign-off's sdc check passes | in the SDC, early sign-off passes | r04, CI |
| port budgets | 450 ps in, 550 ps out, APB 4 ns | tile budgets 750, 600 and 500 ps | in the SDC, early sign-off passes | CI |
| scan | 8 chains a tile, 4 at the top | 8 chains of 411 and 412 flops, shift simulated | 4 chains, shift simulated | r03 |
| SLVT share | <= 25% of cells | 12.9% | 9.3%, placed | r03, r05 |
| static IR drop | <= 3% per rail (0.5% tile, 2.5% top) | 0.28% on VDD and VSS | not yet run | r04 |
| tile outline, utilization | 2:1, 58% | 61.56 x 123.12 um, 58.2% | | r04 |
| tile routing layers | M1 to M6 | M2 to M6 signals, M6 supply pins | | r04 |
| top aspect ratio, channels | <= 1.2, <= 10 um | | 476.71 x 409.86 um, 1.163, channels at most 9.99 um | r05 |
| keep-out | no cells, rows or M1 to M5 shapes | | floorplan check passes | r05 |
| latency | <= 60 cycles | | 45 cycles | testbench in CI |
| crossing interval | one crossing per 25 cycles | | 25 cycles | testbench in CI |

## Status

The figures above come from commit 60873a6 and the runs recorded in `runs/` (tile: r04 and r08, top: r07). CI (`make ci`) passed 5 of 5 in 9.8 minutes on a clean clone of 60873a6 with an empty HOME.

Closed:
- The tile is signed off: `signoff run signoff/tiv_tile.toml --record` ended with SIGNOFF PASS on the database rebuilt from the committed scripts (setup +14.4 ps, hold +8.3 ps at FF, IR 0.28%, DRC and LVS pass, mutants 29 of 30 and 19 of 20, coverage 100%), and `runs/signoff.csv` holds its figures (r04).
- The specification, the reference model, the RTL of both levels at full size with `SEEDS` = 2, and the testbench; coverage and mutants of both levels run in CI (top: 99.2% of lines, 98.8% of branches, mutants 30 of 30 and 19 of 20).
- The own checks of scan shift, reset states and SLVT share (r03), and the tile's corridor loading (review case P3, `make corridor-loading`: setup +13.6 ps with grounded wires on all 978 free M6 corridor tracks, r08).
- Both floorplan checks pass; the top's check now also verifies the tile obstructions that the top draws.

Open (the first full pass of the top is not done):
- The top is placed only (r07). Its own paths miss by 52.4 ps (a tile scan output in `func`) and three link valid bits by 40.9 ps with an ideal top clock; both are read against the tile's clock pin and should gain its 186 ps of insertion once the tiles' tree is built.
- The top's clock tree: the registers' tree builds (mean about 645 ps at SS), but the tree builder found only 2 of the 16 tile clock pins on their own net, so the tiles' tree must be built by the flow's own script. Routing, GDS, IR drop with the bumps (R15), the top's sign-off run in both modes, hold at FF on every link path (R8) and the top picture are not done.
- Flat timing across the hierarchy (`make flat-timing`, with every instance's accumulate loop and the sector 4 and 9 links, R13) is written but has not run on a routed top and has not been seen to fail on a bad input. `scripts/bump_sources.tcl` writes the bump sources for the top's IR run; its output is not yet part of the sign-off configuration.
- `make signoff`, which would rebuild every level and run sign-off and the own checks, does not exist yet.
- RTL freeze is not declared.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the testbench and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` on the views of the placed tile. It ends with a line `N passed, N failed`, and took 9.8 minutes on this machine at commit 60873a6.

| Command | Result |
|---|---|
| `make synth floorplan scan pdn global stitch place` | tile stages, each saving `build/tiv_tile/STAGE.odb` |
| `make cts route final views eco` | tile clock tree, routing, GDS, views and ECO |
| `make top-views top-synth top-floorplan ... top-place` | top stages in `build/tiv_top/` (route, final and GDS stages exist but have not run) |
| `make corridor-loading`, `make flat-timing` | the tile's setup with loaded corridors; flat timing of the top (not yet run) |
| `make check-floorplan`, `make top-check-floorplan` | the floorplan and scan targets of each level |
| `make scan-sim`, `make top-scan-sim`, `make reset-xsim`, `make check-slvt`, `make top-check-slvt` | the own checks of scan shift, reset states and SLVT share |
| `python3 tests/gen_cases.py` | regenerates the cases in `tests/cases` from the model |

## Tools

The flow needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with its standard library.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `tiv_pkg` |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the bit-exact reference model, the case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
