Clock structure, tile views and the port registers
===================================================

The build folder did not survive to this run, so both levels were rebuilt from synthesis. The tile, rebuilt with ``make DESIGN=tiv_tile final gds views`` (detailed route 5,175 s on 4 threads), gave the figures of its last sign-off again, and ``signoff run signoff/tiv_tile.toml --record`` ended with SIGNOFF PASS tiv_tile, 28 passed, now with the ``rebuilt`` check on the committed hand-off views (commit 78ddb83). The top was built in working folders from the RTL of commit f02692d, four times, each to the stage that decided the next change: ``build/top_r14`` (A) with the tile views of the earlier ``views.tcl``, ``build/top_r14b`` (B) with the views of commit 901704b, ``build/top_r14c`` (C), which is B's placement with the register tree and hold repair of commit faa1b2a, and ``build/top_r14d`` (D), which takes B's database after scan stitching through the flow of commit 0f014f8. B, C and D reuse B's floorplan, grid, global placement and stitching (``make -o``), whose scripts and inputs these changes do not touch. D's flow is that of the current commit.

Causes and changes
------------------

**Port valid bits into the counters.** Routed, ``trk_valid[30]`` into ``u_status_counters.link_valid[30]`` missed setup by 44.4 ps (record r13), since each port fed both its link register and a counter register in the south strip. The counters now take the valid bits from the link registers and keep their own window register, with a register that masks the first cycle after a reset. The counts equal the previous design's in every cycle, which an induction proof on a miter of the two showed; the bench now sets every lane around each core reset release, which kills the two masking mutants that survived before.

**Tile views.** The views' setup checks are single values taken with the 10 ps edge of the constraints' driver, while the top brought up to 166 ps to some tile pins (r13), where the first gate inside the tile then takes longer. Setup is now taken with an 80 ps edge at every input, and each input pin states 80 ps as its ``max_transition``, so that the top's repair and sign-off keep its edges within it. Hold keeps the fast edge. A driving cell cannot be taken off once set, so the views read the constraints without one and set the edges directly. Against the previous views:

.. list-table:: change of the tile's setup checks, ps
   :header-rows: 1

   * - Inputs
     - SS
     - FF
   * - link words and valid bits
     - +16.3 to +21.9
     - +10.9 to +16.8
   * - configuration
     - +12.2 to +21.9
     - +7.6 to +16.8
   * - reset, window, scan inputs
     - +18.7 to +21.8
     - +12.1 to +16.7

Hold checks moved by +0.9 to +6.9 ps, with the 10 ps edge in place of the driver's 12.8 ps.

**Tiles' clock pins.** Delay cells scale with the corner about twice as much as the tree's repeaters and their wires, so the tiles padded most at SS came early at FF (r13). A pin more than 50 ps early now first takes stages of the tree's own SLVT repeater, alternately at its leaf and up to 80 um along the channel, and delay cells only for the rest::

    [INFO FLW-0132] tile clock pins at SS from 337.4 to 390.2 ps after 41 detour stages
    [INFO FLW-0132] tile clock pins at FF from 223.8 to 264.2 ps after 41 detour stages
    [INFO FLW-0105] tile clock pins at SS from 381.0 to 397.3 ps after 20 delay cells
    [INFO FLW-0105] tile clock pins at FF from 248.7 to 268.4 ps after 20 delay cells

.. list-table:: tiles' registers against the top's mean, after the tree stage
   :header-rows: 1

   * - Figure
     - r13
     - r14 B
     - r14 C
   * - tile pins, spread at SS
     - 10 ps (equalized)
     - 16.3 ps
     - 16.3 ps
   * - tile pins, spread at FF
     - 46.5 ps
     - 19.7 ps
     - 19.7 ps
   * - tiles' registers from the mean at SS
     - within 8 ps (means balanced)
     - -8.6 to +8.0 ps
     - -11.9 to +4.6 ps
   * - tiles' registers from the mean at FF
     - not reported
     - -17.0 to +3.2 ps
     - -10.3 to +9.8 ps

D's tile pins and tiles' registers: 381.2 to 397.5 ps at SS and 248.8 to 268.5 ps at FF, and -0.8 to +15.9 ps of the mean at SS and -10.0 to +9.8 ps at FF.

**The registers' own tree.** The tree stage of A ended with setup at -286.0 ps, and B at -141.4 ps, on link ports into the registers of sector 5 below its tile::

    trk_word[519] (in) -> 9 hold buffers BUFx2 with 12.9 fF loads and 105 ps edges -> g_sector[5].u_link_stage.link_word[39]    -141.4 ps

The hold that those buffers repair comes from the registers' tree, not from the ports: at FF the register ``g_sector[5].u_link_stage.link_word[75]`` was clocked at 520.2 ps against 376.3 ps at the register that the port budgets follow, behind a leaf of 91.6 ps edge and a repeater that the tree builder's net repair added. The tree builder left the far leaves late. On A's placement the registers spread over 446 to 689 ps at SS, 451 of them more than 50 ps after the mean, nearly all at the west edge (the first tiles' link registers, registers in the west margin). Three variants of the tree builder's options (level balancing, which it reports obsolete, buffers every 50 um, a cluster diameter of 30 um) left the spread as it was. The hold repair then strung up to 15 BUFx2 on such ports, which legalization scattered along the west margin.

Two changes follow, both in C:

- Delay cells ahead of each early leaf buffer bring its registers up to the 90th percentile of the arrivals at SS, within 15 ps. On B's placement 1,369 cells took the registers from 542.8 to 697.8 ps at SS to 614.1 to 696.1 ps (``FLW-0137``), and the mean from 590.7 to 630.2 ps. Measured on A's placement after legalization, the registers more than 50 ps after the mean fell from 451 to 35 at SS and from 383 to 199 at FF, where the delay cells give relatively less.
- Hold repair may use the delay cells HB1xp67 to HB4xp67, which the platform's don't-use list bars, and each hold buffer, with a port buffer between two of them, then moves to the cell that its chain feeds before legalization. With the delay cells alone the chains were short but still scattered, and an HB4xp67 driving 13.5 fF took 311 ps at SS (setup -280.8 ps into ``g_sector[0].u_link_stage.link_word[88]``).

.. list-table:: the tree stage (``FLW-0042``, ``FLW-0047``, ``RSZ-0032``)
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - hold buffers
     - 10,222
     - 9,488
     - 744
     - 4,419
   * - setup, top registers and outputs
     - -286.0 ps (128 endpoints)
     - -141.4 ps (98)
     - -11.9 ps (4)
     - -7.9 ps (6)
   * - setup, link words into the tiles
     - +121.5 ps
     - +126.6 ps
     - +145.7 ps
     - +167.6 ps
   * - setup, configuration into the tiles
     - +29.4 ps
     - -62.1 ps (24)
     - -133.7 ps (57)
     - +212.3 ps
   * - hold at SS, FF
     - +13.7, +3.4 ps
     - +10.1, +6.6 ps
     - +9.9, +1.2 ps
     - +12.7, +1.8 ps
   * - worst slew slack
     - +8.8 ps
     - -17.2 ps
     - -17.2 ps
     - -9.9 ps
   * - mean clock arrival at SS, FF
     - 610.4, 400.1 ps
     - 596.6, 393.0 ps
     - 661.0, 429.1 ps
     - 638.7, 414.9 ps

**Configuration into the tiles.** The configuration copies fail in B and C. Each band's copy is behind its own clock gate on the registers' tree, and the global placer drew all three to the shadow in the south strip below the keep-out (band 0 at x 86 to 92 um, y 19 to 24 um), so the copy of the north band reaches sector 15 over 816 ps of wire and 20 buffers at SS, launched at 598.6 ps against the tile pin's 372.5 ps and its view's insertion. A has the same placement, but its views' checks are 21 ps shorter and its tile pins have no slew limit. Placing each copy below its band made it worse at first, -291.8 ps at placement, since the copy's output inverters and buffers stayed where the global placer had put them and the nets doubled back. The placement stage now moves each copy with the inverters that it drives into the channel or strip below its band, at the mean x of its tiles, and takes out the buffers on either side (188 cells a band placed, 1,994 buffers removed), so that repair buffers the new runs. In D the configuration into the tiles meets setup by +331.1 ps at placement (B: -15.7 ps) and by +212.3 ps after the tree.

Global route
------------

B and C reached global route without overflow. B, repaired, is dominated by the configuration paths and by slew on long nets that the repair left (``wire37273/A`` at 1,205.3 ps, link registers of sector 1 at up to 555.6 ps), which was not traced further, since D replaces its placement of the configuration copies:

.. list-table:: global route (``FLW-0042``, ``FLW-0047``)
   :header-rows: 1

   * - Figure
     - B, before repair
     - B, repaired
     - C, before repair
   * - setup at SS
     - -166.9 ps (configuration)
     - -283.6 ps (configuration)
     - -197.3 ps (configuration)
   * - setup, top registers and outputs
     - 
     - -230.2 ps (151 endpoints)
     - -46.1 ps (40)
   * - hold at SS, FF
     - -15.9, -37.7 ps
     - -2.1, -32.6 ps
     - -21.8, -34.0 ps
   * - worst slew slack
     - -218.0 ps
     - -885.3 ps
     - -84.6 ps

D, the current flow, reached global route without overflow. Repaired, it reads setup -11.1 ps at SS on 7 endpoints of the top's own registers and outputs, hold -8.7 ps at SS and -11.6 ps at FF on 62 endpoints, all of them link ports into link registers (``trk_word`` into ``g_sector[1].u_link_stage.link_word[2]`` at -11.6 ps), which hold repair mends with placement parasitics and global route reads longer, and every group into the tiles meets setup and hold:

.. list-table:: global route, repaired, r13 against r14 D
   :header-rows: 1

   * - Figure
     - r13
     - r14 D
   * - setup at SS
     - -10.3 ps (9 endpoints)
     - -11.1 ps (7)
   * - hold at SS
     - -0.2 ps
     - -8.7 ps
   * - hold at FF
     - -22.7 ps (93 endpoints)
     - -11.6 ps (62)
   * - links into the tiles, setup and hold
     - +181.8 ps, +4.0 ps
     - +93.7 ps, +20.6 ps
   * - configuration into the tiles, setup
     - +1.3 ps
     - +198.7 ps
   * - worst slew slack
     - not recorded
     - -39.6 ps
   * - overflow
     - 0
     - 0

Not checked
-----------

No top of this record was routed in detail, so there is no extraction, no sign-off, no flat timing, no scan shift simulation and no view comparison of the current RTL at the top. The figures of A, B and C come from the flow's own reports with placement or global-route parasitics. D was not routed in detail, since its global route ended with too little of the session left for the four hours of detailed route and ECO. The tile's views of 901704b were not compared with flat timing, since that needs a routed top. The registers' tree of D still leaves some registers more than 50 ps after the mean at FF, which was counted only on A's placement (199), and the clock-skew check did not run.
