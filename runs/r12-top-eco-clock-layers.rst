The top's ECO runs to its end, and the registers' tree keeps its clock layers
==============================================================================

Two runs on the top of r11, made by the Makefile's own rules in the working build: the ECO stage on the routed top of r11 (``make top-eco`` with the scripts of commit 3f0a177, on 12 threads), and the registers' tree and everything after it up to detailed routing again, with the change below (``make top-route TOP_BUILD=build/top_exp``, from the placed top of r11). Neither was signed off: the top's figures in the README are still r11's.

The ECO on the routed top of r11
--------------------------------

The round read the ``eco_start`` figures of r11, resized 31 cells and inserted 205 hold buffers for 839 endpoints (1,197 new cells); 1,565 cells were new, resized or moved and 2,805 nets were routed again. The router stopped once on a pin without an access point (DRT-1231), the round routed that net again (FLW-0077), and the router then ran all its passes. The stage took 3,236 s::

    passes 0 to 8:  5541, 1432, 1349, 1176, 1145, 1143, 1122, 1120, 1110 violations
    passes 9 on:    1110 violations, each pass in under a second
    [WARNING FLW-0108] the ECO left 1110 routing violations, see build/tiv_top/reports/eco_drc.rpt

With its own extraction after the route, the ECO's database read::

    eco: setup SS: WNS -3.8 ps, TNS -9.4 ps      (configuration to tiles, 4 endpoints)
    eco: hold SS: WNS 10.8 ps
    eco: hold FF: WNS 1.4 ps                     (link words to tiles +4.6 ps, from -42.6 ps)
    eco: worst slack to limits: slew -14.6 ps

against -44.0 ps, -42.6 ps and -39.9 ps before it. Timing is thus nearly met, but the layout is not: of the 1,110 markers (705 shorts, 299 end-of-line keep-outs), 808 lie within 80 um of the south-west corner of sector 10, 337 of them in the 4 um west margin and 444 in the band channel under sector 10; 411 name a link word. 411 of the new hold cells stand in the west margin and 130 in that band channel: the hold buffers of the link words into sector 10, whose pins face the west margin, were legalized into the rows nearest those pins, where every link word of the north band already runs. The router stopped changing anything after pass 8. The final views of ``make signoff`` therefore stay with the routed database (``TOP_FINAL_INPUT ?= route``).

The cause of those hold misses lies in the tiles' clock tree. It is equalized at SS only, with delay cells ahead of the early tile pins. At global route of r11 the tile registers lay +18.1 to +33.6 ps from the top's mean at SS, but -28.1 ps (sector 1) to +18.8 ps (sector 10) at FF: sector 10's branch is the longest and carries no delay cells, so its wire, which speeds up less than cells between the corners, makes it the latest tile at FF. The next fix is a tile tree that holds the pins together at both corners, or hold margin on the links of sector 10 before routing, so that the ECO has no buffers to place in the west margin.

Slew repair in the ECO: on the routed top of r11 with the extracted parasitics, ``repair_design -max_wire_length 100`` inserted 57 buffers in 55 nets, and the pins over the 0.32 ns limit at SS went from 19 (worst ``place17552/A`` 0.360 ns) to 2 (``_18154_/Y`` and ``wire35066/A`` at 0.340 ns), read before the incremental route in a probe session. The ECO round of the top now runs it first (``eco_max_wire_length``); that round has not yet run.

Clock nets on the signal layers
-------------------------------

The clock slew of 175.4 ps at TT in r11 (224 pins) comes from routing layers. ``report_wire_length`` on the routed top gave the net that carries the worst register::

    Net net27830 detailed route wire length: 187.16um    Layer M2: 88.01um  Layer M3: 99.15um

The global router had already put it there (guides 104 um on M2 and 105 um on M3). ``set_routing_layers -clock M4-M7`` holds only clock nets that reach no register, and the tree builder had left one register each on five nets of its fifth level (``clknet_5_6``, ``5_8``, ``5_12``, ``5_26`` and ``net27830``, the output of its clock-net repair's buffer), which also drive three to nine leaf buffers over 70 to 190 um. Of the tree's 19,095 um of routed wire, 7,279 um lay on M2 and M3.

The register-tree stage now moves such a register to the nearest leaf buffer on its net (``FLW-0117``, ``FLW-0118``: 5 registers moved, the same five), so that the net reaches only buffers. At global route the five nets' guides then lie on M4 and M5 (``net27830``: 97 um on M4, 105 um on M5, 6 um below). The rest of the run::

    global_route_repaired: setup SS -112.3 ps (configuration to tiles), hold FF -17.4 ps, overflow 0
    detailed route: 11894, 2374, 2144, 76, 13, 10, 10, 1 ... 1 violations, 64 min 21 s on 12 threads, peak 28.9 GB
    remaining marker: Metal Spacing, M2, net23897 against a tile obstruction at (75.59, 119.21)

against -76.1 ps, -31.6 ps and 0 violations in r11. The configuration paths to sector 15 read worse at global route here; r11's read -76.1 ps there and -24.1 ps extracted, so the difference is not judged before extraction.

Clock slew at TT on the clock pins of all 4,963 registers, read by an own probe session with the routed database, its extracted SPEF and the TT libraries (the same probe on r11 gives the sign-off figure again)::

    r11:             worst 175.4 ps at u_status_counters.found_vetoed[9], 224 pins over 60 ps
    this run:        worst  80.1 ps at u_candidate_store.g_sector[13].g_rank[0].entry_payload[11], 208 pins over 60 ps
    found_vetoed*:   175.4 ps -> 15.1 ps;  link_valid*: 19.9 ps -> 18.8 ps

The worst pin fell from 175.4 to 80.1 ps, but 208 pins remain over the limit, now behind the candidate store's clock gates; their cause is not yet found. This layout was not signed off: it lacks the ECO round (whose hold buffers would meet the same west margin), and the session ended first.
