Integration notes
=================

``tiv_top`` is delivered as a hardened block with its GDS, a LEF abstract, Liberty timing views at SS and FF, the routed netlist, SPEF and SDC. It contains the sixteen hardened tiles, whose views are delivered as well. This chapter lists what the chip floorplan and the chip-level flows must provide.

Placement in the chip
---------------------

The block is near square and must be placed with its west edge facing the link receivers and its east edge facing the global-trigger serializer. The process and temperature monitor of the chip sits in a square hole of the block, centred a quarter of the block width from its west edge and a third of its height from its south edge. The hole contains no cells, no standard-cell rows and no shapes on M1 to M5. M6 and M7 of the block cross it, so the monitor must use M5 and below for its own wiring and reach its pins through the hole. The coordinates of the hole are given in the floorplan section of the specification and in the block's LEF as an opening in the M1 to M5 obstructions.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``trk_bx_start``, ``trk_valid``, ``trk_word``, in sector order from the south
   * - east
     - ``cand_valid``, ``cand_first``, ``cand_word``
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``tile_scan_in``, ``tile_scan_out``

The link words of sector s enter next to each other, and sector 0 is the southmost. Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the south edge. The block routes signals on M2 to M7. M8 and M9 carry only the power mesh.

Clocks and resets
-----------------

``clk`` must arrive at 1.002 GHz with the chip's clock uncertainty within the 30 ps of setup and 8 ps of hold that the block was closed with. ``pclk`` is asynchronous to ``clk``. The block has its own clock trees. Its port budgets count from the mean clock arrival at its port registers, which the delivered Liberty gives as the insertion delay of the ``clk`` and ``pclk`` pins.

``rst_n`` and ``presetn`` can be asserted at any time and are released through synchronizers inside the block, so the chip needs no reset synchronizer for them. In scan, ``test_mode`` bypasses those synchronizers and the reset ports act directly.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - ``trk_*``
     - 450 ps input delay from the link receivers, 0 ps minimum
   * - ``cand_*``
     - 550 ps output delay to the serializer, 0 ps minimum
   * - ``apb_*``
     - 4 ns input and output delay against ``pclk``
   * - scan ports
     - 4 ns input and output delay in shift; in operation 500 ps input delay and 300 ps output delay, since nothing outside samples the scan outputs then (chain 3 against ``pclk`` with the APB budget)

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF load on ``cand_*`` and 5 fF elsewhere.

Scan
----

The block has four scan chains of its own, ``scan_in[3:0]`` to ``scan_out[3:0]``, and eight in each tile, brought out as ``tile_scan_in[8k+c]`` to ``tile_scan_out[8k+c]`` for chain c of tile k. Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1. The flip-flops have only an inverting output, so each chain inverts the data an odd or even number of times, as the delivered scan definition states.

Power
-----

The block takes VDD and VSS on its M9 mesh. Its static IR drop was analysed with the chip's bumps assumed as VDD and VSS bumps on M9 at a 50 um pitch, and the chip package must give at least that. The drop of the block and of its tiles together is at most 3% of the supply on each rail.
