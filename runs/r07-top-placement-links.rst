Top placement with tile obstructions moved and planned link repeaters
=====================================================================

The first global route of the top (r06) overflowed 11,469, all of it in the west 80 um of the die, and the clock tree put the registers at 673 ps. Three causes were found in the router's code and the reports, and the flow was changed for each. The runs were made in a scratch build folder on 4 threads, with the scripts of commit 60873a6 except where stated.

Causes
------

The global router halves the capacity of a "transition layer" (one whose default via is wider than 0.8 of its pitch) over every macro obstruction on the layer below, and, where a macro's top obstruction is on the layer below the top routing layer, blocks the top layer over it. Over a tile this halved M6 above the tile's M5 obstruction and closed M7 above each of the tile's eleven M6 bands, although no via lands over a tile. The 490 link bits of a lower band then met about 489 usable M6 tracks over the band's first tile.

The 1,569 link port buffers, 300 repeaters and many hold buffers stood in the 4 um west margin (up to 250 cells in each 40 um of its height), where every wire climbs from M1 to M6.

Repair strung up to eleven buffers on a link word, moved back and forth between channels by legalization::

    trk_word[888] (in)                  31.7  481.7
    input1618 .. wire21781 (11 buffers)       994.0
    g_sector[9].u_tile/trk_word[24]     20.4 1014.4
    slack (ideal clock)                       -181.3

Changes
-------

* The top reads the tile's abstract without its M5 and M6 obstructions and draws them as its own routing obstructions over each tile (192 of them). The router counts those track by track. The floorplan check now also verifies that each of them stands over every tile.
* The buffer on each link port of a tile behind its band's first tile stands in the channel east of that first tile (1,274 buffers); the west margin keeps the first tiles' own buffers.
* Each link word gets one repeater in every channel on its way, and one in the hole beside the keep-out where a row lies at its height, in a straight line at the height of its tile pin (1,688 repair buffers removed, 2,112 repeaters placed). Cells that repair leaves over a tile go to the channel beside it.

Placement, ideal clock, SS
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - r06 settings
     - buffers moved, repair's repeaters
     - planned link repeaters
   * - top registers and outputs
     - -4.2 ps
     - -52.1 ps (1 failing)
     - -52.4 ps (1 failing)
   * - link words to tiles
     - -6.1 ps
     - -181.3 ps (93 failing)
     - -40.9 ps (3 failing)
   * - configuration, window, reset to tiles
     - met
     - +10.6, +267.1, +1.2 ps
     - +10.5, +267.1, +10.2 ps
   * - repeaters (in channels)
     - 10,608 (4,667)
     - 10,716 (6,090)
     - 10,339 (6,900)

The remaining link misses are three ``trk_valid`` bits, which also feed the top's counters and so keep repair's buffers, to sector 15. The top's own miss is ``tile_scan_out[80]`` in ``func`` from tile 10 in the north band to its pin on the south edge. Both are read against the tile Liberty's clock pin with an ideal top clock, so they gain the tile's insertion delay of about 186 ps once the tiles' tree is built to share the mean arrival.

Clock trees
-----------

Built without the tiles, the registers' tree alone had a mean insertion of about 645 ps at SS, since the clock pin lies on the south edge below the keep-out and the ranking and output registers in the east strip are about 700 um of Manhattan distance away. The tree builder cannot build a second tree in the same session (CTS-0065 in its characterization), so the two trees are built in two sessions. Given the 16 tile clock pins on a net of their own, with ``-clk_nets``, it found only 2 of the 16 sinks, and the tiles' registers then spread from -369.5 ps to +271.4 ps around the top's mean. That stage was stopped. The tiles' tree must be built by the flow itself: a trunk up a column channel, a chain of buffers below each band and delay cells before each tile pin, balanced by the timer.

Not run
-------

No global route was run with these changes, so the effect of the moved obstructions on overflow is not measured. The top has no clock tree, routing, GDS or sign-off run.
