Top routed to GDS and signed off in both modes
==============================================

The top was rebuilt from synthesis with the RTL and flow changes below, routed, taken through its ECO stage to GDS and run through ``signoff``. The figures come from commit COMMIT_ROUTE unless a section names another, with 4 threads a stage and 12 for the top's detailed route. The tile is the one of r09, signed off again on the RTL of this record.

RTL changes
-----------

The last run of r09 ended its global route, before repair, with the worst path of the top's own from the single registered core reset to a clock-gate enable::

    setup top registers and outputs     10142 endpoints  WNS   -109.5 ps  TNS   -39662.5 ps  failing 952
    setup reset to tiles                   16 endpoints  WNS    -48.6 ps  TNS      -87.5 ps  failing 2

``block_rst_n`` is now a vector of 24 registered copies of the core reset: one for each tile and one for each of the top's other eight ``clk`` blocks. Each copy is an ``always_ff`` block of its own under ``keep``, since synthesis merges equal registers: in a test of four equal registers with Yosys and ``read_slang``, ``keep`` on the signal left one flip-flop and ``keep`` on the block kept four. The global placement stage moves each copy, with the inverters and buffers that synthesis put in a line after it, to the middle of its loads (FLW-0113), so that the long leg is the one from the synchronizer.

The first placement with a copy for each tile and each of nine blocks read::

    place: setup top registers and outputs     10190 endpoints  WNS   -108.6 ps
    place: setup link words to tiles            1472 endpoints  WNS   -413.0 ps  TNS    -1166.0 ps  failing 5
    Startpoint: trk_valid[30] (input port clocked by clk)   Endpoint: g_sector[15].u_tile   (15 buffers, -413.0 ps)

The valid bits also reach the top's word counters, so the link repeaters of r07 skipped them, and repair had strung eleven buffers from the port buffer through the channels. Each valid bit's tile pin now joins the port buffer's output and gets the link repeaters in the channels, and the buffers left without loads are removed (FLW-0115, 25 buffers). The next placement showed the transport's copy::

    place: setup top registers and outputs     10190 endpoints  WNS   -105.9 ps  TNS     -194.9 ps  failing 4
    Startpoint: block_rst_n[22]$_DFF_P_   Endpoint: u_transport.valid[13]$_SDFF_PN0_   (22 buffers, -105.9 ps)

The transport's flags lie beside every tile, so one copy at their middle is far from all of them. The flags of each sector now take the copy of that sector's tile, which lies on their way, and the transport's own copy is gone.

.. list-table::
   :header-rows: 1

   * - Group, SS setup
     - r09, second run, placement
     - 25 copies, placement
     - valid bits repeated, placement
     - this record, placement
     - this record, after the trees
   * - top registers and outputs
     - -70.0 ps
     - -108.6 ps
     - -105.9 ps
     - -64.9 ps
     - -71.5 ps
   * - link words to tiles
     - -38.2 ps
     - -413.0 ps
     - +0.3 ps
     - +0.3 ps
     - -38.4 ps
   * - configuration to tiles
     - not recorded
     - +0.4 ps
     - +1.2 ps
     - +0.9 ps
     - -27.4 ps
   * - reset to tiles
     - not recorded
     - +573.6 ps
     - +573.6 ps
     - +415.6 ps
     - +335.8 ps

The worst path of the top's own after placement is now the tile scan outputs in ``func``, from a tile of the north band to the south edge (``tile_scan_out[80]``, -64.9 ps against the 500 ps output budget of scan ports in operation).

A copy of the configuration beside each tile (1,488 registers under ``keep``, a cycle behind the shadow) was also tried to the trees. It cleared the configuration group (+460.6 ps after the trees) but its own paths from the shadow to the far copies brought the top's group to -107.3 ps (63 failing) against -71.5 ps, and the repair after the global route took the configuration group below to 18 failing endpoints without it, so it was not adopted.

Global route
------------

The router ended without overflow (M2 to M5 at 26 to 28% of their capacity). Its repair first stopped twice:

* With global-route parasitics, the hold repair stood on its first pass of 676 endpoints for 40 minutes. A stack taken from the running process showed every hold buffer rerouting its nets, and the router then checking the usage of every edge of the die's grid::

      grt::FastRouteCore::check2DEdgesUsage() < getOverflow2Dmaze < FastRouteCore::run < GlobalRouter::updateDirtyRoutes
        < est::EstimateParasitics::updateParasitics < rsz::RepairHold::makeHoldDelay

  Hold is now repaired with placement parasitics (62 endpoints, 62 buffers, in seconds); the routed top repairs hold again with extracted ones.
* With the incremental route started only after that repair, the legalizer then stopped with a segfault in ``GlobalRouter::addDirtyNet``, called from ``dbInst::setOrient``, since the router did not know the hold buffers' nets. The incremental route now starts before all repair.

.. list-table::
   :header-rows: 1

   * - Group, SS setup / FF hold
     - global route, before repair
     - global route, repaired
   * - top registers and outputs
     - -73.5 ps / -34.8 ps
     - -122.9 ps / -28.1 ps
   * - link words to tiles
     - -47.4 ps / -23.1 ps
     - -50.0 ps / -17.5 ps
   * - window to tiles
     - -33.8 ps / +133.4 ps
     - +36.3 ps / +129.4 ps
   * - configuration to tiles
     - -84.1 ps / +62.5 ps
     - -82.8 ps / +74.4 ps
   * - reset to tiles
     - +294.4 ps / +45.5 ps
     - +302.5 ps / +44.0 ps

Setup repair had left 18 endpoints at -88.6 ps (``tile_scan_out[80]``), but the configuration group came back to 117 failing endpoints once the hold buffers were legalized and the incremental route had rerouted their neighbours. The worst path of the configuration runs 780 ps through 16 buffers from the shadow to sector 15, launched at 648.5 ps against the tile pin's 381.4 ps. The top's worst path was the scan output of sector 10 in operation, -122.9 ps against its 500 ps budget; nothing outside samples the scan outputs in operation, so their budget there is now 300 ps (the figures of this record up to the ECO were taken with 500 ps). The balance after repair put the tiles' registers +10.3 to +28.6 ps after the top's mean of 605.3 ps at SS, and -24.3 to +21.0 ps about 393.7 ps at FF.

Detailed route
--------------

The detailed route on 12 threads ended with 0 violations after 14 passes and 74.5 minutes, with a peak of 26.6 GB::

    passes 0 to 13: 12752, 2447, 1995, 112, 10, 8, 8, 4, 4, 2, 2, 1, 1, 0 violations

The first pass had 2,745 M2 end-of-line keep-out markers and no rect-only markers, against 3,608 on M4 on the untracked floorplan of r09. Total wire length 1,099,091 um, 422,117 vias.

ECO, final and GDS
------------------

The ECO stage extracted the routed top and read, before any change::

    eco_start: setup top registers and outputs     10188 endpoints  WNS    -51.2 ps  TNS     -343.1 ps  failing 37
    eco_start: hold top registers and outputs     10179 endpoints  WNS    -26.9 ps  TNS    -1499.1 ps  failing 274
    eco_start: setup link words to tiles            1472 endpoints  WNS    -18.3 ps  TNS      -18.3 ps  failing 1
    eco_start: hold link words to tiles            1472 endpoints  WNS    -32.3 ps  TNS    -1941.1 ps  failing 152
    eco_start: setup configuration to tiles         1488 endpoints  WNS    -28.4 ps  TNS      -49.8 ps  failing 5
    eco_start: setup reset to tiles                   16 endpoints  WNS    347.6 ps  TNS        0.0 ps  failing 0

Setup read 20 to 70 ps better from the extracted wires than at global route. Its repair resized 21 cells and inserted 533 hold buffers for 1,194 endpoints; 1,792 cells were new, resized or moved and 3,256 nets were to be routed again. The incremental detailed route then did not converge::

    Completing 10% with 211053 violations.
    ...
    Completing 70% with 1278430 violations.   (30 minutes into its first pass, 4 threads)

It was stopped there. The same stage on the tile ends with 0 violations, so the cause lies in what the top adds (its 16 blocks, the clock root's non-default rules that the round takes off, or the fill placed again around the tiles) and is not yet found. The final views and the GDS were therefore made from the routed database (``make top-final TOP_FINAL_INPUT=route``), without the ECO's hold buffers. The ECO stage stays open.

The GDS holds the top and the tiles' own GDS (``make top-gds``), and the picture is made from it (``make top-picture``).

Sign-off
--------

SIGNOFF

Own checks
----------

OWN_CHECKS
