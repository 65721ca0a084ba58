Integration notes
=================

``tiv_top`` is a hardened block that contains the sixteen sector tiles and is placed around the chip's process and temperature monitor. Its west edge faces the link receivers, its east edge the global-trigger serializer, and its south edge the APB bus and the test controller. The figures below are those of the hand-off views of record r11 unless another run is named.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 476.712 x 409.860 um, aspect ratio 1.163
   * - origin
     - lower-left corner at (0, 0), ``FOREIGN tiv_top 0 0`` in the abstract
   * - orientation
     - R0, so that the link pins face west
   * - layers
     - signals on M2 to M7, the supply mesh on M8 and M9

Monitor keep-out
----------------

The keep-out is a square of the tile's area, centred a quarter of the block width from the west edge and a third of its height from the south edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lower-left corner
     - (75.600, 93.042) um
   * - upper-right corner
     - (162.756, 180.198) um
   * - side
     - 87.156 um
   * - centre
     - (119.178, 136.620) um

The square holds no cells, no standard-cell rows and no shapes on M1 to M5, and the block's rows stop 2 um outside it. Wires of the block on M6 and M7 and the M8 and M9 mesh cross it, so the monitor must be wired on M5 and below and be reached through the square.

The abstract must leave M1 to M5 open exactly over the square and obstruct them everywhere else. The hand-off step writes it so: every layer below M6 is obstructed over the die less the square, and M6 to M9 over the whole die. ``make check-monitor-fit`` checks the GDS and the abstract against the square, the pins and the outline.

Pins
----

Every signal pin touches the die edge. Pins on M4 and M5 are 0.024 um wide and 0.192 um deep, and pins on M6 and M7 are 0.032 um wide and 0.256 um deep. Along each edge the pins alternate between the edge's two layers, starting with the first one listed, at least 0.096 um apart on the west edge and 0.192 um apart elsewhere. The abstract gives every position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports in order
     - Span
     - Layers
   * - west, from the south
     - ``trk_bx_start``, then for each sector s from 0 to 15: ``trk_valid[2s]``, ``trk_valid[2s+1]``, ``trk_word[96s]`` to ``trk_word[96s+95]``
     - y 12.348 to 407.820 um
     - M4, M6
   * - east, from the south
     - ``cand_valid``, ``cand_first``, ``cand_word[0]`` to ``cand_word[127]``
     - y 331.596 to 356.368 um
     - M4, M6
   * - south, from the west, below the keep-out
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for c from 0 to 3
     - x 110.172 to 128.220 um
     - M5, M7
   * - south, from the west, below each tile k
     - ``tile_scan_in[8k+c]`` and ``tile_scan_out[8k+c]`` for c from 0 to 7
     - below its tile, see below
     - M5, M7

The link pins of each band stand beside that band.

.. list-table::
   :header-rows: 1

   * - Sectors
     - Band
     - Link pins
   * - 0 to 4, with ``trk_bx_start``
     - south
     - y 12.348 to 143.196 um
   * - 5 to 9
     - middle
     - y 143.440 to 274.332 um
   * - 10 to 15
     - north
     - y 274.576 to 407.820 um

Where tiles of two or three bands share a column, the pins of their tile scan chains interleave, and each tile's pins keep the order above.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Tile scan pins
   * - 0, 5, 10
     - x 33.660 to 42.704 um
   * - 11
     - x 103.644 to 106.512 um
   * - 12
     - x 173.648 to 176.508 um
   * - 1, 6
     - x 201.680 to 207.660 um
   * - 13
     - x 243.600 to 246.492 um
   * - 2, 7
     - x 271.696 to 277.644 um
   * - 14
     - x 313.616 to 316.476 um
   * - 3, 8
     - x 341.648 to 347.628 um
   * - 15
     - x 383.568 to 386.460 um
   * - 4, 9
     - x 411.664 to 417.612 um

Power
-----

The block takes VDD and VSS on its M9 straps, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - VDD centred at
     - VSS centred at
   * - M9, vertical
     - 1.6 um wide, from y 0.531 to 409.329 um
     - x = 7.54 + 10i um, 47 straps
     - x = 2.54 + 10i um, 48 straps
   * - M8, horizontal
     - 1.6 um wide, across the block
     - y = 7.54 + 10j um, 41 straps
     - y = 2.54 + 10j um, 41 straps

The static IR drop was analysed with the chip's bumps as the sources, on M9: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, each rail on a 50 um grid and the two grids offset by half a pitch both ways, with a 16 um square pad on each bump over its rail's straps. Over the block these are 80 VDD and 72 VSS bumps, and the chip's bumps must be at least as dense. The 3% limit of each rail is shared between the tile and the block. The drops are static, at the power of the sign-off workload (61.5 mW at TT in operation, 48.0 mW of it in the tiles).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - tile
     - 0.5%
     - 0.28%
     - 0.26%
     - sign-off of the tile, r11
   * - block, bumps as sources
     - 2.5%
     - 0.39%
     - 0.31%
     - sign-off of the block, r11
   * - sum
     - 3%
     - 0.68%
     - 0.56%
     -

Clocks
------

``clk`` must reach the pin with the chip's clock uncertainty within the 30 ps of setup and 8 ps of hold that the block was closed with, and ``pclk`` is asynchronous to it. The block has its own clock trees from each pin. Its port budgets count from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Period in operation
     - Corner
     - Mean arrival at the port registers
     - Farthest port register from the mean
     - Insertion delay in the Liberty view, rising, min to max
   * - ``clk``
     - 0.998 ns
     - SS
     - 519.3 ps
     - +58.3 ps
     - 426.6 to 614.9 ps
   * - ``clk``
     -
     - FF
     - 339.5 ps
     - +54.8 ps
     - 282.8 to 430.8 ps
   * - ``pclk``
     - 10 ns
     - SS
     - 129.8 ps
     - -3.9 ps
     - 111.0 to 122.3 ps
   * - ``pclk``
     -
     - FF
     - 76.9 ps
     - -2.7 ps
     - 67.1 to 74.2 ps

The arrivals come from the block's sign-off of r11 and the insertion delays from its hand-off Liberty views. SS is 0.63 V and 100 C, FF 0.77 V and 0 C. Three port registers of ``clk`` lie more than the block's limit of 49.9 ps from the mean, which is open. The figures of a layout with the repaired register tree are pending.

Port budgets
------------

Each budget is a delay outside the block against the clock named, counted from the mean arrival above, with 0 ps as the minimum for hold. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver, and every output with 10 fF on ``cand_*`` and 5 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``trk_bx_start``, ``trk_valid``, ``trk_word``
     - ``clk``
     - 450 ps
     -
   * - ``cand_valid``, ``cand_first``, ``cand_word``
     - ``clk``
     -
     - 550 ps
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - ``clk``
     - 500 ps
     -
   * - ``scan_in[2:0]``, ``tile_scan_in``, in shift
     - ``clk``
     - 4 ns
     -
   * - ``scan_out[2:0]``, ``tile_scan_out``
     - ``clk``
     -
     - 4 ns in shift, 300 ps in operation
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 4 ns
     - 4 ns

In operation ``rst_n`` is counted from the ``clk`` edge at the pin, and the scan inputs are ignored.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
   * - ``rst_n``, active low
     - ``clk``
     - asynchronous, at any time
     - through a two-stage synchronizer in the block, ending at the second rising ``clk`` edge after the release
   * - ``presetn``, active low
     - ``pclk``
     - asynchronous, at any time
     - through a two-stage synchronizer in the block, ending at the second rising ``pclk`` edge after the release

The chip needs no reset synchronizer for either port. With ``test_mode`` at 1 the synchronizers are bypassed and the ports drive the domain resets directly.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - operation
     - 0
     - 0
     - 0.998 ns
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns

In shift every scan flop takes its chain input and every clock gate is open. Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is not timed. The scan flops have only an inverting output, so a chain passes its data through either true or inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Output
   * - block, 0 to 2
     - ``scan_in[c]`` to ``scan_out[c]``
     - ``clk``
     - 1,603 each
     - inverted
   * - block, 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``pclk``
     - 134
     - true
   * - tile k, 0 and 4
     - ``tile_scan_in[8k+c]`` to ``tile_scan_out[8k+c]``
     - ``clk``
     - 411 each
     - inverted
   * - tile k, 1 to 3 and 5 to 7
     - ``tile_scan_in[8k+c]`` to ``tile_scan_out[8k+c]``
     - ``clk``
     - 412 each
     - true

The lengths and polarities are those of the shift simulation on the routed databases of r11. Each scan output port, ``scan_out`` and ``tile_scan_out``, is the AND of its chain's last flop with ``scan_en``: the RTL gates the tiles' chains, and stitching gates the top's own. It follows the chain in shift, with the polarity above, and is 0 in operation. The layout of r11 predates this gate, so its scan outputs follow the last flop in operation too.

Hand-off files
--------------

``make handoff`` collects the hand-off of both levels under ``build/handoff``, one folder for each level, with a ``SHA256SUMS`` of its files. The LEF, Liberty and SDC files are also committed under ``handoff/``, each with a first line that names its generator, and each level's sign-off holds them equal to the ones just built. The kit's extraction rules hold one corner, so one SPEF serves SS and FF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tiv_top.lef``, ``tiv_tile.lef``
     - abstracts with the signal pins, the supply pins and the obstructions
   * - ``tiv_top_ss.lib``, ``tiv_top_ff.lib``, ``tiv_tile_ss.lib``, ``tiv_tile_ff.lib``
     - timing models at SS and FF, each written in a session with its corner alone
   * - ``tiv_top.gds``, ``tiv_tile.gds``
     - layouts; the top's holds the tiles' own GDS
   * - ``tiv_top.v``, ``tiv_tile.v``
     - netlists; the top's has the tiles as instances of ``tiv_tile``
   * - ``tiv_top.spef``, ``tiv_tile.spef``
     - parasitics of each level's own nets
   * - ``tiv_top.sdc``, ``tiv_top_func.sdc``, ``tiv_top_shift.sdc`` and the tile's
     - constraints of each mode, which read the common file beside them

The Liberty views of both levels are written in the same way. The constraints of operation are read without a driving cell, the inputs take a 10 ps edge for the model and its hold checks, and the input checks are then taken again from the derated timing, since ``write_timing_model`` leaves the derates out. Setup is taken with an 80 ps edge, which each input pin states as its ``max_transition``. The release of ``rst_n`` and ``presetn``, which the top bounds by one period of its clock without latency, appears as a setup check at the pin that counts from the clock edge there. A clock-to-output arc of ``write_timing_model`` holds one value, from the latest path, which the level above would take for hold as well. The views of both levels therefore add an early twin of each such arc, one timing group for each output edge, whose tables are those of the arc less the spread between the latest and the earliest arrival at the port, so that hold at the level above follows the earliest path. At the tile the twins stand up to 15.8 ps before the latest path at SS and 8.3 ps at FF. No table of a model follows the edge at its clock port, so the top's models are written with the edge that the constraints' driving cell gives at ``clk`` and ``pclk`` in each corner, and the tile's with an ideal edge. In operation the scan inputs are false paths and the scan outputs are held at 0, so the arcs and checks of the top at ``scan_in``, ``scan_out``, ``tile_scan_in`` and ``tile_scan_out`` are taken from a model of the same corner written from the shift constraints. The other ports keep their operation timing in shift. In shift ``scan_en`` holds the test enable of every clock gate at 1, and OpenSTA then disables the gate's unconditional clock arc in favour of the arc whose condition is now true, which the kit's cell gives for the falling edge alone. No rising edge would then reach the registers behind a gate, among them the start of the chain at ``scan_in[3]``, so the shift model is written with the enables of every clock gate left free by ``set_logic_dc``. This only adds paths.

For flat analysis the tile's netlist and SPEF complete the top's netlist in every instance. ``make view-accuracy`` times every boundary class of the tile with its views and flat, and ``make top-view-accuracy`` every port of the top with its Liberty view in a wrapper and flat, both against a bound of 10 ps of optimism. In shift every scan port of the top must be timed in both models. Flat timing and both comparisons leave the enables of the clock gates free in shift as the shift model does. Flat timing does so after reading the constraints, so that the port budgets keep the register nearest the mean arrival of the registers clocked without it, and it fails when the clock pin of any register lacks either edge of its clock.
