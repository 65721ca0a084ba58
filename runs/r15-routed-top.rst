Routed top of the current RTL, ECO and hand-off
===============================================

Run D of record r14 (``build/top_r14d``, the flow of commit 0f014f8 up to global route) was routed in detail with ``make top-route`` on 12 threads, and its final views were taken from the routed database with the flow of commit 80e0d18 (``make top-final TOP_FINAL_INPUT=route``). The ECO was not run: the route took longer than the session allowed for it. The shared file of procedures that both levels now read rebuilt the floorplan, scan, grid, global placement and stitch databases of both levels byte-identical to the previous commit's.

Causes and changes
------------------

**Tiles' clock pins after routing.** The tree stage equalizes the tile pins with estimated clock wires. At global route, sector 0 came 38.8 ps later at SS than after the tree, and sector 1 26.0 ps, while the other pins moved by -12.3 to +5.6 ps:

.. code-block:: text

   clk_tile_detour_g_sector_0_u_tile_243485/A   after the tree   slew 41.5  wire 12.6 ps
   clk_tile_detour_g_sector_0_u_tile_243485/A   global route     slew 59.4  wire 18.8 ps

The first band's tiles take six detour stages of about 60 um of wire each, and each stage's wire reads about a quarter more capacitance routed than estimated. The ECO now trims each tile pin before it balances the two trees' roots: a pin more than 12 ps from the tiles' mean at SS or FF loses the pad cell that brings it closest, or takes a BUFx2 ahead of its leaf when early, while that lowers its worst deviation. On D's global route the trim took the pins from -14.8..+42.3 ps of their mean to within 16.1 ps, with three pads out and five in.

**Hand-off Liberty of the top.** The top's views were written with the constraints' driving cells on the data inputs and without the derated checks that the tile's views take. Both levels now write their Liberty from one file of procedures, in a session for each corner: the constraints without any driving cell, a 10 ps edge for the model and hold, 80 ps for setup, stated as every input's ``max_transition``, and the input checks taken again from derated timing against the clock that each check names. The top has two clocks, and the release of ``rst_n`` and ``presetn``, which the constraints bound by ``set_max_delay -ignore_clock_latency``, is taken from the derated timing alone, since ``write_timing_model`` counts it against the clock latency (622 ps apart on ``rst_n``). ``write_timing_model`` also reused the delays of an earlier timing update, which carried loads and derates, so the old views' clock-to-output arcs of the candidates were 22 to 34 ps long at SS. The clock-to-output arcs are not derated in the model, since the level above derates a model's arcs like any cell's (``cand_eta[4]`` of the tile, 337.3 ps and 354.1 ps with a derate of 1.05). The tile's views rebuilt byte-identical.

``make top-view-accuracy`` times every port of the top with its Liberty view in a one-instance wrapper and flat, at SS and FF, against a bound of 10 ps of optimism. A clock-to-output arc holds only the latest path, so hold at the outputs reads optimistic by the spread between the latest and the earliest path (at ``cand_word[46]``, SS, 734.3 and 712.9 ps). The scan ports carry no timing in the views, since operation makes the scan inputs false paths and holds the scan outputs at 0, so the shift classes fail until the views have a shift mode.

**One file of procedures.** The library loading, the reading of constraints and the scan stitching of both levels now come from one file. The tile rebuilt from synthesis with it (``make DESIGN=tiv_tile final gds views eco``, 4 threads) to a byte-identical DEF, netlist, GDS, LEF and Liberty, and the top's floorplan, scan, grid, global placement and stitch databases rebuilt byte-identical to D's.

Detailed route
--------------

The route ended with 0 violations after 18,824 s on 12 threads, against about 100 minutes for r13's top. The first two passes over the die took most of it:

.. list-table:: detailed route of D, 12 threads
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 17,091
     - 1:05:49
   * - 1
     - 3,728
     - 1:36:29
   * - 2
     - 2,689
     - 0:49:48
   * - 3
     - 209
     - 0:38:09
   * - 4
     - 33
     - 0:22:25
   * - 5
     - 0
     - 0:27:29

Peak memory was 33.2 GB, and the wire length is 1,461,516 um. The passes ran on 4 busy threads for long stretches, which points at a few slow regions, not yet located.

Final views before the ECO
--------------------------

``make top-final TOP_FINAL_INPUT=route`` took 12 minutes on 4 threads, and the GDS and picture followed. Its report times the routed top with the estimated wires of global routing, like the stages before it::

    [INFO FLW-0042] final: setup top registers and outputs     13722 endpoints  WNS    -11.1 ps  TNS      -28.4 ps  failing 6
    [INFO FLW-0042] final: hold top registers and outputs     13713 endpoints  WNS    -16.2 ps  TNS     -155.7 ps  failing 33
    [INFO FLW-0042] final: setup link words to tiles            1472 endpoints  WNS     93.5 ps  TNS        0.0 ps  failing 0
    [INFO FLW-0042] final: hold link words to tiles            1472 endpoints  WNS     20.7 ps  TNS        0.0 ps  failing 0
    [INFO FLW-0042] final: setup configuration to tiles         1488 endpoints  WNS    198.7 ps  TNS        0.0 ps  failing 0

.. list-table:: run D, global route against the final views before the ECO (estimated wires)
   :header-rows: 1

   * - Figure
     - global route, repaired
     - final, routed
   * - setup at SS, top's registers and outputs
     - -11.1 ps, 7 failing
     - -11.1 ps, 6 failing
   * - hold at SS
     - -8.7 ps
     - -8.5 ps
   * - hold at FF
     - -11.6 ps, 62 failing
     - -16.2 ps, 33 failing
   * - links into the tiles, setup and hold
     - +93.7 ps, +20.6 ps
     - +93.5 ps, +20.7 ps
   * - worst slew to its limit
     - -39.6 ps
     - -39.6 ps
   * - decap and fill cells
     - 0
     - 154,425 and 34,268

Clock skew of the routed top
----------------------------

``make clock-skew`` on the final views, with the extracted wires, fails at both corners, as expected before the ECO balances the trees::

    FAIL  clock skew SS: mean 589.1 ps, tiles from +59.2 to +111.4 ps, spread 52.1 ps, 16 of 16 beyond 30.0 ps
    FAIL  clock skew FF: mean 382.7 ps, tiles from +37.2 to +84.0 ps, spread 46.8 ps, 16 of 16 beyond 30.0 ps

Extracted, the registers' tree reads 51.7 ps faster at SS than with the estimated wires (mean 640.8 ps), as r11's did, which the ECO's root balancing takes up. The tiles spread over 52.1 ps at SS, against 56.5 ps at global route, so the balancing of the roots alone cannot bring every tile within 30 ps, and the trim of the tile pins is needed.

Sign-off's timing of the routed top
-----------------------------------

``signoff run signoff/tiv_top.toml --only timing`` on the final views before the ECO, with the tile's Liberty views (``build/signoff/r15_timing``), had these results when this record was written (its clocks check had not ended)::

    fail setup/func/SS: -0.064044 ns, g_sector[15].u_link_stage.link_valid[1]$_DFF_P_/QN to u_status_counters.accepted_count[7]$_SDFF_PN0_/D; 78 of 16607 endpoints miss
    fail hold/func/FF: -0.034936 ns, g_sector[11].u_link_stage.link_word[52]$_DFF_P_/QN to g_sector[11].u_tile/trk_word[52]; 162 of 16602 endpoints miss
    fail hold/shift/FF: -0.074245 ns, tile_scan_in[9] to g_sector[1].u_tile/scan_in[1]; 203 of 16734 endpoints miss
    fail slew/func/SS: 392 pins over; worst g_sector[0].u_tile/trk_word[27] 0.1421 ns (at most 0.08)

Setup misses by 64.0 ps where the estimated wires read -11.1 ps, on a path from the north band's link registers to the counters in the south strip. The 392 slew misses at SS are tile link pins over the 80 ps that the tile's views now state as each input's ``max_transition``; the flow's repair so far held only the cells' own limits there. These, the hold misses at the link ports at FF and the shift hold of the tiles' scan inputs are for the ECO round, which has not run.

Tile sign-off
-------------

With the procedures shared and the tile rebuilt to the same layout, ``signoff run signoff/tiv_tile.toml --record`` ended with SIGNOFF PASS tiv_tile, 28 passed, at commit 80e0d18.

Not checked
-----------

The ECO round, with the trim of the tiles' clock pins, has not run on a routed database, so the trim is shown only on D's global route with estimated parasitics, where ``insert_buffer`` also needed a placement check ahead of it in the session. Flat timing, the rest of sign-off, both view-accuracy checks and the scan shift of the routed top had not finished when this record was written, and were stopped, and the top's hand-off views of this layout are not committed. The tile-level ``make view-accuracy`` has not run since its script gained the top's level. The slow regions of the detailed route were not located.
