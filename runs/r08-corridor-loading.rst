Corridor loading of the routed tile
===================================

The top routes its link buses east to west over the tiles on M6, in the corridors that the tile keeps free between its strap pairs. Those wires couple to the tile's M5 and M6 wires, and neither level's extraction contains that coupling. The tile's setup is therefore timed with a grounded wire on every free corridor track (review case P3). ``make corridor-loading`` runs this on ``build/tiv_tile/final.odb``, the rebuild with the committed scripts in r04, and writes nothing back into the database.

The corridors are taken from the M6 obstructions of the power grid stage. A track is filled where a wire of the layer's default width (32 nm) lies inside a corridor and keeps the layer's spacing to every M6 shape that the tile draws, which are the supply straps and the signal shapes of an abstract written without the obstructions. Each wire runs across the whole tile and belongs to a ground net of its own, so the extractor takes it as a grounded neighbour, as it takes the straps. The tile is then extracted with the kit's rules, as for its views, and setup is timed at SS with the ``func`` constraints. Their port budgets are those of the tile's sign-off configuration and count from the mean clock arrival of the loaded extraction. The check fails when no track is filled, when the loaded setup slack is negative, when a loaded driver has no parasitics, or when the database cannot be read.

Hold is not timed here. It is signed off with the corridors empty, which is the tile's own sign-off (r04: +17.4 ps at SS, +8.3 ps at FF).

.. code-block:: text

   ok    978 free M6 tracks filled in 12 corridors, 0 corridor tracks taken by tile shapes
   [INFO RCX-0442] 100% of 274528 wires extracted
   [INFO RCX-0045] Extract 31120 nets, 288237 rsegs, 288237 caps, 400010 ccs
         setup SS: WNS 13.6 ps, TNS 0.0 ps, worst path to u_sorter.g_layer[1].g_stage.stage_keys[150]$_DFF_P_/D
         accumulate loop setup SS: 73.5 ps, to g_seed[0].u_signal_sum.running_sum[16]$_DFF_P_/D
   ok    setup slack 13.6 ps, accumulate loop 73.5 ps, with the corridors loaded
   34.38 s elapsed, 859812 kB peak

The run took 34 s on one thread and 0.86 GB. For comparison, a copy of the script that draws no wires was run in a scratch folder and not kept. Its figures are those of the tile's sign-off.

.. list-table::
   :header-rows: 1

   * - Corridors
     - Extracted wires
     - Setup WNS at SS
     - Sorter path to ``stage_keys[150]``
     - Link path to ``link_z0[14]``
     - Accumulate loop
   * - empty
     - 273,550
     - +14.4 ps (link path)
     - +15.2 ps
     - +14.4 ps
     - +76.0 ps
   * - 978 grounded tracks
     - 274,528
     - +13.6 ps (sorter path)
     - +13.6 ps
     - +17.5 ps
     - +73.5 ps

The loading costs the sorter path 1.6 ps and the accumulate loop 2.5 ps. The worst path moves from the link input to the sorter, and no endpoint fails.

The check failed, as it should, on three bad inputs:

* a folder with no ``final.odb``: "FAIL  no routed tile: build/own_checks/corridor_trial/none/final.odb cannot be read"
* the floorplan database, which has no corridors yet, given as ``final.odb``: "FAIL  tiv_tile has no M6 corridors in build/own_checks/corridor_trial/no_corridors/final.odb"
* ``SETUP_MARGIN=20``: "FAIL  setup slack 13.6 ps with the corridors loaded, below 20.0 ps"

Each exited with status 1. A database whose corridors hold tile shapes on every track, which would fail with no track filled, was not made.

The wires are grounded, as the specification sets. A top wire switching against a tile wire can add up to twice its coupling, and this is not covered. Neither is coupling from the top's M7 wires above the tile. The other half of the case, the top's crossing wires extracted with the tile's M5 and M6 shapes present, belongs to the top and was not run here.
