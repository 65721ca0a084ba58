# Sotol-TIV track-isolation tau veto engine

Sotol-TIV finds isolated tau candidates among the tracks of each bunch crossing in a Level-1 trigger ASIC and sends the twelve best to the global trigger. Each of sixteen phi-sector tiles (`tiv_tile`) sorts up to 16 tracks by z0, picks its two highest-pT seeds, sums the track pT in a signal cone and an isolation annulus inside the seed's z0 window, and vetoes seeds whose isolation exceeds a linear threshold. The top (`tiv_top`) holds the tiles, the APB3 registers, the crossing sequencer, 48-bit status counters and the ranking of the survivors. It takes one crossing every 25 cycles at 1.002 GHz on ASAP7 and is hardened as two levels: the tile once, placed sixteen times, and the top around it.

![Routed tile, M3 to M6](doc/images/tiv_tile.png)

The routed two-seed tile, 61.56 x 123.12 um, with M3 (blue), M4 (green), M5 (red) and M6 (yellow); the horizontal M6 strap pairs bound the corridors that the top uses for its link buses. The picture is made by `flow/scripts/picture.py` (`make picture`) from `build/tiv_tile/final.gds`.

![Routed top, M3 to M6](doc/images/tiv_top.png)

The routed top of record r11 (`make signoff` from a clean checkout of commit 6677cc9), 476.71 x 409.86 um, with the sixteen tiles' own GDS in three bands, the keep-out (black, west of the die's centre) and the control strip along the south edge, in the same colours; made by `make top-picture` from `build/tiv_top/final.gds`.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The tile figures are from its recorded sign-off run (record r04, repeated exactly in r09 and r10) and its corridor-loading check (r08). The top's figures are from its sign-off run and flat timing in `make signoff` from a clean checkout of commit 6677cc9 (record r11), where the tile was rebuilt to the same GDS and signed off again.

| Target | Requirement | Tile | Top | Run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.998 ns, setup slack >= 0 | +14.4 ps, sign-off | -43.8 ps in sign-off with the tile's Liberty views, -92.7 ps in flat timing | r04, r11 |
| hold at SS and FF | >= 0 | +17.4 ps, +8.3 ps | -27.1 ps at SS, -43.1 ps at FF in sign-off, without the ECO | r04, r11 |
| accumulate loop, every instance after routing | > 0 at SS | +76.0 ps in the tile alone, +73.5 ps with the corridors loaded | +78.5 to +78.6 ps in each of the 16 instances, flat | r04, r08, r11 |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in the SDC, sign-off's sdc check passes | in the SDC, sign-off's sdc check passes | r04, r10 |
| port budgets | 450 ps in, 550 ps out, APB 4 ns | tile budgets 750, 600 and 500 ps | in the SDC, sign-off's sdc check passes | r10 |
| scan | 8 chains a tile, 4 at the top | 8 chains of 411 and 412 flops, shift simulated | 4 chains of 1,603, 1,603, 1,603 and 134 flops, shift simulated on the routed top | r03, r11 |
| SLVT share | <= 25% of cells | 12.72%, routed | 12.04%, routed | r11 |
| static IR drop | <= 3% per rail (0.5% tile, 2.5% top) | 0.28% on VDD and VSS | 0.39% on VDD, 0.31% on VSS, with the 152 bumps as sources | r04, r11 |
| tile outline, utilization | 2:1, 58% | 61.56 x 123.12 um, 58.2% | | r04 |
| tile routing layers | M1 to M6 | M2 to M6 signals, M6 supply pins | | r04 |
| top aspect ratio, channels | <= 1.2, <= 10 um | | 476.71 x 409.86 um, 1.163, channels at most 9.72 um with the tiles on the routing tracks | r09 |
| keep-out | no cells, rows or M1 to M5 shapes | | floorplan check passes | r09 |
| latency | <= 60 cycles | | 45 cycles | testbench in CI |
| crossing interval | one crossing per 25 cycles | | 25 cycles | testbench in CI |

## Status

RTL freeze is declared at commit 3b02361: after it, an RTL change needs a reason from a report, a review or a failing test. The figures come from `make signoff` on a clean checkout of commit 6677cc9 (record r11), which rebuilt both levels from the RTL, ran `signoff run` at each and the own checks in 3 hours 35 minutes; the tile's rebuilt GDS is byte for byte that of r10. Figures from other runs name them.

Closed:
- The tile is signed off: `signoff run signoff/tiv_tile.toml` ended with SIGNOFF PASS in `make signoff` (27 passed; setup +14.4 ps, hold +8.3 ps at FF, IR 0.28%, drc and LVS pass, coverage 100%), and its record check found all 16 figures of `runs/signoff.csv` again.
- `make signoff` rebuilds every level from a clean checkout and runs the command at both levels and every own check (12 of its 14 steps pass; the two that fail are the top's sign-off and flat timing, on the misses below). Its steps and times are in r11.
- The top is routed to GDS: 0 detailed-route violations after 8 passes, the GDS holds the tiles' own GDS, the hand-off views (`make top-handoff`: abstract, Liberty at SS and FF each from a session of its own, netlist, SPEF, GDS, SDC) are built from it, and 26 checks pass in the top's sign-off, LVS, grid, IR drop with the bumps as sources (R15), crossings, structure, equivalence, gate-level simulation, bench, coverage, mutants, macros, routing, power and sdc among them. drc ran to its end for the first time: no marker in a rule that it judges on the 394 windows it drew, and it failed only on its pending row. With that row removed, the run with `--record` on the same layout (commit 4f858e5) ended with SIGNOFF OPEN tiv_top: 26 passed, drc among them; open: slack, clocks, electrical, each in `signoff/pending`. Its figures are in `runs/signoff.csv`.
- The RTL changes that the top's runs called for (r09, r10): a registered copy of the core reset for each tile and each block of the top, placed at the middle of its loads, and the transport's flags reset by the copy of their sector's tile.
- Flat timing across the hierarchy (`make flat-timing`, both netlists and the SPEF of each tile instance) runs at SS and FF in both modes; the accumulate loop meets setup in all sixteen instances (+78.5 ps at SS). It was seen to fail on an empty SPEF.
- The own checks of scan shift (8 tile chains and 4 top chains on the routed databases), reset states, SLVT share (12.72% tile, 12.04% top), both floorplans and the tile's corridor loading pass.

Open (listed in `signoff/pending` with their figures):
- Setup at SS in operation: -43.8 ps in the top's sign-off (10 endpoints: the scan output of sector 10 against its 300 ps budget in operation, and the configuration into sector 15 at -24.1 ps), and -92.7 ps in flat timing, where the link paths of sectors 4 and 9 (R13) read -61.1 and -78.3 ps. Both trees start at the clock pin and share nothing after it, so the 5% derates act on about 600 ps of latency on each side.
- Hold: -43.1 ps at FF on link words into sector 10 (336 endpoints) and -27.1 ps at SS on tile scan inputs, on the routed database; flat timing reads -29.2 ps at FF, with the links of sectors 10 and 11 (R8). The final views of `make signoff` are still taken from the routed database (the default of `TOP_FINAL_INPUT`). The ECO round's failure in r10 is explained: extraction in the ECO's own session dropped the router's patches, and its router then read 1.7 million markers; the round now reads parasitics from an extraction session of its own. On the routed top of r11 it has now run to its end (r12): setup -3.8 ps, hold +1.4 ps at FF with its own extraction, but its router stopped at 1,110 violations, 808 of them near the south-west corner of sector 10, where the hold buffers of that tile's link words were legalized into the west margin that the north band's links run through. The cause is the tiles' clock tree, equalized at SS only: sector 10 is the latest tile at FF. The ECO's layout is not used, and it was not signed off.
- Clocks: 3 port registers up to 58.3 ps after the mean arrival (limit 50 ps), and 224 clock pins up to 175 ps of slew at TT (limit 60 ps), where a net of the registers' tree ran 187 um on M2 and M3: the global router keeps a clock net that reaches a register to the signal layers, and the tree builder had left a register on five nets of its fifth level. The register-tree stage now moves those registers to leaf buffers; routed again from r11's placement, the worst clock slew at TT fell from 175.4 to 80.1 ps in an own probe, with 208 pins still over 60 ps behind the candidate store's clock gates, and that layout was not signed off (r12). Electrical: 19 pins over 0.32 ns of slew at SS (worst 0.360 ns); the top's ECO round now repairs slew first, which left 2 of them in a probe before routing (r12).

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the testbench and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` on the views of the placed tile. It ends with a line `N passed, N failed`, and took 9.8 minutes on this machine at commit b7f4e99 (5 passed).

A stage is redone when the content of a source that it reads changes, not its date: each source has a checksum under `build/stamps`, rewritten only when the sum changes, so that a fresh checkout over a kept `build/` starts no stage again. Outputs under `build/`, the kit and the flow are taken by date. `make -n` lists every stage, since it cannot tell an unchanged checksum.

| Command | Result |
|---|---|
| `make synth floorplan scan pdn global stitch place` | tile stages, each saving `build/tiv_tile/STAGE.odb` |
| `make cts route final views eco` | tile clock tree, routing, GDS, views and ECO |
| `make top-views top-synth top-floorplan ... top-place top-cts top-global-route` | top stages in `build/tiv_top/`, each saving its database |
| `make top-route top-eco top-final top-gds top-handoff top-picture` | the top's detailed route, ECO, final views, GDS and hand-off views; the final views are taken from the routed database, or from the ECO's with `TOP_FINAL_INPUT=eco` |
| `make signoff` | every level rebuilt, sign-off at both levels and the own checks, with a summary in `build/signoff/make/summary.txt`; 3 hours 35 minutes on this machine (r11) |
| `make corridor-loading`, `make flat-timing` | the tile's setup with loaded corridors; flat timing of the top at SS and FF in both modes |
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
