# Sotol-TIV track-isolation tau veto engine

Sotol-TIV finds isolated tau candidates among the tracks of each bunch crossing in a Level-1 trigger ASIC and sends the twelve best to the global trigger. Each of sixteen phi-sector tiles (`tiv_tile`) sorts up to 16 tracks by z0, picks its two highest-pT seeds, sums the track pT in a signal cone and an isolation annulus inside the seed's z0 window, and vetoes seeds whose isolation exceeds a linear threshold. The top (`tiv_top`) holds the tiles, the APB3 registers, the crossing sequencer, 48-bit status counters and the ranking of the survivors. It takes one crossing every 25 cycles at 1.002 GHz on ASAP7 and is hardened as two levels: the tile once, placed sixteen times, and the top around it.

![Floorplan of the routed top](doc/images/tiv_top.png)

The routed top of record r21 as built, 476.71 x 409.86 um: the sixteen tiles (blue) in three bands, the top's logic cells (orange) in the channels, the south strip and the east strip, and the keep-out (red outline), which holds no cell. Drawn by `make top-picture` (`flow/scripts/top_picture.py`) from `build/tiv_top/final.gds` of r21 (the RTL of commit cd01b88, r20's global route, the ECO of commit 08f4225, the second route and final stage of commit 4febe86).

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The tile figures are from its recorded sign-off run (record r04, repeated exactly in r09, r10 and r20) and its corridor-loading check (r08). The top's rows that name r21 are from sign-off's run (`signoff run signoff/tiv_top.toml`, `build/signoff/tiv_top.r21`) and the own checks on r21's final views of the mended RTL (commit cd01b88, the flow of commit 4febe86, record r21), which were not made by a clean `make signoff`; its rows that name r09 to r11 are from the layout of an earlier RTL, signed off in `make signoff` from a clean checkout of commit 6677cc9 (record r11).

| Target | Requirement | Tile | Top | Run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.998 ns, setup slack >= 0 | +14.4 ps, sign-off | -41.2 ps in sign-off's timing with the tile's Liberty views (200 endpoints) and in flat timing (199), all in the ranking block | r04, r21 |
| hold at SS and FF | >= 0 | +17.4 ps, +8.3 ps | met in sign-off's timing at every corner in both modes; +9.5 ps at SS and +2.8 ps at FF in the flow's report; +5.4 ps at SS in flat timing | r04, r21 |
| accumulate loop, every instance after routing | > 0 at SS | +76.0 ps in the tile alone, +73.5 ps with the corridors loaded | +78.4 to +78.6 ps in each of the 16 instances, flat | r04, r08, r21 |
| uncertainty, derates | 30 ps setup, 8 ps hold, 5% | in the SDC, sign-off's sdc check passes | in the SDC, sign-off's sdc check passes | r04, r10 |
| port budgets | 450 ps in, 550 ps out, APB 4 ns | tile budgets 750, 600 and 500 ps | in the SDC, sign-off's sdc check passes | r10 |
| scan | 8 chains a tile, 4 at the top | 8 chains of 411 and 412 flops, shift simulated | 4 chains of 2,215, 2,215, 2,216 and 136 flops, shift simulated on the routed top | r03, r21 |
| SLVT share | <= 25% of cells | 12.72%, routed | 4.89%, routed | r11, r21 |
| static IR drop | <= 3% per rail (0.5% tile, 2.5% top) | 0.28% on VDD and VSS | 0.39% on VDD, 0.31% on VSS, with the 152 bumps as sources | r04, r11 |
| tile outline, utilization | 2:1, 58% | 61.56 x 123.12 um, 58.2% | | r04 |
| tile routing layers | M1 to M6 | M2 to M6 signals, M6 supply pins | | r04 |
| top aspect ratio, channels | <= 1.2, <= 10 um | | 476.71 x 409.86 um, 1.163, channels at most 9.72 um with the tiles on the routing tracks | r09 |
| keep-out | no cells, rows or M1 to M5 shapes | | floorplan check passes | r09 |
| latency | <= 60 cycles | | 46 cycles, with the link registers | testbench in CI |
| crossing interval | one crossing per 25 cycles | | 25 cycles | testbench in CI |

## Status

The RTL was frozen at commit 3b02361 and has changed since where reports called for it (link registers and band copies of the configuration, the tiles' scan output gating, the status counters' valid bits), last at commit cd01b88, which mends three defects at the top's ports (design review items D1 to D3). The figures below for the top come from the layout of that RTL: r20 took it from synthesis to global route, and r21 routed it, ran its ECO and a second route of the ECO's markers, and wrote its final views with the flow of commit 4febe86 (records r20 and r21). They were made in working folders, not by a clean `make signoff`. The top is not signed off.

Closed:
- The tile is signed off on the current RTL: `signoff run signoff/tiv_tile.toml` ends SIGNOFF PASS tiv_tile, 29 passed, with all 16 recorded figures of `runs/signoff.csv` equal, on the tile rebuilt from synthesis on a new machine (record r20); its `rebuilt` check holds the committed hand-off views under `handoff/tiv_tile` equal to the ones built.
- The mended behaviour at the top's ports: the sequencer copies the configuration again after any 0 of `CTRL.ENABLE`, however brief, also when the APB reset clears it while the sequencer arms or runs (`test=reset_armed`, `test=enable_pulse`, `test=reset_both`, `test=enable_phases`); every valid bit from the first cycle after a core reset is counted (`test=reset_core`); a counter read that completes without error never finds the snapshot changing, since the snapshot changes only inside its handshake and a core reset makes counter reads return 0 until the next `SNAP` (`make snapshot-read-sim`). Each test fails on the RTL of commit 61a769c. On r21's final netlist, sign-off's equivalence with the synthesized netlist, its comparison with the RTL and its gate-level simulation of all 12 bench runs pass.
- The top's routed layout of the mended RTL (r21): detailed route, ECO round and second route all end with 0 routing markers; no net is left without wire (the ECO adds its trim cells inside the incremental global route and marks unwired nets by a move of their driver); hold is met at SS (+9.5 ps) and FF (+2.8 ps) in both modes; sign-off's parasitics, crossings, equiv, rtl, gatesim, bench, coverage, design, structure, placement, size, grid, power, macros and corners checks pass on it (run `build/signoff/tiv_top.r21`).
- `make top-scan-sim` shifts every chain of r21's final netlist (2,215, 2,215, 2,216 and 136 flops) end to end, and `make top-check-floorplan` passes on r20's placement. Both now follow each chain through the gate that the stitching has put ahead of its scan output buffer since commit bbf7dfd; before, they stopped at it, which sign-off's faults check showed on r21 (record r21).
- `make clock-skew` on r21's final views passes: the tiles' registers lie from -24.8 to -3.8 ps of the top's mean at SS and from -14.3 to +22.6 ps at FF, within the 30 ps bound.
- Links and configuration: every link word and valid bit is registered once in the top, and the configuration once for each band; the latency is 46 cycles. The scan inputs are a false path in operation, which the testbench checks with random scan inputs in every cycle of every run.
- The Liberty views of both levels take setup with an 80 ps edge at each input and state it as the pin's `max_transition`; each clock-to-output arc has an early twin less the spread to the earliest path; each timing view is written in a session with one corner.
- `make handoff` collects GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels; the top's abstract opens M1 to M5 exactly over the keep-out, and `make check-monitor-fit` passes on r11's layout. Each own check has a `[[fault]]` entry in `signoff/tiv_top.toml`.

Open (each failing sign-off item has its row in `signoff/pending`):
- Setup at SS: -41.2 ps on 200 endpoints in sign-off's timing of r21, all inside the ranking block from `u_ranking.group_key` into `u_ranking.u_list`. The group key registers launch behind six delay cells of the tree's latency balancing ahead of the group gate. The ECO's release of launch delay keeps them, because `u_ranking.group_order`, behind the same gate, captures with -20.5 ps before the repair (-2.8 ps after it). Releasing the delay for the group key alone needs a delay cell ahead of the group order registers in its place, which no stage makes yet.
- Slew: 78 pins at SS, 28 at TT and 32 at FF exceed their limits. These are the first tiles' link pins, over the tile views' 80 ps (worst 175.7 ps at `g_sector[5].u_tile/trk_word[10]`), and at FF the test enables of two of the candidate store's clock gates. The repair's buffer for such a pin stands over the tile when the ECO's driver sizing reads it, and is then moved into the channel east of the tile, 66 um of wire from the pin. The sizing has to read the nets after that move.
- Clocks: 43 to 44 of 1,691 port registers lie up to 69.6 ps from the mean against 49.9 ps at SS, TT and FF (sector 9's link registers), and 1,025 of 6,786 register clock pins exceed 60 ps of slew at TT (worst 249.2 ps, behind the candidate store's clock gates, whose leaves the tree spreads over up to 230 um).
- Own checks on r21's final views: `make flat-timing` fails on setup in operation at SS (-41.2 ps on 199 endpoints, as in sign-off) and passes hold (+5.4 ps at SS), the accumulate loop (+78.4 to +78.6 ps in all 16 instances), every link item, shift at SS and FF and operation at FF; `make view-accuracy` fails on the candidate outputs, which the tile's views read 14.3 ps optimistic at SS and 23.0 ps at FF against the 10 ps bound (review item K15), and passes every other class; `make top-check-slvt` passes (4.89%). `make check-monitor-fit` passes its GDS items and cannot read the top's abstract, so its three abstract items fail: the hand-off views of r21 were not written, since the hand-off stage stops on its own check of the clock edge (`the constraints drive clk with a 12.8 ps rise edge, not the 53.9 ps of the model`), whose cause was not examined. `make top-view-accuracy` did not run on r21, since it reads the top's hand-off Liberty.
- Sign-off of the top on r21 (`signoff run signoff/tiv_top.toml -j 11`, 51 minutes, `build/signoff/tiv_top.r21`) ends SIGNOFF FAIL tiv_top, 26 passed: drc, LVS, routing, IR, power, grid, crossings, equiv, rtl, gatesim, bench, coverage, mutants, parasitics, corners, sdc, constrained and exceptions pass, and antenna is not applicable. Slack, clocks and electrical are open on the rows above. Faults failed on three own checks that failed without their planted fault: the scan walkers above, and `make check-monitor-fit` without the top's abstract; with the walkers mended, `signoff run --only faults` passes 10 of 11 items and still fails on `monitor_fit_pin`. Record fails because `runs/signoff.csv` still holds r11's figures of an earlier RTL and layout (cell area 6,380.6 um2 there, 9,241.8 um2 now; 1,098,400 um of wire, now 1,668,400 um). No run with `--record` was made on r21.
- Carried over: the link word registers are not clock gated (review item L5); the tile's view reads the candidate outputs of sectors 3, 5 and 14 up to 23.1 ps optimistic against flat timing (record r19, review item K15); the registers' tree came 82 ps later at SS than in r18 on the same settings, and two runs of the same placement differed (record r20); the cone-sum and configuration-stage mutants are argued unobservable and stay listed.

## Release

Release 1.0 is not cut. It needs `signoff run --release` to end with SIGNOFF PASS at `tiv_tile` and `tiv_top`, and `make signoff` from a clean checkout of the release commit to reproduce the targets table. The tile passes; the top is not signed off on the current RTL, and its closure items are listed under Open and in `signoff/pending`. The hand-off target, the committed tile views held equal by sign-off, the check of the fit around the monitor and the integration notes are in place for it.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the own RTL checks of reset states and snapshot reads, the testbench and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` on the views of the placed tile. It ends with a line `N passed, N failed`, and took 13.8 minutes on a clean clone of commit a1a77a9 (6 passed, 0 failed), pinned to 14 cores beside the top's sign-off run; the commits after it change records, documents and the chain walks of two own checks that CI does not run. It took 10.9 minutes on 14 cores for commit 9b9cee0 with the machine otherwise idle.

A stage is redone when the content of a source that it reads changes, not its date: each source has a checksum under `build/stamps`, rewritten only when the sum changes, so that a fresh checkout over a kept `build/` starts no stage again. Outputs under `build/`, the kit and the flow are taken by date. `make -n` lists every stage, since it cannot tell an unchanged checksum.

| Command | Result |
|---|---|
| `make synth floorplan scan pdn global stitch place` | tile stages, each saving `build/tiv_tile/STAGE.odb` |
| `make cts route final views eco` | tile clock tree, routing, GDS, views and ECO |
| `make top-views top-synth top-floorplan ... top-place top-cts top-global-route` | top stages in `build/tiv_top/`, each saving its database |
| `make top-route top-eco top-eco-route top-final top-gds top-handoff top-picture` | the top's detailed route, ECO, second route of the ECO's markers, final views, GDS and hand-off views; the final views are taken from the second route's database, or from the ECO's with `TOP_FINAL_INPUT=eco` or the routed one with `TOP_FINAL_INPUT=route` |
| `make handoff`, `make handoff-commit` | the hand-off of both levels under `build/handoff`, with checksums; the second copies its LEF, Liberty and SDC files to `handoff/` |
| `make signoff` | every level rebuilt, sign-off at both levels and the own checks, with a summary in `build/signoff/make/summary.txt`; 3 hours 35 minutes on this machine (r11) |
| `make corridor-loading`, `make flat-timing` | the tile's setup with loaded corridors; flat timing of the top at SS and FF in both modes |
| `make check-floorplan`, `make top-check-floorplan` | the floorplan and scan targets of each level |
| `make top-pin-density PIN_DENSITY_STAGE=placed` | signal pins and cell area of the top's own cells in 5 um bins of a stage's database, the worst first |
| `make scan-sim`, `make top-scan-sim`, `make reset-xsim`, `make snapshot-read-sim`, `make check-slvt`, `make top-check-slvt` | the own checks of scan shift, reset states, counter reads against the snapshot crossing's bound and SLVT share |
| `make check-monitor-fit`, `make clock-skew`, `make view-accuracy`, `make top-view-accuracy` | the fit of the top's GDS and abstract around the monitor, the tiles' registers against the top's mean clock arrival at SS and FF, the tile's views against flat timing on every boundary class, and the top's hand-off Liberty against flat timing at every port |
| `python3 tests/gen_cases.py` | regenerates the cases in `tests/cases` from the model |

## Tools

The flow needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with its standard library.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `tiv_pkg` |
| `tb/` | the self-checking top-level testbench and the benches of the own simulation checks |
| `model/`, `tests/` | the bit-exact reference model, the case generator and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the project's own checks and the hand-off collection |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `handoff/` | generated hand-off views (LEF, Liberty at SS and FF, SDC) as built by `make handoff`; the tile's so far |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
