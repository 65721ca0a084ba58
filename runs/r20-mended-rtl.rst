Mended RTL to global route on a new machine
===========================================

Record r20 rebuilds the tile from synthesis and takes the top of the mended RTL (commit cd01b88: the sequencer, the status counters and the snapshot, design review items D1 to D3) from synthesis to global route, with the flow of commit 771f905. The machine was new, with an empty build folder, so every result below was built from committed files. Stages ran on 4 threads (the tile on CPUs 0 to 3, the top on CPUs 11 to 14).

Tile
----

``make DESIGN=tiv_tile final gds views eco picture tile-handoff-collect`` rebuilt the tile. Its LEF and Liberty views equal the committed hand-off views except for the header line that the collection adds. ``signoff run signoff/tiv_tile.toml -j 4`` on it ended ``SIGNOFF PASS tiv_tile: 29 passed``, and its record check found all 16 recorded figures equal (setup +14.4 ps, hold +8.3 ps, 4,143.4 um2 of cells, 145,850 um of wire, 3.01 mW). The tile's RTL did not change in this record.

The top's tree stage
--------------------

The top read the tile's committed views (the same content) and the new netlist. The tree stage first stopped on its constraint check:

.. code-block:: text

   [INFO FLW-0121] 132 unconstrained endpoints are reached only from untimed inputs
   [ERROR FLW-0020] check_setup is not clean: unconstrained endpoints: clone_1_u_candidate_store.g_sector[10].g_rank[0].u_gate.u_icg/SE, ...

The 65 extra endpoints were every clock gate's test enable and one scan input. A new session on the same database, written just before the check, found only the 132 endpoints that the scan inputs reach. This was the first stage run with the shift pass of the hold repair (commit c4570ba), which reads the shift constraints in the stage's own session and puts don't-care values on the gates' enables. The operation constraints read after it never set ``test_mode`` back from 1, and no command takes a don't-care value off. Commit 771f905 takes the case analysis of ``test_mode`` and ``scan_en`` off before the operation constraints are read again, and checks the tree stage's constraints on its written database in a session of its own. Reading the constraints again in the stage's session did not clear the endpoints. The tree stage then passed (1,069 s, and 41 s for the check).

Results
-------

.. list-table:: flow reports of r20 against r18 (the RTL before the mend, an earlier machine)
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - setup after placement
     - +7.9 ps
     - -6.2 ps on 2 endpoints
   * - setup and hold after the tree (SS, FF)
     - +4.8 ps, +5.3 ps
     - -9.7 ps, -1.8 ps
   * - registers' mean clock arrival after the tree, SS and FF
     - 581.2 ps, 382.0 ps
     - 663.6 ps, 426.2 ps
   * - global route overflow, usage
     - 0, 18.53%
     - 0, 19.28%
   * - setup at global route, before and after repair
     - -44.8 ps, -17.7 ps on 40 endpoints
     - -63.1 ps, -15.6 ps on 31 endpoints
   * - hold at global route, repaired (FF / SS)
     - -8.5 / -2.2 ps
     - -13.7 / -5.1 ps
   * - worst slew to its limit, repaired
     - -58.8 ps
     - -67.5 ps
   * - tiles' registers from the top's mean at global route, SS
     - -2.7 to +44.0 ps
     - -18.2 to +21.1 ps
   * - tiles' registers from the top's mean at global route, FF
     - +0.3 to +35.9 ps
     - -12.7 to +30.2 ps
   * - clock gates after the tree
     - 61
     - 65 (4 cloned by the tree builder)

Of the 31 setup endpoints left at global route, 27 are the ranking block's list registers behind ``u_ranking.group_key`` (-9.9 ps at worst), as in r18 and r19, one is the enable of the north band's configuration gate (-4.9 ps), and three are the status counters' word counts fed by the link registers of sectors 14 and 15 (-15.6 ps, ``g_sector[15].u_link_stage.link_valid[0]`` to ``u_status_counters.accepted_count[8]``). That path runs through nine repeaters from the north band to the south strip, and its launch clock arrives 123 ps after its capture clock at SS. In the ranking block the launch lies even further behind: ``u_ranking.group_key[23]`` is clocked at 754.9 ps at SS behind six of the tree's balancing delay cells (``delaybuf_7``, ``_5``, ``_6``, ``_0``, ``_1`` and ``_2``, about 165 ps) ahead of the group gate, while ``u_ranking.u_list.list[79]`` captures at 620.5 ps behind the list gate and three pad cells, with their common path ending at ``delaybuf_8``. The logic between them takes 862 ps, so the path would meet setup by about 125 ps with both registers at the same arrival, and the group key registers also capture from the candidate store, where r19 read only +13.9 ps, so the skew cannot simply move to that side. Hold at FF misses on 78 endpoints, most of them the candidate store's gated registers fed from the transport registers (-13.7 ps at ``u_candidate_store.g_sector[6].g_rank[1].entry_payload[28]``), which the ECO repairs again with extracted wires.

The registers' tree came 82 ps later at SS than in r18 on the same flow settings and the same tile views. The two runs differ in RTL only in the top's control blocks, but also in machine and OpenROAD build. The calibrated derate of the registers' tree still acts: on r20's tree database the registers' mean reads 663.6 ps at SS with it and 753.8 ps with a factor of 1.0 in its place, so the tree itself is slower, and why was not examined. Two runs of this record's stages on the same inputs, before and after commit 771f905 (which changed only the hold repair), already differed at placement (half-perimeter wire length 1,504,657 um and 1,504,160 um before detailed placement, setup +0.8 ps and -6.2 ps after it), so the stages did not repeat exactly on this machine. Whether synthesis, which ran again for a change of the bench list, or global placement differed was not found.

Sign-off's early run on the global route (``signoff run signoff/tiv_top.toml --early build/tiv_top/global_route.odb``, ideal clocks and no parasitics) ended SIGNOFF PARTIAL with lock, taps, exceptions, constrained and sdc passed (33,838 timed endpoints, 13 exceptions covering 672 endpoints).

Sign-off's gate-level simulation (``--only gatesim,equiv``, ``build/signoff/gs1``) ran every one of the 12 bench runs on the synthesized netlist of the mended RTL from three random starts and from all ones, and all passed. Its item for the final netlist, and the equivalence check, could not run without a final database, so both checks end in error.

Not done
--------

The detailed route (13,240 s on 12 threads in r18), the ECO, the final views, the GDS and every sign-off and own check of the top were not run on the mended RTL, so the top's figures in the README are still those of r19, the layout of the RTL of commit 61a769c. The global route is kept in the working folder (``build/tiv_top/global_route.odb``), not in the repository.
