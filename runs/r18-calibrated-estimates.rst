Calibrated estimates to global route
====================================

Run r18 (``build/top_r18``) took r14 D's floorplan, scan and grid databases (``make -o``, byte-identical inputs) through the flow of commit 605231b from global placement to global route, with the padding of r17 and the estimates calibrated against r15's extraction (record r17). It was not routed in detail in that session; its saved global route was routed in the next, with the flow of commit 26f51ce (``make top-route`` and the extraction, final and GDS stages with ``make -o`` for the earlier stages), as the second part of this record shows. The shift pass of the hold repair (commit c4570ba) came after this run.

With the registers' tree estimated 12% faster, as it routes, the tree stage balanced the tiles against a registers' mean of 581.2 ps at SS, where r17 balanced against 637.4 ps:

.. code-block:: text

   [INFO FLW-0046] cts: SS: top mean 581.2 ps, ... tile registers from -5.4 ps (g_sector[10].u_tile/clk at 367.3) to +11.5 ps (g_sector[1].u_tile/clk at 384.2) of the mean
   [INFO FLW-0046] cts: FF: top mean 382.0 ps, ... tile registers from -6.0 ps (g_sector[14].u_tile/clk at 247.8) to +15.6 ps (g_sector[2].u_tile/clk at 269.4) of the mean

.. list-table:: flow reports, r17 (earlier estimates) against r18 (calibrated)
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - setup after placement
     - +1.0 ps
     - +7.9 ps
   * - setup and hold after the tree
     - +1.2 ps, -2.0 ps
     - +4.8 ps, +5.3 ps
   * - global route overflow, usage
     - 0, 18.13%
     - 0, 18.53%
   * - setup at global route, before and after repair
     - -52.8 ps, -12.3 ps
     - -44.8 ps, -17.7 ps on 40 endpoints
   * - hold at global route, repaired (FF / SS)
     - -9.2 / -4.1 ps
     - -8.5 / -2.2 ps
   * - worst slew to its limit, repaired
     - -46.2 ps
     - -58.8 ps
   * - tiles' registers from the top's mean at global route, SS
     - -18.0 to +28.5 ps
     - -2.7 to +44.0 ps
   * - tiles' registers from the top's mean at global route, FF
     - -17.9 to +29.1 ps
     - +0.3 to +35.9 ps
   * - clock gates after the tree
     - 91 (30 cloned by the tree builder)
     - 61
   * - own cells after global route
     - 72,957
     - 74,562
   * - worst 5 um bin, signal pins
     - 14.0 pins/um2
     - 12.5 pins/um2, none over 15

The calibrated figures are the more pessimistic ones by design: on r15 they read setup -19.6 ps where the estimates before read -11.1 ps and the extraction -64.0 ps. Between the tree and global route, sectors 1 and 2 came 30 to 33 ps later against the mean, so the trim of the tiles' clock pins in the ECO, which brings each pin within 12 ps of the tiles' mean, is still needed.

Detailed route
--------------

``make top-route`` ended with 0 violations after 13,240 s on 12 threads (the router 3:28:55, 31.7 CPU hours), against 18,824 s for r15. Peak memory was 31.0 GB, the wire length 1,601,249 um (r15: 1,461,516 um) with 582,837 vias.

.. list-table:: detailed route of r18, 12 threads
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 14,953
     - 0:51:46
   * - 1
     - 2,600
     - 1:07:56
   * - 2
     - 1,815
     - 0:29:19
   * - 3
     - 90
     - 0:18:42
   * - 4 to 6
     - 30, 25, 25
     - 0:25:07
   * - 7 to 32
     - 2 to 0
     - 0:16:05

From the 9th pass to the 31st the one marker left was an M2 spacing against the keep-out's routing obstruction at x = 75.600 um, as in r13's route; the 32nd cleared it. The first two passes left fewer markers than r15's (14,953 and 2,600 against 17,091 and 3,728), and the later passes took 1:26 where r15's took 2:18. Which change of r17 and r18 made the difference was not isolated.

Extracted timing before the ECO
-------------------------------

The ECO stage's first report times ``route.spef``, the routed top extracted with the kit's rules, at SS and FF with the tile views of commit 1faaea2, which give each clock-to-output arc an early twin. Sign-off's timing check on the final views of the same database (``signoff run signoff/tiv_top.toml --only timing``, ``build/signoff/r18_timing``) reads the same setup, and hold within 0.3 ps:

.. code-block:: text

   [INFO FLW-0047] eco_start: setup SS: WNS -64.6 ps, TNS -7866.2 ps
   [INFO FLW-0047] eco_start: hold SS: WNS -24.8 ps, TNS -579.2 ps
   [INFO FLW-0047] eco_start: hold FF: WNS -28.7 ps, TNS -2798.5 ps
   [INFO FLW-0047] eco_start: worst slack to limits: slew -60.6 ps, capacitance 13.14 fF, fanout no limit
   [INFO FLW-0042] eco_start: setup link words to tiles            1472 endpoints  WNS    163.8 ps  TNS        0.0 ps  failing 0
   [INFO FLW-0042] eco_start: hold link words to tiles            1472 endpoints  WNS     13.2 ps  TNS        0.0 ps  failing 0

   fail setup/func/SS: -0.064614 ns (at least 0), u_ranking.group_key[17]$_DFF_P_/QN to u_ranking.u_list.list[25]$_SDFF_PP0_/D; 288 of 16607 endpoints miss
   fail hold/func/SS: -0.024823 ns (at least 0), g_sector[9].u_tile/cand_z0[7] to u_transport.z0_near[97]$_DFF_P_/D; 67 of 16602 endpoints miss
   fail hold/func/FF: -0.028383 ns (at least 0), trk_word[834] to g_sector[8].u_link_stage.link_word[66]$_DFF_P_/D; 388 of 16602 endpoints miss
   fail hold/shift/FF: -0.032495 ns (at least 0), tile_scan_in[33] to g_sector[4].u_tile/scan_in[1]; 405 of 16734 endpoints miss
   fail slew/func/SS: 180 pins over; worst g_sector[10].u_tile/trk_word[89] 0.1406 ns (at most 0.08)

.. list-table:: r18, estimates at global route against the extraction
   :header-rows: 1

   * - Figure
     - global route, repaired (calibrated estimates)
     - routed, extracted
   * - setup at SS
     - -17.7 ps, 40 endpoints
     - -64.6 ps, 286 endpoints of the top's own registers and outputs
   * - hold at FF / SS
     - -8.5 / -2.2 ps
     - -28.7 / -24.8 ps
   * - worst slew to its limit
     - -58.8 ps
     - -60.6 ps; 180 pins over at SS in sign-off, against 392 on r15
   * - registers' mean clock arrival, SS / FF
     - 576.7 / 377.5 ps
     - 586.3 / 387.3 ps

The registers' mean arrival came within 10 ps of its estimate at both corners, so the calibration of the trees held. Setup did not: the worst extracted paths run inside the ranking block, from ``u_ranking.group_key`` through buffers of fanout 29 (48.1 fF extracted behind a BUFx6f) into ``u_ranking.u_list``, where the first XOR after the buffer reads 206.9 ps with its wire, and the launching register lies 79.0 ps after the capturing one (610.8 and 531.8 ps). At global route the worst path of the same block read its XOR at 56.2 ps. The hold misses at SS are candidate outputs of the tiles into the transport registers, which the early twins of the tile views now time from the earliest path (up to 15.8 ps earlier at SS); the global route's repair had the single arcs.

Clock pins of the tiles, extracted, against the tiles' own mean: sectors 1 to 4 from +16.2 to +34.4 ps at SS, sectors 7 and 10 to 14 from -11.0 to -25.6 ps, as the ECO's trim reported them.

The final stage's own report on the routed database (setup -23.3 ps, hold -67.0 ps at SS) times the wires with the global route's estimate and without the registers' tree derate, which the flow applies only up to global route, so that its registers' mean arrival reads 654.9 ps at SS and 428.7 ps at FF against 586.3 and 387.3 ps extracted; it was not used.

ECO
---

The ECO round on this database stopped in its trim of the tiles' clock pins: inside the incremental global route, ``remove_buffers`` on sector 4's pad cell joined the global routes of the pad's two nets and found no segment at the pad's pin (``[ERROR GRT-0703]``). Commit 7be9944 moves the trim ahead of the incremental global route and routes the nets of each removed or added cell again; the round then got past that pad.

With it the round (``make top-eco``, 12 threads) ran through its repair:

.. code-block:: text

   [INFO FLW-0146] tiles' clock pins within 14.6 ps of their mean at SS and FF after 4 pad cells taken out and 8 added
   [INFO FLW-0127] extracted: tiles' registers +7.5 ps from the top's mean at SS and FF together, at most 21.6 ps, after 0 delay cells
   [INFO FLW-0127] extracted: tiles' registers -1.2 ps from the top's mean at SS and FF together, at most 24.4 ps, after 1 delay cells
   [INFO FLW-0152] extracted: tiles' registers +23.5 ps from the top's mean, at most 37.2 ps, after 0 delay cells, the closest that whole cells reach
   [INFO RSZ-0038] Inserted 323 buffers in 312 nets.
   [INFO RSZ-0046] Found 1135 endpoints with hold violations.
   [INFO FLW-0139] 1004 hold buffers moved to the cells that they feed
   [INFO FLW-0073] 74578 cells before, 1525 new, resized or moved, 3130 nets to route again

The root balancing reads a different state after taking its one delay cell out again (+23.5 ps and at most 37.2 ps, where the same tree read +7.5 and 21.6 ps before the cell went in), and the top's mean 16.5 ps earlier at SS (569.8 against 586.3 ps). The likely cause, not yet confirmed, is that the registers' root net, joined again, no longer carries its extracted parasitics and is timed with the estimate. The repair that follows therefore sees the tiles later than the extraction does and inserts hold buffers on that account (1,089 for 1,135 endpoints). This is a weakness of the round, not yet fixed: a trial cell that is taken out should leave the extracted parasitics of the net that it split.

Its incremental detailed route of 3,130 nets ended its first pass with 11,998 markers after 43:38 (r16's round: 18,438, then 5,580 for every later pass), and its second pass read 5,037 at 60% when this record was written; it had not finished, and the session's end stops it, so no ECO database, extraction or sign-off of it exists.

Not checked
-----------

Only sign-off's timing check ran on the routed r18; drc, LVS, power, the own checks, flat timing and the view comparisons did not. The shift pass of the hold repair did not run in this layout before the ECO. Why the detailed route took less time than r15's was not isolated.
