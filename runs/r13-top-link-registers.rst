Link registers in the top, gated scan outputs, accurate tile views
==================================================================

The top was rebuilt from synthesis in a working build (``make top-global-route`` and ``make top-route`` with ``TOP_BUILD=build/top_link``) on the RTL and scripts of commits 46cc739 and bbf7dfd, with the tile views of commit e3a7dd5 (``views.tcl`` on the routed tile of r11). The tile's layout is r11's.

Causes and changes
------------------

Flat timing of r11 read the links of sectors 4 and 9 at -61.1 and -78.3 ps at SS. A link arrives 450 ps into the cycle and then crosses up to 420 um of the die to the input register inside its tile, which no repeater plan closes with margin. Every link word and valid bit is therefore registered once in the top, in the channel nearest the middle of its run, at the height of its tile pin, with one repeater in each other channel. The window gets a copy for each sector, and the configuration (``u_config_shadow`` into sector 15 at -24.1 ps) a copy for each band, loaded in the cycle after the shadow. The latency is 46 cycles (bench ``FIGURE latency_cycles 46``, interval 25). The registers of the bands' first tiles (sectors 0, 5, 10), whose runs end at the west margin, stand in the channel or strip below those tiles::

    [INFO FLW-0077] 98 link registers of sector 15 at 210.1 um
    [INFO FLW-0077] 98 link registers of sector 4 at 238.1 um
    [INFO FLW-0077] 98 link registers of sector 10 below its tile
    [INFO FLW-0115] link registers: 1938 buffers removed, 1470 repeaters placed in the channels

The scan outputs carried each chain's last flop in operation, against the specification (``tile_scan_out[80]`` missed its 300 ps budget by 43.8 ps). Each scan output is now gated with ``scan_en`` at stitching (FLW-0032: 132 scan outputs gated), so it is 0 in operation. The scan inputs, which operation ignores, are a false path in ``func``; the testbench drives them with random values in every run and checks every scan output at 0. Hold on them, which ``shift`` still checks, is repaired with the exception lifted (``repair_hold``). The early sign-off run on the stitched database passed ``constrained`` (19 of 19), ``exceptions`` and ``sdc``.

The tile's Liberty views took their input checks from ``write_timing_model``, which leaves out the 5% derates of the tile's own paths. ``views.tcl`` now takes them again from the derated timing. The own check ``view_accuracy`` times each boundary class with the views and flat:

.. list-table:: view minus flat, ps (positive: the view is optimistic); limit 10 ps
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - links
     - 47.9 -> 30.9
     - 32.3 -> 22.9
     - 22.6 -> 7.2
     - 13.1 -> 3.7
   * - window
     - 37.8 -> 21.9
     - 20.9 -> 11.6
     - 18.4 -> 1.8
     - 9.0 -> -0.2
   * - configuration
     - 33.6 -> 17.9
     - 29.2 -> 21.1
     - 19.6 -> 3.7
     - 8.4 -> -1.0
   * - reset
     - 37.7 -> 22.2
     - 23.1 -> 14.4
     - 15.1 -> 0.1
     - 8.6 -> -0.1
   * - candidates
     - -18.7 -> 11.5
     - -1.3 -> 12.6
     - 29.5 -> 7.6
     - 16.6 -> 4.5
   * - scan inputs (shift)
     - 33.2 -> 16.7
     - 23.1 -> 13.9
     - 18.3 -> 1.3
     - 7.8 -> -2.2
   * - scan outputs (shift)
     - -19.4 -> 5.7
     - -10.5 -> 2.7
     - 31.4 -> 5.6
     - 17.5 -> 5.3

Hold now lies within the limit in every class. Setup does not: the views' checks are single values, characterized with about 10 ps of slew at the pin, while some tile pins see much slower edges at the top (sector 11, ``trk_word[92]``, 166 ps at SS). The check fails, and the class stays open. The views also read clock-to-output arcs 29 ps shorter than before (``cand_eta[4]`` 332.4 -> 303.4 ps), which is not explained. A further gap lies outside the views: sign-off's mean clock arrival at the top counts only the top's registers (518.8 ps at SS on r11), flat timing counts the tiles' too (584.9 ps), which moves every port-launched boundary path by about 66 ps between the two.

Placement, tree and global route
--------------------------------

At placement every group met setup (links to tiles +360.1 ps, configuration +151.8 ps). The tree stage's hold repair inserted 9,765 buffers for 3,832 endpoints (r11: 5,360 for 2,356). Most stand on the link ports: a port's minimum delay of 0 ps counts from the mean arrival with the early derate, and the link register takes it with the late derate, so each link needs about 45 ps of data delay at FF. The tiles' pins, equalized at SS, spread from 213.3 to 259.8 ps at FF. After the repair at global route, with no overflow:

.. list-table:: global route, repaired
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - setup at SS
     - -76.1 ps (TNS -2,387.7)
     - -10.3 ps (TNS -52.5, 9 endpoints, ports into sector 0's link registers)
   * - hold at SS
     - -15.8 ps
     - -0.2 ps
   * - hold at FF
     - -31.6 ps (TNS -1,754.1)
     - -22.7 ps (TNS -501.6, 93 endpoints, scan shift paths into link registers)
   * - links to tiles, setup and hold
     - +0.2 ps at placement
     - +181.8 ps and +4.0 ps
   * - configuration to tiles, setup
     - -24.1 ps in sign-off
     - +1.3 ps
   * - cells without taps and fill
     - 38,071
     - 48,022

Detailed route
--------------

``make top-route`` took 6,217 s on 12 threads (peak 30.6 GB). The passes read 14,924, 3,058, 2,236, 93, 17, 17 and then 1 violation, which stayed for the remaining passes::

    violation type: Metal Spacing
      srcs: obstruction: ... net:net20984
      bbox = (75.5870, 152.2260) - (75.6000, 152.2440) on Layer M2

It lies against the keep-out's M2 routing obstruction (x = 75.600), which the top draws as a blockage and not as a shape, as the one marker of r12's second route did.

Routed, with extracted parasitics
---------------------------------

The ECO stage's first report reads the routed top with its own extraction (``route.spef``), the flow's estimate of what sign-off will read::

    eco_start: setup SS: WNS -44.4 ps, TNS -878.5 ps    (trk_valid[30] into u_status_counters.link_valid[30])
    eco_start: hold SS: WNS -39.7 ps                     (a scan shift path into a band's configuration copy)
    eco_start: hold FF: WNS -40.2 ps, TNS -4199.9 ps     (link words to tiles: 103 endpoints)
    eco_start: worst slack to limits: slew -108.1 ps     (_29400_/Y 428.1 ps, link_repeater_124/A 396.4 ps)
    eco_start: setup link words to tiles   WNS 173.0 ps
    eco_start: setup configuration to tiles   WNS 45.6 ps

The links and the configuration, which failed in r11, now meet setup with margin. What is left has three causes:

- The trees were balanced with estimated clock wires. Extracted, the tiles' registers lay +58.3 ps after the top's mean at SS. The ECO stage now balances the roots again with the extracted wires (FLW-0127: three delay cells ahead of the registers' root, +58.3 -> -6.6 ps). The tiles then lay from -26.2 to +5.9 ps at SS but from -44.5 ps (sector 1) to +25.2 ps (sector 10) at FF: the tiles' tree, equalized at SS with delay cells, does not hold at FF, and the clock-structure item stays open.
- The status counters still take the valid bits at the ports, so ``trk_valid[30]`` crosses from the north end of the west edge to the counters in the south strip within the 450 ps budget; the review of the change named this path (L2). Counting the valid bits after the link registers, with a delayed copy of the window, is the next change.
- Slew: 26 pins over 0.32 ns at SS on long wires of the channels and link repeaters, which the ECO's ``repair_design`` takes first.

The ECO
-------

The ECO round on this database (``make top-eco``, 12 threads) balanced the roots as above, inserted 1,539 hold buffers for 842 endpoints and 2 for the rest, moved 648 new cells off the tiles into the channels, and left 1,879 cells new, resized or moved and 3,576 nets to route again. The router stopped once on a pin without an access point (DRT-1231 on ``u_transport.z0[39]``'s SE pin), which the round routed again. Its first pass then read 18,438 violations, against 5,541 in r12, the second 5,580, and every later pass to the 64th the same 5,580: the router stalled. The stage took 4,115 s and wrote ``eco.odb`` with the warning::

    [WARNING FLW-0108] the ECO left 5580 routing violations, see build/top_link/reports/eco_drc.rpt
    eco: setup SS: WNS -91.8 ps, TNS -2553.8 ps
    eco: hold SS: WNS -24.5 ps
    eco: hold FF: WNS -23.5 ps, TNS -2175.4 ps
    eco: worst slack to limits: slew -119.1 ps

Of the 5,580 markers, 4,057 are shorts and 892 end-of-line keep-outs, 1,798 on M6. They gather over the bands' first tiles and beside them (x below 80 um, y 80 to 320 um: 1,831 markers). The hold buffers of those tiles' link pins, which face the west margin that the round now blocks, were legalized on the tile and then moved to the channel east of it, so each such net crosses the first tile's M6 corridors twice, where the corridors already carry every link of the band. Timing with the round's own extraction is worse than before it (setup -91.8 against -44.4 ps), which was not traced. The ECO's layout is not used.

Not checked
-----------

Neither the routed top nor the ECO's was signed off, and flat timing, the scan shift of the top and the view comparison did not run on r13, which has no final netlist yet. The top's synthesized netlist of r13 predates the RTL gating of the tiles' scan outputs (commit 3f5b02e); its layout gates them at stitching, which is the same function, and the next synthesis takes the RTL's gates, with stitching gating only the top's own chains. The ``view_accuracy`` table is from r11's layout with the tile views of r11 and of this record. The tile was signed off again with ``--record`` on the current RTL: SIGNOFF PASS tiv_tile, 27 passed.

Next
----

- Count the valid bits after the link registers, with a delayed copy of the window, so that no port path crosses the die.
- A tiles' tree that holds at both corners, by matched stages and wire lengths from a trunk shared with the registers' tree, and the trees balanced with clock wires estimated as they route.
- Give the hold buffers of the first tiles' link pins room below those tiles, where their link registers stand, instead of the channel east of them, and repair that hold before routing, so that the ECO has few buffers to place; trace why setup fell to -91.8 ps in the ECO.
