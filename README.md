# Sotol-TIV track-isolation tau veto engine

Sotol-TIV finds isolated tau candidates among the tracks of each bunch crossing in a Level-1 trigger ASIC and sends the twelve best to the global trigger. Each of sixteen phi-sector tiles (`tiv_tile`) sorts up to 16 tracks by z0, picks its two highest-pT seeds, sums the track pT in a signal cone and an isolation annulus inside the seed's z0 window, and vetoes seeds whose isolation exceeds a linear threshold. The top (`tiv_top`) holds the tiles, the APB3 registers, the crossing sequencer, 48-bit status counters and the ranking of the survivors. It takes one crossing every 25 cycles at 1.002 GHz on ASAP7 and is hardened as two levels: the tile once, placed sixteen times, and the top around it.

![Floorplan of the routed top](doc/images/tiv_top.png)

The routed top of record r19 as built, 476.71 x 409.86 um, after its ECO: the sixteen tiles (blue) in three bands, the top's logic cells (orange) in the channels, the south strip and the east strip, and the keep-out (red outline), which holds no cell. Drawn by `make top-picture` (`flow/scripts/top_picture.py`) from `build/tiv_top/final.gds` of r19's run C, with the flow of commit 31f8d7d and the final stage of commit defeeb0, on the RTL of commit 61a769c before the mend of commit cd01b88.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The tile figures are from its recorded sign-off run (record r04, repeated exactly in r09 and r10) and its corridor-loading check (r08). The top's timing rows are from sign-off's timing check and flat timing of r19's final views (the RTL of commit 61a769c, r18's route, the ECO of commit 31f8d7d and the final stage of commit defeeb0, record r19), which were not made by a clean `make signoff`; its other rows are from its last sign-off run and flat timing in `make signoff` from a clean checkout of commit 6677cc9 (record r11), where the tile was rebuilt to the same GDS and signed off again.

| Target | Requirement | Tile | Top | Run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.998 ns, setup slack >= 0 | +14.4 ps, sign-off | -45.8 ps in sign-off's timing with the tile's Liberty views and in flat timing, 168 endpoints in the ranking block | r04, r19 |
| hold at SS and FF | >= 0 | +17.4 ps, +8.3 ps | -2.0 ps at SS on one link port, +1.1 ps at FF in sign-off's timing; +9.5 ps at SS in flat timing | r04, r19 |
| accumulate loop, every instance after routing | > 0 at SS | +76.0 ps in the tile alone, +73.5 ps with the corridors loaded | +78.5 to +78.6 ps in each of the 16 instances, flat | r04, r08, r19 |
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

RTL freeze was declared at commit 3b02361. Since then the RTL has changed where reports called for it: the link registers and band copies of the configuration (flat timing of r11, record r13), the gating of the tiles' scan outputs (the tile's gate-level simulation, r13), the status counters' valid bits, which now come from the link registers (a routed port path of r13, record r14), and, at commit cd01b88, three defects at the top's ports (design review items D1 to D3): a configuration written after an `ENABLE` that the sequencer missed while it armed or between two slot cycles 24, the word counts of the first cycle after a core reset, and a counter read torn at the start of a core reset. The mended top has been laid out again only up to global route (record r20, commit 771f905: setup -15.6 ps on 31 endpoints, hold -13.7 ps at FF with estimated wires, no overflow); it is not routed in detail or signed off, and every top figure below that names r18 or r19 is of the layout of the RTL of commit 61a769c, before the mend. The top's other rows in the targets table are those of its last sign-off, `make signoff` on a clean checkout of commit 6677cc9 (record r11). The top of the RTL before the mend has been routed in detail in working folders (records r14, r15, r18 and r19) and is not signed off. Record r17 placed the top again for routability and calibrated the estimates ahead of detailed routing against r15's extraction. Run r18 took the calibrated flow to global route (setup -17.7 ps and hold -8.5 ps at FF with estimated wires, no overflow) and then through detailed routing with 0 violations in 13,240 s on 12 threads; sign-off's timing check on that routed top before its ECO, with the tile's views now carrying early twins of their clock-to-output arcs, reads setup -64.6 ps at SS on 288 endpoints inside the ranking block, hold -28.4 ps at FF and -24.8 ps at SS, and 180 pins over their slew limits at SS (record r18, commit 26f51ce). Its ECO round then routed to 0 violations (record r19, run C, flow of commit 31f8d7d): sign-off's timing check on its final views reads setup -45.8 ps at SS on 168 endpoints, all inside the ranking block, hold met at FF and -2.0 ps at SS on one link port, 80 pins over their slew limits at SS, and one clock net without wire (sector 14's clock trim net), which the round's own check now catches.

Closed:
- The tile is signed off on the current RTL: `signoff run signoff/tiv_tile.toml --record` ended with SIGNOFF PASS tiv_tile, 28 passed (setup +14.4 ps, hold +8.3 ps at FF, drc and LVS pass), at commit e3a30fe on the tile rebuilt from synthesis, again at commit 80e0d18 on the tile rebuilt with the shared procedures to the same GDS (record r15), and again at commit 1faaea2 with its views rewritten to carry early twins of the clock-to-output arcs, with the same figures; they are in `runs/signoff.csv`. Its `rebuilt` check holds the committed hand-off views under `handoff/tiv_tile` equal to the ones just built.
- Links and configuration (r13): every link word and valid bit is registered once in the top, and the configuration once for each band. The latency is 46 cycles.
- The status counters count the valid bits from the link registers, with their own window register, so no port path crosses the die to them. Every valid bit from the first cycle after a core reset is counted, which `test=reset_core` checks exactly for the cycles at the second, third and fourth edge after a release, and every core reset release of the bench counts the links from that cycle on.
- The sequencer copies the configuration again after any 0 of `CTRL.ENABLE`, however brief, also when the APB reset clears it while the sequencer arms or runs (`test=reset_armed`, `test=enable_pulse`, `test=reset_both`, `test=enable_phases`; each fails on the RTL of commit 61a769c).
- A counter read that completes without error never finds the snapshot changing: the snapshot changes only inside its handshake, and a core reset makes counter reads return 0 until the next `SNAP`. `make snapshot-read-sim` checks it against the crossing's 10 ns bound at drifting phases of both resets; it found 23 unstable reads on the RTL of commit 61a769c and none after the mend.
- On a new machine with an empty build folder the tile rebuilt from synthesis to views equal to the committed hand-off views, and `signoff run signoff/tiv_tile.toml` ended SIGNOFF PASS tiv_tile, 29 passed, with all 16 recorded figures equal (record r20).
- Scan ports match the specification: every scan output is 0 in operation, and the scan inputs are a false path in operation, which the testbench checks with random scan inputs in every run.
- The ECO trims each tile's clock pin with the extracted wires, by a pad cell out or a BUFx2 in, to within 12 ps of the tiles' mean at SS and FF, before it balances the two trees' roots. On D's global route, where sector 0 read +51.9 ps from the top's mean, the trim took the pins to within 16.1 ps of their mean (record r15), and on r18's routed top, where they lay from -25.6 to +34.4 ps, to within 17.4 ps (record r19).
- The library loading, the reading of constraints and the scan stitching of both levels come from one file of procedures; the tile rebuilt with it to a byte-identical GDS, netlist and views, and the top's stages up to stitching to byte-identical databases (record r15).
- The tiles' clock pins are padded with stages of the tree's own repeater and wire before any delay cell, so that they follow the tree at every corner. After the tree stage of r14 (D) the tiles' registers lie from -10.0 to +9.8 ps of the top's mean at FF and from -0.8 to +15.9 ps at SS, where r13 read -44.5 to +25.2 ps at FF after its ECO.
- The registers' own tree: delay cells ahead of its early leaves take the registers within 615.9 to 702.7 ps at SS (534.0 to 702.7 ps before), and hold repair uses delay cells gathered at the cells that they feed. The top's own registers and outputs then read -7.9 ps of setup after the tree where they read -141.4 ps (r14, D against B).
- Configuration copies: each band's copy stands below its band with the inverters that it drives, where the global placer had put all three beside the shadow; the configuration into the tiles meets setup by +212.3 ps after the tree (-62.1 ps before, r14).
- The Liberty views of both levels take setup with an 80 ps edge at each input and state it as the pin's `max_transition`, which the level above then holds. Hold and the model take a 10 ps edge, and the input checks are taken again from derated timing. Each clock-to-output arc has an early twin less the spread to the earliest path, at the top since commit 4179193 and at the tile since commit 1faaea2 (up to 15.8 ps at SS), so that hold at the level above follows the earliest path.
- `make handoff` collects GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels; the stage report counts fill and decap apart from logic; the delay cells that the flow uses against the platform's don't-use list have their reasons in the settings.
- The top's abstract opens M1 to M5 exactly over the keep-out, and the own check of the fit around the monitor (`make check-monitor-fit`) passes every item on r11's layout. Each own check has a `[[fault]]` entry in `signoff/tiv_top.toml`.

Open:
- The top of the mended RTL (commit cd01b88) reached global route only (record r20). Its detailed route, ECO, final views, GDS and sign-off are open, so sign-off's equivalence and gate-level checks of the top would run against netlists of the RTL before the mend until the top is routed again. At global route the worst setup paths are the ranking block's (-9.9 ps) and the word counts from sectors 14 and 15's link registers (-15.6 ps, a launch 123 ps after the capture at SS), and the registers' tree came 82 ps later than in r18 at SS; the stages did not repeat exactly on this machine (two runs of the same placement differed), and neither cause was examined.
- The ECO round on r18's routed top now converges (record r19). Its first converged run read setup -248.5 ps, because the resizer had timed every net that it edited without wire and the hold buffers ahead of the link ports' routed port buffers had been moved on to the link registers; commit 31f8d7d times edited nets with the placement estimate, keeps every other net's extracted parasitics, gathers hold buffers only through new cells, keeps buffers in the setup repair (its buffer removal stopped with GRT-0703 inside the incremental global route) and predicts the root balancing's shift instead of taking a trial cell out. Run C of that flow routed 2,996 nets again to 0 violations in 1:24:15 on 12 threads; its final views read setup -45.8 ps at SS inside the ranking block, hold met at FF in both modes and -2.0 ps at SS on one link port, and 80 slew misses at SS on tiles' link pins. The net from sector 14's clock trim cell to its leaf (`clk_tile_trim_557728`) has no wire: the trim made it ahead of the incremental global route, which never marked it. The round now marks every net without a wire for that route and stops if one is left after its detailed route (commit b1f24ea), but in a routing session on a copy of run C's database the marked net still came out without wire (record r19), so the marking is no fix: the check makes the next round fail on such a net instead of writing it, and routing it is open.
- Ranking block: the group key registers launch behind three delay cells of the tree's latency balancing (77 ps at SS) into list registers that an early leaf clocks, so with the 5% derates over about 320 ps of unshared clock the launch lies 79 ps after the capture. The round's new release of launch delay found those cells and kept them, since 96 registers behind them capture with only +13.9 ps of setup; the setup repair resized the paths from -64.6 to -45.8 ps. This is the clock structure item below: the trees and their derates, not the logic.
- Detailed routing of the top took 13,240 s on 12 threads for r18 (first pass 0:51:46, 9.5 CPU hours), against 18,824 s for r15 and 104 minutes for r13's top. Spreading the east strip's logic did not change the first pass's pace (r17), the decap and fill cells cost 3% of it, and which change of r17 and r18 shortened r18's later passes was not isolated. The ECO's incremental route took 1:10:03 (r19, run A) and 1:24:15 (run C) on 12 threads, where r16's stalled. A route and its ECO still do not fit one working session with its records, so the route is started from a saved global route.
- The top is not signed off on the current RTL. Sign-off's timing check on r19's final views (`signoff run signoff/tiv_top.toml --only timing`, record r19) ends SIGNOFF FAIL with parasitics failed (the net without wire above), slack, clocks and electrical open, and corners, exceptions, constrained and sdc passed. Clocks: 30 of 1,691 port registers lie up to 58.5 ps from the mean at SS against the 49.9 ps bound (sector 9's link registers), and 1,149 of 6,782 register clock pins exceed 60 ps of slew at TT, worst 278.8 ps behind the candidate store's clock gates (`u_candidate_store.g_sector[10]`), as before the ECO (1,148 in r18); its cause was not examined. The drc, LVS, power, IR, antenna, routing and the other sign-off checks did not run on r18 or r19; the last full sign-off of the top ran on r11's layout of an earlier RTL. The rows of `signoff/pending` name the items of r19's timing check that fail and the own checks that fail on r19.
- Clock structure: the two trees still share nothing after the clock pin, so the 5% derates act on the unshared latency of each side; in the ranking block they add to the launch delay above. After r19's ECO the tiles' registers lie from -1.4 to +14.1 ps of the top's mean at SS and from +1.9 to +29.4 ps at FF, as the round reads them before its repair. `make clock-skew` on r19's final views fails: the tiles' registers lie from -0.6 to +22.4 ps of the top's mean at SS, within the 30 ps bound, but from +2.3 to +39.4 ps at FF, where sectors 4 (+39.4 ps) and 2 (+32.4 ps), whose pad cells the trim took out, are beyond it, and the net without wire fails it at both corners (r15 before its ECO: +59.2 to +111.4 ps at SS). One leaf examined behind the candidate store's clock gates, whose clock pins miss their slew limit at TT, drives 12 registers spread over 10 x 230 um (`clknet_2_1__leaf_u_candidate_store.g_sector[10].g_rank[0].entry_clk`): the tree clusters a gate's registers wherever their data placed them.
- Accuracy of the tile's views: on r18's final views before its ECO, `make view-accuracy` with the tile's views of commit 1faaea2 puts links, window, configuration and reset within 10 ps of flat timing at SS and FF, hold of every class within 5.6 ps, and every shift class within 10 ps, but the candidate outputs of sectors 3, 5 and 14 read up to 23.1 ps optimistic at FF (20.7 ps at SS). The tile's output buffer stands away from its pin, and the view cannot carry the 0.87 kOhm of tile wire in series with the top's long net to its first repeater (record r19, review item K15). The fix lies in the tile (output buffers at their pins, or a capacitance limit on its output pins) and is not made.
- Flat timing of r19's final views (`make flat-timing`, record r19) at SS: in operation setup -45.8 ps on 168 endpoints (the ranking block, as in sign-off), hold +9.5 ps, the accumulate loop +78.5 to +78.6 ps in all 16 instances, every sector's link setup and hold positive; in shift setup +816.1 ps and hold +3.7 ps; its parasitics item fails on the trim net without wire. At FF in operation setup +221.0 ps and hold +4.3 ps, every link item positive. In shift at FF setup +909.5 ps and hold +4.3 ps; each of the four sessions fails on the net without wire, and operation at SS on setup as well. The top's scan shift simulation, `make top-view-accuracy` and the other own checks did not run on r19, and `make view-accuracy` on r19 stops in every session on the net without wire, and the shift pass of the hold repair (commit c4570ba) first ran in r20's tree and global route stages, on the mended RTL. On r15's final views before the ECO, the top's hand-off Liberty came within 10 ps of flat timing on every operation class at SS and FF (record r17). The top's hand-off views are not committed.
- Carried over: the link word registers are not clock gated (review item L5); the tile's synthesis is redone when its design file's bench list changes; the cone-sum and configuration-stage mutants are argued unobservable and stay listed.

## Release

Release 1.0 is not cut. It needs `signoff run --release` to end with SIGNOFF PASS at `tiv_tile` and `tiv_top`, and `make signoff` from a clean checkout of the release commit to reproduce the targets table. The tile passes; the top is not signed off on the current RTL, and its closure items are listed under Open and in `signoff/pending`. The hand-off target, the committed tile views held equal by sign-off, the check of the fit around the monitor and the integration notes are in place for it.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-check, the own RTL checks of reset states and snapshot reads, the testbench and mutants at both levels through `signoff run --only lock,design,bench,coverage,mutants`, the tile flow through global placement with its floorplan check and `signoff run --early`, and the top's synthesis with `signoff run --early` on the views of the placed tile. It ends with a line `N passed, N failed`, and took 10.9 minutes on a clean clone of commit 9b9cee0 (6 passed, 0 failed), pinned to 14 cores; the commits after it change records and documents only. It took 12.2 minutes on 11 cores for commit 771f905, beside a global route of the top, and 24.1 minutes on 10 cores for commit c4570ba.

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
