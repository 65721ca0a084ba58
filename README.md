# Sotol-TIV track-isolation tau veto engine

Sotol-TIV finds isolated tau candidates among the tracks of each bunch crossing in a Level-1 trigger ASIC and sends the twelve best to the global trigger. Each of sixteen phi-sector tiles (`tiv_tile`) sorts up to 16 tracks by z0, picks its two highest-pT seeds, sums the track pT in a signal cone and an isolation annulus inside the seed's z0 window, and vetoes seeds whose isolation exceeds a linear threshold. The top (`tiv_top`) holds the tiles, the APB3 registers, the crossing sequencer, 48-bit status counters and the ranking of the survivors. It takes one crossing every 25 cycles at 1.002 GHz on ASAP7 and is hardened as two levels: the tile once, placed sixteen times, and the top around it.

![Floorplan of the routed top](doc/images/tiv_top.png)

The routed top of record r18 as built, 476.71 x 409.86 um, before its ECO: the sixteen tiles (blue) in three bands, the top's logic cells (orange) in the channels, the south strip and the east strip, and the keep-out (red outline), which holds no cell. Drawn by `make top-picture` (`flow/scripts/top_picture.py`) from `build/tiv_top/final.gds` of that run, with the flow of commit 26f51ce.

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
| latency | <= 60 cycles | | 46 cycles, with the link registers | testbench in CI |
| crossing interval | one crossing per 25 cycles | | 25 cycles | testbench in CI |

## Status

RTL freeze was declared at commit 3b02361. Since then the RTL has changed where reports called for it: the link registers and band copies of the configuration (flat timing of r11, record r13), the gating of the tiles' scan outputs (the tile's gate-level simulation, r13), and the status counters' valid bits, which now come from the link registers (a routed port path of r13, record r14). The top's figures in the targets table are still those of its last sign-off, `make signoff` on a clean checkout of commit 6677cc9 (record r11). The top of the current RTL has been routed in detail in a working folder (records r14 and r15) and is not signed off. Record r17 placed the top again for routability and calibrated the estimates ahead of detailed routing against r15's extraction. Run r18 took the calibrated flow to global route (setup -17.7 ps and hold -8.5 ps at FF with estimated wires, no overflow) and then through detailed routing with 0 violations in 13,240 s on 12 threads; sign-off's timing check on that routed top before its ECO, with the tile's views now carrying early twins of their clock-to-output arcs, reads setup -64.6 ps at SS on 288 endpoints inside the ranking block, hold -28.4 ps at FF and -24.8 ps at SS, and 180 pins over their slew limits at SS (record r18, commit 26f51ce). Its ECO round is the next step.

Closed:
- The tile is signed off on the current RTL: `signoff run signoff/tiv_tile.toml --record` ended with SIGNOFF PASS tiv_tile, 28 passed (setup +14.4 ps, hold +8.3 ps at FF, drc and LVS pass), at commit e3a30fe on the tile rebuilt from synthesis, again at commit 80e0d18 on the tile rebuilt with the shared procedures to the same GDS (record r15), and again at commit 1faaea2 with its views rewritten to carry early twins of the clock-to-output arcs, with the same figures; they are in `runs/signoff.csv`. Its `rebuilt` check holds the committed hand-off views under `handoff/tiv_tile` equal to the ones just built.
- Links and configuration (r13): every link word and valid bit is registered once in the top, and the configuration once for each band. The latency is 46 cycles.
- The status counters count the valid bits from the link registers, with their own window register and a register that masks the first cycle after a reset, so no port path crosses the die to them. The counts equal the previous design's in every cycle (an induction proof on a miter of both), and the bench sets every lane around each core reset release, which kills the two mutants of the mask.
- Scan ports match the specification: every scan output is 0 in operation, and the scan inputs are a false path in operation, which the testbench checks with random scan inputs in every run.
- The ECO trims each tile's clock pin with the extracted wires, by a pad cell out or a BUFx2 in, to within 12 ps of the tiles' mean at SS and FF, before it balances the two trees' roots. On D's global route, where sector 0 read +51.9 ps from the top's mean, the trim took the pins to within 16.1 ps of their mean (record r15). It has not run on a routed database.
- The library loading, the reading of constraints and the scan stitching of both levels come from one file of procedures; the tile rebuilt with it to a byte-identical GDS, netlist and views, and the top's stages up to stitching to byte-identical databases (record r15).
- The tiles' clock pins are padded with stages of the tree's own repeater and wire before any delay cell, so that they follow the tree at every corner. After the tree stage of r14 (D) the tiles' registers lie from -10.0 to +9.8 ps of the top's mean at FF and from -0.8 to +15.9 ps at SS, where r13 read -44.5 to +25.2 ps at FF after its ECO.
- The registers' own tree: delay cells ahead of its early leaves take the registers within 615.9 to 702.7 ps at SS (534.0 to 702.7 ps before), and hold repair uses delay cells gathered at the cells that they feed. The top's own registers and outputs then read -7.9 ps of setup after the tree where they read -141.4 ps (r14, D against B).
- Configuration copies: each band's copy stands below its band with the inverters that it drives, where the global placer had put all three beside the shadow; the configuration into the tiles meets setup by +212.3 ps after the tree (-62.1 ps before, r14).
- The Liberty views of both levels take setup with an 80 ps edge at each input and state it as the pin's `max_transition`, which the level above then holds. Hold and the model take a 10 ps edge, and the input checks are taken again from derated timing. Each clock-to-output arc has an early twin less the spread to the earliest path, at the top since commit 4179193 and at the tile since commit 1faaea2 (up to 15.8 ps at SS), so that hold at the level above follows the earliest path.
- `make handoff` collects GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels; the stage report counts fill and decap apart from logic; the delay cells that the flow uses against the platform's don't-use list have their reasons in the settings.
- The top's abstract opens M1 to M5 exactly over the keep-out, and the own check of the fit around the monitor (`make check-monitor-fit`) passes every item on r11's layout. Each own check has a `[[fault]]` entry in `signoff/tiv_top.toml`.

Open:
- The ECO round on the routed top of r15 does not land (records r16 and r17, commits aadfa71 and 8cf732e). Its root balancing takes the tiles' registers to within 24.7 ps of the top's mean at SS and FF (84.2 ps before), which moves the hold margin from the links into the tiles to the paths from the tiles' candidate outputs to the transport registers, and its repair then puts 428 hold buffers and 391 slew buffers on nets that cross the tiles on M6. Its incremental detailed route stalled at 9,290 violations, so its timing after the route (-159.1 ps of setup) is read over unfinished wiring. The estimates before detailed routing now follow the extraction (r17), so that the trees can be balanced and those paths repaired before the route; this has not run on a layout. On r18's routed top the round stopped in its trim of the tiles' clock pins (GRT-0703 inside the incremental global route), which now runs ahead of it (commit 7be9944); the round then repaired with 323 slew buffers and 1,089 hold buffers, part of them because its root balancing, after taking a trial delay cell out again, read the tiles about 16 ps later than before the trial (a weakness listed in record r18). Its incremental detailed route ended its first pass with 11,998 markers (r16: 18,438) and read 5,037 at 60% of its second when this was written; it had not finished, and no ECO database of r18 exists.
- Detailed routing of the top took 13,240 s on 12 threads for r18 (first pass 0:51:46, 9.5 CPU hours), against 18,824 s for r15 and 104 minutes for r13's top. Spreading the east strip's logic did not change the first pass's pace (r17), the decap and fill cells cost 3% of it, and which change of r17 and r18 shortened r18's later passes was not isolated. A route and its ECO still do not fit one working session with its records, so the route is started from a saved global route.
- The top is not signed off on the current RTL. Run D of r14, the current flow up to global route, is now routed in detail with 0 violations (record r15, 18,824 s on 12 threads), and its final views were taken from the routed database. The final stage's report, with estimated wires, reads setup -11.1 ps at SS on 6 endpoints of the top's own registers and outputs, hold -8.5 ps at SS and -16.2 ps at FF on 33 endpoints, and every group into the tiles met (links +93.5 ps setup, +20.7 ps hold). Sign-off's timing check on these views, with the extracted wires, reads setup -64.0 ps at SS on 78 endpoints (north band's link valid bits into the counters), hold -34.9 ps at FF on 162 endpoints, shift hold -74.2 ps on the tiles' scan inputs, and 392 tile link pins over the 80 ps input edge that the tile's views now state. The ECO round, with the new trim of the tiles' clock pins, has not run on it, and flat timing, sign-off's timing and the own checks of the routed top had no result when this was written. The last sign-off (r11) is in `signoff/pending`.
- Clock structure: the two trees still share nothing after the clock pin. The registers' tree leaves a few registers more than 50 ps after the mean at SS (35 on A's placement) and more at FF (199), where its delay cells give relatively less. On the routed top of r15 before its ECO, `make clock-skew` fails: with the extracted wires the tiles' registers lie +59.2 to +111.4 ps after the top's mean at SS and +37.2 to +84.0 ps at FF, a spread of 52.1 ps, which the ECO's trim and root balancing are to take up.
- Accuracy of the tile's views: the 80 ps input edge should bring setup within 10 ps of flat timing on the input classes, but `make view-accuracy` has not run on a layout with these views; the candidate outputs read 11.5 to 12.6 ps optimistic on r11.
- Flat timing, the tile's view comparison, the top's scan shift and the own checks have not run on a routed top of the current RTL after its ECO. On r15's final views before the ECO, the top's hand-off Liberty (early twins of the clock-to-output arcs, scan ports from a shift model) came within 10 ps of flat timing on every operation class at SS and FF, and `make top-view-accuracy` times every shift port now that the project's own shift sessions pass the clock through the clock gates (record r17). Scan output hold read 17.6 ps optimistic at SS and 11.0 ps at FF from the tile's single clock-to-output arcs; the tile's views carry early twins since commit 1faaea2 and the tile is signed off again with them, but the top's comparison has not run with them. With the gates' clocks passed, shift hold reads -86.8 ps at SS without wires on scan chain hops into gated registers, which the flow's hold repair now takes in a pass of its own in shift (commit c4570ba, +10.0 ps on r17's global route in a session outside the stages, not yet run in a stage). The top's hand-off views are not committed.
- Carried over: the link word registers are not clock gated (review item L5); the tile's synthesis is redone when its design file's bench list changes; the cone-sum and configuration-stage mutants are argued unobservable and stay listed.

## Release

Release 1.0 is not cut. It needs `signoff run --release` to end with SIGNOFF PASS at `tiv_tile` and `tiv_top`, and `make signoff` from a clean checkout of the release commit to reproduce the targets table. The tile passes; the top is not signed off on the current RTL, and its closure items are listed under Open and in `signoff/pending`. The hand-off target, the committed tile views held equal by sign-off, the check of the fit around the monitor and the integration notes are in place for it.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the testbench and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` on the views of the placed tile. It ends with a line `N passed, N failed`, and took 47.6 minutes on a clean clone of commit 2727a36 (5 passed, 0 failed), pinned to 2 cores beside the top's ECO on 12 threads; the commits after it change records and documents only. On 10 cores it took 24.1 minutes (commit c4570ba).

A stage is redone when the content of a source that it reads changes, not its date: each source has a checksum under `build/stamps`, rewritten only when the sum changes, so that a fresh checkout over a kept `build/` starts no stage again. Outputs under `build/`, the kit and the flow are taken by date. `make -n` lists every stage, since it cannot tell an unchanged checksum.

| Command | Result |
|---|---|
| `make synth floorplan scan pdn global stitch place` | tile stages, each saving `build/tiv_tile/STAGE.odb` |
| `make cts route final views eco` | tile clock tree, routing, GDS, views and ECO |
| `make top-views top-synth top-floorplan ... top-place top-cts top-global-route` | top stages in `build/tiv_top/`, each saving its database |
| `make top-route top-eco top-final top-gds top-handoff top-picture` | the top's detailed route, ECO, final views, GDS and hand-off views; the final views are taken from the ECO's database, or from the routed one with `TOP_FINAL_INPUT=route` |
| `make handoff`, `make handoff-commit` | the hand-off of both levels under `build/handoff`, with checksums; the second copies its LEF, Liberty and SDC files to `handoff/` |
| `make signoff` | every level rebuilt, sign-off at both levels and the own checks, with a summary in `build/signoff/make/summary.txt`; 3 hours 35 minutes on this machine (r11) |
| `make corridor-loading`, `make flat-timing` | the tile's setup with loaded corridors; flat timing of the top at SS and FF in both modes |
| `make check-floorplan`, `make top-check-floorplan` | the floorplan and scan targets of each level |
| `make top-pin-density PIN_DENSITY_STAGE=placed` | signal pins and cell area of the top's own cells in 5 um bins of a stage's database, the worst first |
| `make scan-sim`, `make top-scan-sim`, `make reset-xsim`, `make check-slvt`, `make top-check-slvt` | the own checks of scan shift, reset states and SLVT share |
| `make check-monitor-fit`, `make clock-skew`, `make view-accuracy`, `make top-view-accuracy` | the fit of the top's GDS and abstract around the monitor, the tiles' registers against the top's mean clock arrival at SS and FF, the tile's views against flat timing on every boundary class, and the top's hand-off Liberty against flat timing at every port |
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
| `scripts/` | the project's own checks and the hand-off collection |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `handoff/` | generated hand-off views (LEF, Liberty at SS and FF, SDC) as built by `make handoff`; the tile's so far |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
