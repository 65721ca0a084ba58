ECO of the routed top
=====================

Record r19 takes r18's routed top (``build/top_r18``, commit 26f51ce's route) through the ECO round three times in one session, each from the same ``route.odb`` and ``route.spef`` (``make -o`` for every earlier stage, 12 threads on CPUs 1 to 12), and compares the tile's views with flat timing on r18 before its ECO.

Root balancing by prediction
----------------------------

In r18's own ECO run the root balancing put one delay cell ahead of the registers' roots, read the result, took the cell out again and then read the tiles 16 ps later than before the trial (record r18). Commit 31f8d7d no longer takes a cell out: it predicts the shift of one more cell from the delay cell already in the trees, extracted, and inserts the cell only where the prediction lowers the worst offset. On r18 it keeps none:

.. code-block:: text

   [INFO FLW-0183] a delay cell takes 37.8 ps at SS and 18.8 ps at FF, extracted at clk_delay_051249
   [INFO FLW-0127] extracted: tiles' registers +7.5 ps from the top's mean at SS and FF together, at most 21.6 ps, after 0 delay cells
   [INFO FLW-0152] one more delay cell would leave the tiles' registers -20.8 ps from the top's mean, at most 46.8 ps, so 0 delay cells stay
   [INFO FLW-0046] eco_balanced: SS: top mean 586.3 ps, ... tile registers from -9.0 ps (g_sector[4].u_tile/clk at 368.8) to +13.9 ps (g_sector[14].u_tile/clk at 391.7) of the mean
   [INFO FLW-0046] eco_balanced: FF: top mean 387.3 ps, ... tile registers from -2.8 ps (g_sector[13].u_tile/clk at 256.3) to +21.6 ps (g_sector[2].u_tile/clk at 280.6) of the mean

The top's mean stays at its extracted value (586.3 ps at SS), where the trial had left it at 569.8 ps.

Run A: routed, and timed without wire on its own edits
------------------------------------------------------

Run A (the flow of commit 7be9944 with the prediction above) repaired with 323 slew buffers, 124 resized cells and 1,134 hold buffers (1,572 cells new, resized or moved, 3,226 nets to route again). Its incremental detailed route converged, where every earlier round on a routed top had stalled:

.. list-table:: incremental detailed route of run A, 12 threads
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - 0
     - 12,649
     - 32:33
   * - 1
     - 919
     - 31:06
   * - 2
     - 630
     - 3:23
   * - 3
     - 12
     - 2:17
   * - 4
     - 0
     - 0:41

The detailed route took 1:10:03 (12.5 CPU hours) and the whole round 5,465 s, peak memory 30.5 GB. The round's own report after it, with its extraction, read hold met at SS (+0.4 ps) and one endpoint at FF (-1.7 ps), but setup -248.5 ps at SS on 210 endpoints and 564 ps of slew against the 320 ps limit:

.. code-block:: text

   [INFO FLW-0047] eco: setup SS: WNS -248.5 ps, TNS -12219.4 ps
   [INFO FLW-0047] eco: hold SS: WNS 0.4 ps, TNS 0.0 ps
   [INFO FLW-0047] eco: hold FF: WNS -1.7 ps, TNS -1.7 ps
   [INFO FLW-0047] eco: worst slack to limits: slew -244.2 ps, capacitance -0.86 fF, fanout no limit

   trk_word[1413] (in)                 39.2 fF  137.2 ps
   hold59185/Y (HB4xp67_ASAP7_75t_R)   23.8 fF  559.5 ps  370.9 ps
   input667/Y (BUFx3_ASAP7_75t_R)      20.6 fF  123.4 ps  178.7 ps
   g_sector[14].u_link_stage.link_word[69]$_DFF_P_/D              -248.5 ps

Two causes show in these lines. The resizer timed every net that it edited without wire: the round reads the routed top's SPEF and sets no source of estimates, so each new or changed net fell back to wire load models (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), and a hold buffer seemed to drive only its load pin. And the hold buffers ahead of the link ports' routed port buffers were moved on to the link registers, because the gathering of hold buffers walks through port buffers to the cell that the chain feeds; on a routed database the port buffer stays where it was routed, so each hold buffer drove its wire back to the port buffer (23.8 fF) and the port buffer its wire out again.

Inside the ranking block, where r18 read -64.6 ps before its ECO, a timing session on run A's database with its own extraction read -33.7 ps (``u_ranking.group_key[3]`` into ``u_ranking.u_list.list[104]``): the repair had resized the path (124 cells, 94 of them to a faster threshold voltage) and claimed +0.3 ps with edited nets timed without wire. The launching register still lies 79.5 ps after the capturing one with the derates (613.3 against 533.8 ps at SS, 33.5 ps of reconvergence credit), behind three delay cells of the tree's latency balancing (77 ps) ahead of the group key's clock gate.

The source of estimates, probed on the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session on the routed tile (``build/tiv_tile/final.odb`` with its SPEF) inserted one BUFx2 into a net of four loads inside an incremental global route, then ran ``repair_design``, ``repair_timing`` and the end of the incremental route, once with each source:

.. list-table::
   :header-rows: 1

   * - Source
     - New net's wire
     - An untouched net
     - repair_design
   * - none (as the round was)
     - 0.00 fF
     - its extracted 6.42 fF
     - runs, EST-0027
   * - detailed_routing
     - 5.27 fF (global route)
     - extracted
     - stops: ``[ERROR RSZ-0074] Failed to build tree from global routes ... found route to 1 pins, expected 2``
   * - placement
     - 5.70 fF (Steiner estimate)
     - its extracted 6.42 fF, after each command
     - runs

Commit 31f8d7d therefore sets the placement estimate as the source (``est::set_parasitics_src placement``) after the SPEF is read, and gathers hold buffers only through cells that the round added, so that a hold buffer ahead of a routed port buffer stands at it.

Run B: stopped in the setup repair
----------------------------------

With the placement estimate, run B's setup repair took a buffer out inside the incremental global route and stopped after 6 minutes with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``, the error that the trim met in r18 when ``remove_buffers`` joined two nets' global routes. Without estimates the repair had never chosen to take a buffer out. The setup repair of the round now runs with ``-skip_buffer_removal``.

Run C
-----

Run C is the flow of commit 31f8d7d. Its trim reads the pins with the edited nets estimated and ends within 17.4 ps of the tiles' mean (5 pad cells out, 6 added). The release of launch delay found the three delay cells ahead of the group key's clock gate on the failing launches, and kept them, since the 96 registers behind them capture with only +13.9 ps of setup:

.. code-block:: text

   [INFO FLW-0186] delaybuf_2_clk stays: 24.2 ps of its own, setup +13.9 ps into its 96 registers
   [INFO FLW-0187] 0 delay cells of the registers' tree taken out ahead of failing launches
   [INFO FLW-0152] one more delay cell would leave the tiles' registers -18.6 ps from the top's mean, at most 39.2 ps, so 0 delay cells stay

Its repair added 325 slew buffers in 312 nets and resized 51 cells for setup (39 to a faster threshold voltage) with two buffers more; the hold repair's buffers, 1,063 of them moved to the cells that they feed, bring the round to 1,465 cells new, resized or moved and 2,996 nets to route again. The incremental detailed route ended its passes with 8,879, 607, 425 and 11 markers, then held 2 markers for seventeen passes and cleared them in the 22nd: 1:24:15 on 12 threads (14.8 CPU hours), peak 29.7 GB, the round 6,354 s. The round's report after it, on its own extraction:

.. code-block:: text

   [INFO FLW-0074] ECO detailed route: 0 violations
   [INFO FLW-0047] eco: setup SS: WNS -45.8 ps, TNS -2728.8 ps
   [INFO FLW-0047] eco: hold SS: WNS 0.1 ps, TNS 0.0 ps
   [INFO FLW-0047] eco: clock SS: mean insertion 586.5 ps
   [INFO FLW-0047] eco: hold FF: WNS 0.5 ps, TNS 0.0 ps
   [INFO FLW-0047] eco: worst slack to limits: slew -85.4 ps, capacitance 13.14 fF, fanout no limit
   [INFO FLW-0042] eco: setup top registers and outputs     13722 endpoints  WNS    -45.8 ps  TNS    -2714.9 ps  failing 167
   [INFO FLW-0042] eco: setup link words to tiles            1472 endpoints  WNS    160.4 ps
   [INFO FLW-0042] eco: hold link words to tiles            1472 endpoints  WNS     10.6 ps
   [INFO FLW-0042] eco: setup reset to tiles                   16 endpoints  WNS     36.9 ps

.. list-table:: the routed top of r18 before its ECO, and after runs A and C (the round's reports, SS and FF)
   :header-rows: 1

   * - Figure
     - before
     - run A
     - run C
   * - setup at SS
     - -64.6 ps, 286 endpoints
     - -248.5 ps, 210
     - -45.8 ps, 167
   * - hold at SS / FF
     - -24.8 / -28.7 ps
     - +0.4 / -1.7 ps
     - +0.1 / +0.5 ps
   * - worst slew to its limit
     - -60.6 ps
     - -244.2 ps
     - -85.4 ps
   * - router markers
     - 0
     - 0
     - 0

Hold is met at both corners. The worst setup paths are still those of the ranking block, from ``u_ranking.group_key`` into ``u_ranking.u_list`` (-45.8 ps), whose launch lies behind the three delay cells that the release kept. The slew misses left (98 pins in the round's report) are the tiles' link pins against the 80 ps edge that the tile's views state, led by ``g_sector[0].u_tile/trk_word[66]`` at 165.4 ps; the round moves new cells off the tiles into the channels beside them (278 in run C), so a slew buffer cannot stand near a pin far from the tile's edge; this was not examined net by net.

Final views and sign-off's timing check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage could not take the ECO's database as it stood: it estimated parasitics from the global route for its report, and the ECO's database keeps none (``[ERROR EST-0005] Run global_route before estimating parasitics for global routing.``). Commit defeeb0 has it extract first and report on the extraction; its report then equals the round's own to the tenth of a picosecond (setup -45.8 ps, hold +0.1 ps at SS and +0.5 ps at FF). The GDS and the picture were streamed from it, and sign-off's timing check ran on it (``signoff run signoff/tiv_top.toml --only timing -j 4 --out build/signoff/r19_timing``, 447 s):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 445 s
           fail SS: 1 of 56711 loaded nets have no or partial parasitics (unrouted or open?): clk_tile_trim_557728
   OPEN  electrical   7 of 13 items passed, 445 s
           fail slew/func/SS: 80 pins over; worst g_sector[0].u_tile/trk_word[66] 0.1654 ns (at most 0.08), ...
           fail slew/func/TT: 21 pins over; ...
           fail slew/func/FF: 32 pins over; ...
   OPEN  slack        33 of 36 items passed, 447 s
           fail setup/func/SS: -0.04584 ns (at least 0), u_ranking.group_key[39]$_DFF_P_/QN to u_ranking.u_list.list[6]$_SDFF_PP0_/D; 168 of 16607 endpoints miss, by 2.729 ns in all
           fail hold/func/SS: -0.002003 ns (at least 0), trk_word[1154] to g_sector[12].u_link_stage.link_word[2]$_DFF_P_/D; 1 of 16602 endpoints miss
           fail hold/shift/SS: -0.002003 ns (at least 0), trk_word[1154] to g_sector[12].u_link_stage.link_word[2]$_DFF_P_/D; 1 of 16734 endpoints miss
   PASS  corners      11 of 11 items passed, 447 s

Hold at FF is met in both modes (+1.1 ps), where r18 read -28.4 ps in operation and -32.5 ps in shift before its ECO. The parasitics check names a net without wire: ``clk_tile_trim_557728`` runs from sector 14's trim cell to the tile's clock leaf, which stand two rows (0.54 um) apart, and has no wire in the database. The trim inserts its cells ahead of the incremental global route, which only routes the nets that change after it starts; the other trim cells were moved by the legalization and so marked, this one was not, and the detailed router, with no guide for the net, left it unrouted and counted no marker. The tile behind it is timed through the pin's capacitance alone, so every figure above for sector 14's registers lacks that wire.

The round now collects every net of two pins or more without a wire once the incremental global route has started, connects one of its pins again, which marks the net for that route, and stops with an error when such a net is left after the detailed route (commit b1f24ea). A routing session on a copy of run C's database (``build/top_eco7fix``; the round's global route, marking and detailed route, without its repairs) tested the marking, and it does not route the net:

.. code-block:: text

   wireless before: clk_tile_trim_557728
   [INFO FLW-0188] 1 nets without wires marked for the incremental global route
   [INFO DRT-0199]   Number of violations = 0.
   wireless after: clk_tile_trim_557728

The other trim cells of run C, which the legalization moved, had their nets routed, so the move, not the change of the net's pins, is what took them into the route, or the net's two pins, two rows apart, leave the global route nothing to guide; which of the two was not found. The marking is therefore no fix, and the check after the detailed route, which would have named this net, now stops a round that leaves one. The next round has to route such a net before it can finish, for example by placing the trim cells inside the incremental global route or by routing the net on its own. That session is a test, not a stage: its database is not the flow's product.

Flat timing of run C's final views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (``build/own_checks/flat_r19``, two threads, one session at a time) times the top with the tile's netlist and SPEF in every instance. At SS:

.. list-table::
   :header-rows: 1

   * - Item
     - operation
     - shift
   * - parasitics
     - FAIL: ``clk_tile_trim_557736/Y`` drives loads without parasitics (the net above); 14 unloaded APB write data bits
     - the same
   * - register clocks
     - 0 of 59,486 clock pins without both edges
     - the same
   * - setup
     - -45.8 ps, TNS -2,728.8 ps, 168 endpoints
     - +816.1 ps
   * - hold
     - +9.5 ps
     - +3.7 ps
   * - accumulate loop, each of the 16 instances
     - +78.5 to +78.6 ps
     -
   * - link setup and hold, every sector, ports and into the tile
     - all positive, the least +9.5 ps (hold at sector 12's ports, where sign-off's timing, on its own extraction, reads -2.0 ps)
     -

At FF in operation: setup +221.0 ps, hold +4.3 ps, every link item positive (the least +8.7 ps, hold into sector 11's tile), the parasitics item failing on the same net. In shift at FF: setup +909.5 ps, hold +4.3 ps. Each of the four sessions fails on the parasitics item, and operation at SS on setup as well, so the check fails (``FAIL  flat timing: 4 of 4 sessions failed``).

The tile's views against flat timing
------------------------------------

``make view-accuracy`` ran on r18's final views before the ECO, with the tile's views of commit 1faaea2 (early twins of the clock-to-output arcs), 7.8 GB and 463 s for each flat session. Every class but one comes within 10 ps at SS and FF in operation, and every shift class within 10 ps:

.. list-table:: worst difference of view and flat slack, ps (positive: view optimistic)
   :header-rows: 1

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - links
     - 0.0
     - 5.6
     - -0.1
     - 3.8
   * - window
     - -7.6
     - 4.0
     - -4.8
     - 2.8
   * - configuration
     - -8.3
     - 3.4
     - -8.6
     - 3.2
   * - reset
     - -4.9
     - 2.8
     - -2.8
     - 2.2
   * - candidates
     - 20.7 (sector 5)
     - -3.9
     - 23.1 (sector 3)
     - -1.6

The candidate outputs of sectors 3, 5 and 14 read 14.1 to 23.1 ps optimistic at FF; the other thirteen sectors within 6.0 ps. A session of each model at FF on sector 5's ``cand_eta[2]`` shows why. The tile's output buffer (``output199``, a BUFx2) stands away from its pin, and the tile's wire from it to the pin adds 0.87 kOhm in series with the top's net (flat: pi model C2 1.23 fF, R 1.73 kOhm, C1 25.59 fF from ``output199/Y``; view: C2 11.19 fF, R 0.86 kOhm, C1 15.63 fF from the pin, the tile's 8.2 fF as pin capacitance). The view's table, characterized into lumped loads, cannot carry that resistance, so on the top's long net to the first repeater (26.8 fF) flat timing reads 149.5 ps of slew at the repeater's input against the view's 79.4 ps, and the path 22.3 ps later. The fix lies in the tile: its output buffers placed at their pins, so that the view's pin is the buffer's output, or the views' output pins limited in capacitance so that the top buffers at the pin. Neither is done; the class fails and is listed.

Clock skew and the clock slew at TT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-skew`` on run C's final views (``build/own_checks/clock_skew_r19``) fails at both corners on the net without wire, and at FF on two tiles:

.. code-block:: text

   FAIL  clock skew SS: mean 586.5 ps, tiles from -0.6 to +22.4 ps, spread 23.0 ps, 0 of 16 beyond 30.0 ps
   FAIL  FF g_sector[2].u_tile/clk pin  291.6 ps  registers  419.8 ps  offset  +32.4 ps   9 cells from clk
   FAIL  FF g_sector[4].u_tile/clk pin  298.6 ps  registers  426.8 ps  offset  +39.4 ps   9 cells from clk
   FAIL  clock skew FF: mean 387.4 ps, tiles from +2.3 to +39.4 ps, spread 37.1 ps, 2 of 16 beyond 30.0 ps

Sectors 2 and 4 are tiles whose pad cells the trim took out. The trim holds each pin within 12 ps of the tiles' own mean where whole cells allow; at FF the tiles as a whole lie 13.1 ps after the top's mean on average, which one more root delay cell would not improve (the prediction above), so the two latest tiles pass the bound.

Sign-off's clock check counts 1,149 register clock pins over 60 ps of slew at TT, led by ``u_candidate_store.g_sector[10].g_rank[0].entry_payload[23]`` at 278.8 ps, as before the ECO. Walking that pin's clock back through the database: its leaf buffer drives 12 registers spread over 10.0 x 230.0 um (``clknet_2_1__leaf_u_candidate_store.g_sector[10].g_rank[0].entry_clk``), two levels below the rank's clock gate. The tree clusters each gate's registers wherever their data placed them, and the candidate store's registers of one rank lie along the die's height. Only this leaf was examined.

Not checked
-----------

- Sign-off ran its timing check only (``--only timing``); drc, LVS, power, IR, antenna, routing, the faults and the other checks did not run on r18 or r19, and no full ``make signoff`` ran in this session.
- Of the 1,149 clock pins over their slew limit at TT only the worst one's leaf was examined.
- ``make top-view-accuracy`` and the top's scan shift simulation did not run on r19's final views. The view comparison above is of r18 before its ECO.
- Run A's and run C's hold repairs report their buffer counts in a way that did not add up against the buffers that the gathering moved (run C: 22, 16 and 62 in the repair's three passes, 1,063 moved); the database's cell counts were not compared.
- Run C's setup repair still reports 5 buffers taken out (``[INFO RSZ-0059] Removed 5 buffers.``) although it runs with ``-skip_buffer_removal``; it did not stop with GRT-0703, and which buffers these were was not examined.
- The release of launch delay has run once, in run C. The marking of nets without wire ran only in a routing session outside the stage, where it left the net unrouted.
- ``make view-accuracy`` on r19's final views ran and failed in every session before timing: each names ``clk_tile_trim_557736/Y`` as a driver with loads and no parasitics and stops, as it should.
