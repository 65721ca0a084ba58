Mended top routed, its ECO and a second route of the ECO's markers
==================================================================

Record r21 takes r20's global route of the mended top (the RTL of commit cd01b88, flow of commit 771f905, ``build/tiv_top/global_route.odb``) through detailed routing, the ECO round of commits 5640eed and 08f4225, a second detailed route of the round's markers and the final stage of commit 4febe86, and runs sign-off on the result. Detailed routes ran on 12 threads (CPUs 1 to 12), the ECO's second route on 10 (CPUs 0 to 9), other stages on 4.

Detailed route
--------------

``make top-route`` routed the global route to 0 violations in 4,373 s, the router's passes in 1:07:50 (11.9 CPU hours, peak 28.8 GB), against 13,240 s for r18's top on the RTL before the mend. The first pass ended with 13,936 markers, the next two with 2,255 and 1,295. The stage's flow and settings are those of r18; which difference shortened the passes was not examined.

ECO round
---------

The round (``make top-eco``, 6,237 s) read the routed top with its own extraction:

.. code-block:: text

   [INFO FLW-0047] eco_start: setup SS: WNS -35.5 ps, TNS -3212.8 ps
   [INFO FLW-0047] eco_start: hold SS: WNS -42.8 ps, TNS -2104.4 ps
   [INFO FLW-0047] eco_start: hold FF: WNS -44.8 ps, TNS -5298.2 ps
   [INFO FLW-0047] eco_start: worst slack to limits: slew -69.1 ps, capacitance 12.51 fF, fanout no limit

The worst setup path runs from ``u_ranking.group_key[42]`` into ``u_ranking.u_list.list[251]``, and the worst hold path from the transport registers into the candidate store (``u_transport.eta[60]`` to ``u_candidate_store.g_sector[5].g_rank[0].entry_payload[25]``, FF).

- Trim of the tiles' clock pins: three pad cells out ahead of the incremental global route (sectors 2, 4 and 1, which lay up to +32.1 ps at FF), two trim cells in inside it (sectors 5 and 7), and the pins within 19.4 ps of their mean at SS and FF. Seven nets without wire at the route's start (the nets that the pad cells' removal joined and the trim cells' new nets) were marked by a move of their driver, and after the round's routes no net of two pins or more was left without wire: sign-off's parasitics check passes at SS, TT and FF (below), where r19 failed on sector 14's trim net.
- Release of launch delay: the six delay cells of the registers' tree ahead of the group key's clock gate stayed (``delaybuf_2_clk stays: 29.8 ps of its own, setup -20.5 ps into its 115 registers``). The 115 registers behind the group gate are the group key, the group order and some of the candidate store's, and the capture that held the cells is ``u_ranking.step[3]`` into ``u_ranking.group_order[5]`` (-2.8 ps on the final views), not the group key, whose own capture had +343 ps with placement estimates at global route.
- Root balancing: one delay cell ahead of the tiles' root (the tiles' registers from -28.0 ps to -8.9 ps of the top's mean, at most 24.8 ps).
- Repair: ``repair_design`` found 280 slew violations and 62 long wires and inserted 357 buffers in 342 nets; the new sizing of load pins' drivers then found no tile pin over its limit and left 12 scan-enable pins (drivers that are no buffer of the sizing's list), so it sized nothing. The setup repair resized 51 cells (32 to a faster threshold voltage), inserted 8 buffers and removed 3, and reported +0.4 ps with its estimates; the hold repair inserted 138 buffers, and no hold endpoint was left for the round's own buffers. 1,452 cells were new, resized or moved, and 2,915 nets were routed again.

The round's detailed route did not converge. Its first route reached 708 markers after its second pass and stopped in the third on a pin without access point (``[ERROR DRT-1231] Pin u_transport.z0_near\[47\]$_DFF_P_/D does not have access point``); the round took that net's wires out and routed again over the first route's wires, which went from 10,306 markers through 1,375, 1,217 and 680 to 668, where it stayed for its last 40 passes (the second route 48:46). The round writes its database with the markers, as the top's settings allow (``eco_stop_on_violations 0``), and its report after its own extraction read:

.. code-block:: text

   [INFO FLW-0074] ECO detailed route: 668 violations
   [INFO FLW-0047] eco: setup SS: WNS -41.3 ps, TNS -1995.7 ps
   [INFO FLW-0047] eco: hold SS: WNS 9.5 ps, TNS 0.0 ps
   [INFO FLW-0047] eco: hold FF: WNS 2.7 ps, TNS 0.0 ps
   [INFO FLW-0047] eco: worst slack to limits: slew -95.7 ps, capacitance 12.76 fF, fanout no limit

Of the 668 markers 414 are cut spacing (383 of all markers on V6), 130 shorts, 59 end-of-line keep-outs and 41 metal spacing; they name 325 nets. The V6 markers lie in rows about 8 um apart along nets that run over the first tile of a band to its link pins at the tile's west edge, such as ``net58402`` from the repair's buffer ``wire58410`` (x 70.7 um) to ``g_sector[5].u_tile/trk_word[35]`` (x 4.4 um). Why the router could not clear them was not found.

First final views, of the ECO's database
----------------------------------------

``make top-final`` (427 s) took the ECO's database; its report equals the round's (setup -41.3 ps, hold +9.5 ps at SS and +2.7 ps at FF). Its GDS did not pass the project's stream check: the stream joined four M2 paths with short-edged segments (``Joining path ... because of short-edged begin or end segments``), which the check counts as faults, so no GDS or picture of this database was written.

``signoff run signoff/tiv_top.toml --only timing -j 4 --out build/signoff/r21_eco_timing`` (238 s) on these final views:

.. code-block:: text

   FAIL  parasitics   3 of 6 items passed, 237 s
           fail pending/SS: nothing fails under the pending row tiv_top:parasitics:SS: remove the row
   OPEN  electrical   7 of 13 items passed, 237 s
           fail slew/func/SS: 80 pins over; worst g_sector[5].u_tile/trk_word[10] 0.1757 ns (at most 0.08), ...
           fail slew/func/TT: 27 pins over; ...
           fail slew/func/FF: 32 pins over; worst g_sector[5].u_tile/trk_word[10] 0.1412 ns (at most 0.08), u_candidate_store.g_sector[6].g_rank[1].u_gate.u_icg/SE 0.3761 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 238 s
           fail pending/hold/*/SS: nothing fails under the pending row tiv_top:slack:hold/*/SS: remove the row
           fail setup/func/SS: -0.041313 ns (at least 0), u_ranking.group_key[34]$_DFF_P_/QN to u_ranking.u_list.list[279]$_SDFF_PP0_/D; 191 of 16619 endpoints miss, by 1.996 ns in all
   PASS  corners      11 of 11 items passed, 238 s

Hold passes at every corner in both modes, and so do the parasitics at SS, TT and FF; their pending rows are removed. Setup misses by 41.3 ps at SS on 191 endpoints inside the ranking block. The slew misses are the first tiles' link pins again: the repair's buffers ahead of them stood over the tile at its pins when the sizing read them, and the round's move of new cells off the tiles (304 cells) took them to the channel east of the tile, 66 um of wire from the pin (``wire58425``, a BUFx3 at x 70 um, drives 24.4 fF into ``g_sector[5].u_tile/trk_word[10]``). The sizing therefore has to read the nets after that move.

``--only clocks,structure,placement,grid,routing,power,ir,size,crossings`` on the same views (``build/signoff/r21_eco_misc``) passed size, placement, structure, grid and power, and failed crossings on 128 crossings without an entry: the tiles' scan inputs, a false path in operation, reach each tile's ``scan_in`` pins, which the tile's views time against clk whatever the scan enable (``tile_scan_in[79] (asynchronous) to g_sector[9].u_tile.scan_in[7] (clk)``). The top's sign-off configuration now lists them as a static crossing in operation, with the testbench's random scan inputs as its reason.

Sign-off's routing check on these views (below the clocks) read about 50,000 markers, 45,765 of them minimum area and 4,193 corner spacing, where the router had counted 668: the final stage extracted the parasitics before writing its database, and the extraction drops the router's patches from the wires in memory (the check's note: ``no wire has a patch``). Commit 4febe86 writes the database, DEF and netlist before the extraction.

Second route of the ECO's markers
---------------------------------

``make top-eco-route`` (commit 4febe86, 3,728 s, 10 threads on CPUs 0 to 9) read the ECO's database, took the wires off the 323 signal nets that its 668 markers name and routed them again on the global routes that the database keeps. The router's passes went from 3,425 markers through 492, 411, 5 and 3 to 0 in the 22nd (55:28, 8.4 CPU hours, peak 25.2 GB), and no net of two pins or more was left without wire.

Final views
-----------

``make top-final top-gds top-picture`` took the second route's database (``TOP_FINAL_INPUT`` now defaults to it). The stage's report, on its own extraction:

.. code-block:: text

   [INFO FLW-0047] final: setup SS: WNS -41.2 ps, TNS -2124.0 ps
   [INFO FLW-0047] final: hold SS: WNS 9.5 ps, TNS 0.0 ps
   [INFO FLW-0047] final: hold FF: WNS 2.8 ps, TNS 0.0 ps
   [INFO FLW-0047] final: worst slack to limits: slew -95.7 ps, capacitance 12.76 fF, fanout no limit
   [INFO FLW-0042] final: setup top registers and outputs     13730 endpoints  WNS    -41.2 ps  TNS    -2103.1 ps  failing 199
   [INFO FLW-0042] final: setup link words to tiles            1472 endpoints  WNS    101.6 ps  TNS        0.0 ps  failing 0

The GDS passed the project's stream check, and the picture in the README was drawn from it.

Sign-off
--------

``signoff run signoff/tiv_top.toml -j 11 --out build/signoff/tiv_top.r21`` (CPUs 0 to 10, 51 minutes, drc 2,972 s of it) on these final views, with the flow of commit 4febe86 and the pending rows of commit a1a77a9:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 245 s
           fail slew/func/SS: 78 pins over; worst g_sector[5].u_tile/trk_word[10] 0.1757 ns (at most 0.08), g_sector[0].u_tile/trk_word[73] 0.1625 ns (at most 0.08)
   PASS  parasitics   3 of 3 items passed, 246 s
   OPEN  slack        35 of 36 items passed, 248 s
           fail setup/func/SS: -0.041199 ns (at least 0), u_ranking.group_key[34]$_DFF_P_/QN to u_ranking.u_list.list[279]$_SDFF_PP0_/D; 200 of 16619 endpoints miss, by 2.123 ns in all
   PASS  lvs          7 of 7 items passed, 848 s
   PASS  ir           2 of 2 items passed, 850 s
   OPEN  clocks       11 of 16 items passed, 1248 s
           fail port_skew/func/SS/clk: 0.069604 ns (at most 0.0499), g_sector[9].u_link_stage.link_word[47]$_DFF_P_/CLK at 0.7622, mean 0.6926; 43 of 1691 port registers over
           fail slew/func/TT: 249.21 ps (at most 60), u_candidate_store.g_sector[5].g_rank[0].entry_payload[25]$_DFF_P_/CLK; 1025 of 6786 pins over
   PASS  routing      6 of 6 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 2972 s
   ERROR faults       8 of 11 items passed, 146 s
           error top_scan_enable_open: the command fails without the fault: [ERROR FLW-0092] chain 0 has 0 loads after 2215 flops
           error monitor_fit_pin: the command fails without the fault: make: *** [Makefile:335: check-monitor-fit] Error 1
           error top_floorplan_keepout_cell: the command fails without the fault: 1 checks failed on build/tiv_top/placed.odb
   FAIL  record       8 of 17 items passed, 0 s
   SIGNOFF FAIL tiv_top (not signed off): 26 passed; failed: faults, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt

The other checks passed: lock, size, design, placement, structure, crossings, equiv, bench, grid, macros, coverage, corners, power, gatesim, rtl, mutants, exceptions, constrained, sdc, levels and goals. Port skew and clock slew fail at TT and FF as at SS, and slew at TT and FF in both modes. The figures: setup -41.2 ps, hold +2.8 ps, cell area 9,241.8 um2, 1,668,400 um of wire, 72.3 mW, 33,838 timed endpoints. The record check compares them with r11's figures in ``runs/signoff.csv``, of an earlier RTL and layout, and fails on nine of them; no run with ``--record`` was made.

Two of the three own checks that failed without their fault stopped at the gate that the stitching has put ahead of each scan output buffer since commit bbf7dfd: the floorplan check's chain walk (``chain 0 branches or stops after 2215 flops; chain 0 ends at ''``) and the scan shift simulation's (``chain 0 has 0 loads after 2215 flops``). Their walkers now pass through that gate's input A, which scan_en opens in shift. ``make top-check-floorplan`` then passed every item on r20's placement (``chains 0: 2215 clk, 1: 2215 clk, 2: 2216 clk, 3: 136 pclk``), and ``make top-scan-sim`` on r21's final netlist shifted every chain end to end (``4 passed, 0 failed``). The third, ``make check-monitor-fit``, needs the top's abstract, which was not written (below). With the walkers mended, ``signoff run signoff/tiv_top.toml --only faults -j 6 --out build/signoff/r21_faults`` (431 s) passed 10 of 11 items and failed on ``monitor_fit_pin`` alone.

Own checks
----------

On r21's final views:

- ``make clock-skew`` passes: the tiles' registers lie from -24.8 to -3.8 ps of the top's mean at SS (692.6 ps) and from -14.3 to +22.6 ps at FF (447.8 ps), within 30 ps; no clock net lacks extracted wire.
- ``make flat-timing``: in operation at SS setup -41.2 ps on 199 endpoints (fail), hold +5.4 ps, the accumulate loop +78.4 to +78.6 ps in every instance, every link item positive; in shift at SS setup +834.4 ps and hold +0.7 ps; at FF in operation setup +234.4 ps and hold +2.8 ps, in shift +917.9 and +2.8 ps.
- ``make view-accuracy`` fails on the candidate outputs, 14.3 ps optimistic at SS (sector 5) and 23.0 ps at FF (sector 2) against the 10 ps bound; every other class lies within it at SS and FF in both modes.
- ``make top-check-slvt``: 4.89% SLVT, at most 25%.
- ``make check-monitor-fit`` passes keepout_rule, tiles_gds and keepout_gds, and fails keepout_lef, pins_lef and outline, since the top's abstract is missing: the hand-off stage (``build/tiv_top/handoff/tiv_top_ss.lib``) stopped on its own check of the clock edge, ``[ERROR FLW-0176] the constraints drive clk with a 12.8 ps rise edge, not the 53.9 ps of the model``. The model's edge is a setting of the top; whether the ECO's delay cell at the clock port changed the port's load was not examined.
- ``make top-view-accuracy`` did not run, since it reads the top's hand-off Liberty.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit a1a77a9 with an empty HOME, pinned to CPUs 0 to 13 beside the sign-off run: 6 passed, 0 failed, 13.8 minutes.

Not done and next
-----------------

- Setup in the ranking block: a delay cell ahead of the group order registers, in place of the delay that the release would take from the group key, so that the release no longer has to keep the cells ahead of the group gate.
- Slew at the first tiles' link pins: the driver sizing has to read the nets after the move of new cells off the tiles, and size again before the legalization that follows.
- The hand-off stage's clock-edge check, the top's hand-off views and ``make check-monitor-fit`` and ``make top-view-accuracy`` on them.
- A sign-off run with ``--record`` once the top's layout is the one to hand off.
