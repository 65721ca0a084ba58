Specification
=============

The track-isolation tau veto engine finds isolated tau candidates among the tracks of one bunch crossing and ranks the twelve best of them for the global trigger. It runs at 1.002 GHz, 25 times the bunch-crossing rate of 40.08 MHz, and takes one crossing every 25 cycles. It is built on ASAP7 as two hardened levels. The sector tile ``tiv_tile`` serves one of the sixteen phi sectors and is placed sixteen times. The top ``tiv_top`` holds the tiles, the APB3 registers, the crossing sequencer, the status counters and the ranking logic. The ports, registers and protocols are specified in the chapter on ports and registers.

Function
--------

All arithmetic is on integers and truncates. The reference model computes the same results bit for bit.

Seeds
~~~~~

A tile holds the n valid words of a crossing (0 to 16), numbered by buffer index. A track is a seed candidate when its pT is above ``SEED_PT_MIN`` and its local phi lies in [-``PICK_PHI``, ``PICK_PHI``). The ``SEEDS`` candidates with the highest pT become the seeds, ties going to the lower buffer index. Seed rank 0 is the highest. With fewer candidates the remaining slots are empty.

Overlap copies are never seeds, so a track that is copied into a neighbouring tile is judged only in its home tile, where the whole of its isolation cone is seen. Copies still count in the cone sums of the tile that holds them.

Cone sums
~~~~~~~~~

For a seed s and each valid track t of the same tile, the seed itself included:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - deta
     - min(\|eta\ :sub:`t` - eta\ :sub:`s`\|, 255)
   * - dphi
     - min(\|phi\ :sub:`t` - phi\ :sub:`s`\|, 255)
   * - d2
     - deta\ :sup:`2` + dphi\ :sup:`2`, at most 130050 in 17 bits
   * - window
     - \|z0\ :sub:`t` - z0\ :sub:`s`\| <= ``DZ``
   * - signal
     - window and d2 <= ``R_SIG2``
   * - annulus
     - window and ``R_SIG2`` < d2 <= ``R_ISO2``

SIG is the sum of pT over the signal tracks and ISO the sum over the annulus tracks. Both fit 18 bits, since 16 tracks of at most 16383 sum to 262128. The differences are taken at full width before the magnitude is saturated, so phi is not wrapped. A seed is always in its own signal cone.

Veto
~~~~

A seed is vetoed when ISO > ``VETO_A`` + ((SIG x ``VETO_B``) >> 4). The right side is computed at full width (23 bits), so it never wraps.

Ranking
~~~~~~~

The survivors of a crossing are the seeds of all sixteen tiles that are not vetoed. The top orders them by SIG, higher first, then by lower sector, then by lower seed rank, and sends the first twelve. A candidate's rank is set by SIG, the signal-cone sum, never by the pT of the seed track.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 0.998 ns
     - 10 ns
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In ``shift`` the ports ``test_mode`` and ``scan_en`` are held at 1. Both modes carry an uncertainty of 30 ps for setup and 8 ps for hold on every clock, and derates of 5% early and late on cells and nets. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

Each reset port is asserted asynchronously and released through a two-stage synchronizer, which ``test_mode`` bypasses. These synchronizer stages are the only flip-flops with an asynchronous reset, because no scan flip-flop of the library has one. Control registers use the synchronized reset synchronously and datapath registers have none. The clock-gate wrapper forces its gate open while the reset of its domain is active, so that gated registers see their reset. The top registers the core reset once more and sends it to the tiles, whose ``rst_n`` is therefore synchronous. That register stands in 24 copies under ``keep``, one for each tile (which also resets its sector's flags in the transport) and one for each other ``clk`` block of the top, and the flow places each copy at the middle of its loads.

Only these signals cross between ``pclk`` and ``clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.ENABLE``
     - to ``clk``
     - two-stage synchronizer
   * - configuration registers
     - to ``clk``
     - held data, copied into the shadow when the synchronized enable starts the sequencer, and never written while ``ENABLE`` is 1. The APB reset changes them at the edge that clears ``ENABLE``, and the sequencer, which returns to idle on any 0 of the enable, copies them again before a crossing uses them
   * - snapshot request
     - to ``clk``
     - four-phase handshake, two-stage synchronizer each way
   * - snapshot acknowledge
     - to ``pclk``
     - two-stage synchronizer
   * - counter snapshot
     - to ``pclk``
     - held data, changed only inside the handshake, which the core reset does not touch, and read only while the handshake is quiet
   * - core reset state, idle state, snapshot cleared by the core reset
     - to ``pclk``
     - two-stage synchronizer

Tile pipeline
-------------

Cycle 0 is the first window cycle at the tile pins. The figures are for ``SEEDS`` = 2, at which ``TILE_LATENCY`` is 27.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Function
   * - input register
     - every cycle
     - links, window, configuration and reset registered at the pins
   * - track buffer
     - 1 to 8
     - window cycle c written into entries 2c and 2c + 1 behind one clock gate a cycle, valid bits included
   * - sorter
     - 9 to 13
     - ten compare-exchange layers on the key {empty, ~z0[9], z0[8:0], index}, two a cycle
   * - seed picker
     - 8 to 13
     - a 16-to-1 maximum over the home candidates, two cycles a seed, then the seed's fields
   * - sorted-track fetch
     - 14 to 17
     - four sorted tracks a cycle from the buffer by index
   * - geometry lanes
     - 15 to 20
     - 4 x ``SEEDS`` lanes of three stages: deltas, squares, cone and window tests
   * - group sums
     - 18 to 21
     - masked pT of the four lanes, and the partial sums at the window edges, per seed and cone
   * - accumulate loop
     - 19 to 22
     - one 18-bit addition a cycle, with the snapshots at the window edges
   * - cone totals
     - 23
     - SIG and ISO as the difference of the two snapshots
   * - veto
     - 24 to 25
     - the comparison of ISO with ``VETO_A`` + ((SIG x ``VETO_B``) >> 4)
   * - candidate output
     - 26 to 27
     - slot s at the east pins in cycle 27 + s

The track buffer is the stage that is busy longest, from its first write in cycle 1 to its last read in cycle 20, so a crossing every 25 cycles never meets the previous one in any stage. The veto splits the product at the shift as SIG x ``VETO_B``\ [7:4] + ((SIG x ``VETO_B``\ [3:0]) >> 4), which is exact and keeps one carry chain in each cycle.

Top pipeline and latency
------------------------

The top registers every link word and valid bit once on its way to its tile, together with a copy of the window for each sector, because a link arrives 450 ps into the cycle and the farthest tiles lie up to 420 um from the west pins. The configuration is registered once more near each band, in the cycle after the shadow loads and in every cycle of the core reset, so that it reaches the farthest tile of the band in a full cycle and the tiles see the shadow's reset values. The first window of a run reaches the tile pins more than 20 cycles after the shadow loads. The status counters take the valid bits from the link registers and register the window themselves, so that both stay one cycle after the ports, as the counters' own port registers had them, and no port path crosses the die to the counters. The counters leave the core reset one edge after the domain, with their registered copy of it, so their own reset clears the valid bits of the last reset cycle, which the link registers, having no reset, pass on in the first cycle after the reset, and every valid bit from the first cycle after the core reset on is counted. The snapshot and its handshake take no core reset, so the snapshot changes only while counter reads are refused. The core reset instead sets a mark that reaches ``pclk`` through a synchronizer and makes counter reads return 0, and only a copy whose two halves were both taken after the reset clears it. The top registers the sixteen candidate buses twice on their way to the ranking logic, because the farthest tiles lie more than a cycle of wire away, and writes every slot into a candidate store indexed by sector and seed rank. The ranking keeps a sorted list of twelve 25-bit keys {survivor, SIG, ~sector, ~rank}, which are unique and sort in output order, and inserts four keys a cycle. A sorting network on all 16 x ``SEEDS`` keys, as first planned, would have cost about 20,000 cells, as much as all other top logic together, while the list costs about 5,000. The output formatter fetches eta, phi and z0 of the two words of each output cycle from the store by the sector and rank that each key carries.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - link register in the top, from the west pins to the tile pins
     - 1
   * - tile, from the first window cycle to its last slot at the pins
     - 28
   * - two transport registers, candidate store and ranking (16 x ``SEEDS`` / 4 insertion steps)
     - 11
   * - six output cycles, two words each
     - 6
   * - total, from the first input word to the last output word
     - 46

The bound of the requirements is 60 cycles. With four seeds the total would be 57. The testbench measures 46 cycles and an interval of 25 cycles between crossings under sustained load.

Verification
------------

The reference model in ``model/`` computes the candidate slots of every tile and the twelve output words of every crossing from this specification, and ``tests/gen_cases.py`` writes the cases in ``tests/cases`` with the expected results. The testbench ``tb/tiv_top_tb.sv`` drives ``tiv_top`` through its ports only, and sign-off runs it under Verilator, once per run below. Every output is checked in every cycle: all twelve words and the tag of every processed crossing, zeros while ``cand_valid`` is low, every register read with ``apb_pslverr``, and ``apb_pready`` before every ``pclk`` edge. A model of the sequencer inside the testbench decides which crossings must be processed. Where the specification lets the crossing after an ``ENABLE`` change go either way, that crossing is accepted whole or absent, never partial. Counters are checked exactly through a snapshot whenever the engine is idle. Every lane whose valid bit is low carries a track of pT 16383 at local phi 0, which would be a seed and must never be stored. The tile is tested where it stands, in all sixteen instances.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - 300 crossings back to back at full load, tags wrapping, counters against the case, ``FIGURE latency_cycles`` and ``FIGURE crossing_interval_cycles``
   * - ``test=boundary``
     - seven cases, reconfigured between them the way software must: ties, saturation and the radius and home-range edges at the reset and the extreme configuration, no seed, all registers zero, the z0 window edges with tracks on the last d2 inside and the first d2 outside each radius and others one z0 bit or one or two counts outside a window, the veto threshold with ISO at it and one above at ``VETO_B`` = 255, and the same at ``VETO_B`` = 15 with SIG up to 100,000
   * - ``test=sectors``
     - the boundary and review crossings moved to each of the sixteen sectors
   * - ``test=review``
     - R1, R2, R11, the overlap case P1 and the radius edges, one line per finding
   * - ``test=reset_core``
     - the valid bits of one cycle around a release, counted exactly from the first cycle after the core reset, then ``rst_n`` alone in mid-traffic and as a four-cycle pulse, counter reads refused during it, an access in the first ``pclk`` cycle after it, the first crossing after each reset with tag 0, then pulses of one cycle and of less than one cycle at every slot cycle of a crossing in flight, each followed by two crossings and an exact read of ``SEEDS_FOUND`` and ``SEEDS_VETOED``
   * - ``test=reset_apb``
     - ``presetn`` alone in mid-traffic with a read waiting through it, the drain, reset values, counters kept, an access in the first cycle after the reset
   * - ``test=apb``
     - register map, widths and unused bits, every refused case including the configuration write while ``ENABLE`` is 1 (P2), snapshot pairs, ``SNAP_BUSY``, the reset bypass in test mode
   * - ``test=enable_phases``
     - ``ENABLE`` cleared and set at every slot cycle in running traffic, and cleared for two ``pclk`` cycles between two slot cycles 24, which must stop the run and copy the configuration again
   * - ``test=sequence``
     - pulses before a slot phase, at slot cycles 1 to 24 and missing, words in slot cycles 8 to 24 and while disabled, the crossing of the locking pulse
   * - ``test=reset_armed``
     - ``presetn`` while the sequencer arms on a configuration that vetoes every seed, then one that vetoes none, with and without a slot phase; no crossing after ``ENABLE`` is set again may use the first
   * - ``test=enable_pulse``
     - ``ENABLE`` set and cleared in back-to-back transfers around a slot cycle 24, pulses missing, the documented reconfiguration, and the new configuration in every crossing after it
   * - ``test=reset_both``
     - both resets with a short core reset and ``ENABLE`` set by the first transfer after them, with pulses paused, running, and placed before the APB reset clears ``ENABLE``; every crossing after it uses the registers' reset values

Sign-off runs the same testbench on the synthesized and the final netlists, measures coverage of lines and branches, and draws mutants at both levels. Continuous integration runs the testbench on the RTL with coverage and mutants, for the tile and for the top. The project's own checks cover what sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - floorplan and scan
     - utilization, outline and aspect, pin sides by port prefix, routing layers, M6 corridors, keep-out contents and channel widths at the top, scan chains connected
   * - flat timing
     - both netlists with the SPEF of every tile instance, at SS and FF in ``func`` and ``shift``, including the sector 4 and 9 link paths (R13) and hold at FF on every link path (R8)
   * - accumulate loop
     - the worst setup slack into the ``running_sum`` registers of each of the sixteen instances
   * - corridor loading
     - the tile extracted for setup with grounded wires on every free M6 corridor track, and for hold with the corridors empty (P3)
   * - SLVT share
     - at most 25% of the cells at each level
   * - scan shift
     - a shift simulation through every chain of the final netlists
   * - reset states
     - a four-state simulation in Icarus in which no control output is unknown after reset
   * - snapshot reads
     - a simulation of ``tiv_top`` in Verilator with core and APB resets at drifting phases against back-to-back counter reads, which fails when a read that completes without error returns bits that changed within the crossing's 10 ns bound before they were loaded

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants of ``tiv_cone_sum`` and one of ``tiv_config_stage`` survive the testbench. No sequence at the top's ports in operation can make them change an output, so they stay listed as survivors. The numbers are those of the mutants check at each level on the current RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Instance
     - Change
   * - tile
     - 22
     - ``g_seed[0].u_isolation_sum``
     - ``any_window`` stuck at 1 in ``take_low``
   * - tile
     - 95
     - ``g_seed[1].u_signal_sum``
     - ``window_seen & ~sum_first`` stuck at 0 in ``window_seen``
   * - top
     - 107
     - ``g_sector[14].u_tile.g_seed[0].u_signal_sum``
     - ``sum_first`` stuck at 1 in ``~sum_first`` of ``window_seen``
   * - top
     - 94
     - ``g_band[1].u_config_stage``
     - ``load_delayed`` inverted

The three mutants of ``tiv_cone_sum`` act only on ``take_low``, the write enable of ``snapshot_low``. In a processed crossing ``sum_clk`` has five edges. The first registers group 0 with ``sum_first`` high, which restarts ``window_seen``, the next three register groups 1 to 3, and the fifth registers group 3 again, because the lane clock has stopped. At the end of the crossing ``snapshot_low`` must hold the running sum before the first window lane. A cone total is read only in the slot of a present seed, because the cone totals and the veto feed only the candidate output, which drives zeros for an empty slot.

Mutant 22 writes ``snapshot_low`` in every group up to the first window group instead of in that group alone. The extra writes come before the correct one, and ``window_seen`` blocks every write after it until the next ``sum_first``, so the correct value is the last one written. A present seed always has a window group, since its own track is valid and lies at z0 distance 0 from itself. The mutant therefore changes ``snapshot_low`` only in a crossing where seed 0 is empty, and that slot is never read.

Mutants 95 and 107 reduce ``window_seen`` to the window flag of the previous group, so ``take_low`` is set again in a window group that follows a group without window lanes. This differs from the design only when the window lanes form two runs with a gap between them. The lanes receive the tracks in z0 order with the empty entries last, and the window is the interval of z0 within ``DZ`` of the seed, computed exactly in 10 bits. The window lanes are therefore a single run in every crossing, and the fifth edge sets no ``take_low`` because it repeats group 3.

The mutated enables can still differ while the tile reset forces ``sum_clk`` open, and at the first edge of the next crossing, which writes stale values. A reset clears the tokens of a crossing in flight, so that crossing never reaches its slots, and a present seed of a later crossing overwrites both snapshots. The seed registers load only in the crossing's own pick cycles, ``DZ`` cannot change during a crossing because the shadow loads only while the sequencer is idle, and window starts are at least 25 cycles apart, so no two crossings share the sum stage.

Mutant 94 opens the band copy's clock gate in every cycle but the one after a shadow load, so the copy takes the shadow's new values one cycle later than the design and holds them from then on, since the shadow changes only when it loads. The shadow loads only while the sequencer is idle, and the first window of a run reaches the tile pins more than 20 cycles after that, so the tiles never compute with the later copy. During a core reset both open the gate.

The argument assumes ``scan_en`` at 0, as the chapter on ports and registers requires in operation. At 1 every clock gate is open and the sum registers take edges beyond the five, so the sign-off's proof, which leaves every input port free, cannot replace these mutants.

Tile floorplan
--------------

The tile outline follows from its first synthesis at two seeds. Its 29,564 cells take 3,582 um2 once the synthesis buffers are removed, and the scan flip-flops add 240 um2. Placement and repair added 3.5% to the scan netlist, and the clock tree, hold buffers and repair after the tree are taken as 3.5% more, so the core is (3,582 + 240) x 1.07 / 0.58 = 7,051 um2 at the target of 58%. As a rectangle twice as tall as wide, on the placement grid and with a margin of 1.08 um for the power rings, the die is 61.56 x 123.12 um.

Data crosses the tile from west to east. The link pins are on M4 along the west edge, the candidate pins on M4 along the east edge, and the clock, reset, window, configuration and scan pins on M5 along the south edge, in the order of the logic that they feed. The input register and the buffer sit along the west edge, the sorter and the picker next to them, the lanes and the accumulators in the middle, and the veto and the output registers on the east. The tile routes signals on M2 to M6.

The tile grid has rails on M1 and M2, straps on M5 at a pitch of 5.4 um, and pairs of straps on M6 at a pitch of 10.8 um, which are the tile's supply pins. Between the M6 pairs the tile keeps horizontal corridors free of its own shapes, by routing blockages, except a band of 2.4 um beside each pair for its own M6 wiring. The corridors cover 51.1% of the tile's height, above the 40% that the top needs to carry the link buses east to west over the tiles, and the tile's abstract obstructs M6 only where the tile draws.

The top's wires in these corridors couple to the tile's M5 and M6 wires, and neither level's own extraction contains that coupling. The tile's setup is therefore closed with grounded wires on every free corridor track, and its hold with the corridors empty, and the top's crossing wires are extracted with the tile's M5 and M6 shapes present.

Port budgets
------------

The top's budgets are the specification's: 450 ps of input delay on ``trk_*`` from the link receivers, 550 ps of output delay on ``cand_*`` to the serializer, and 4 ns on ``apb_*``, with 0 ps minimum for hold. Every budget counts from the mean clock arrival at the registers. The top's 450 ps on the links end at its link registers. The tile's link budget dates from a plan without them, in which the top's 450 ps and its routing reached the tile pins, and it still holds, since a link register now drives each tile pin across at most 215 um of the top (sectors 4 and 9, from the channel east of the keep-out).

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Budget
     - Reason
   * - ``trk_valid``, ``trk_word``
     - 750 ps input, 0 ps minimum
     - 450 ps outside the top and up to 300 ps of top routing
   * - ``trk_window``, ``cfg_*``, ``rst_n``
     - 600 ps input, 0 ps minimum
     - driven by registers of the top, across the die
   * - ``cand_*``
     - 500 ps output, 0 ps minimum
     - to the transport register beside the ranking logic
   * - scan ports
     - 4 ns in ``shift``
     - shift runs at 10 ns

The top builds its clock tree to the tiles' internal registers with the insertion delay of the tile's Liberty view, so that both levels share one mean clock arrival, and the paths from the link registers into the tiles' input registers see the same clock at both ends.

The clock enters on the south edge at x = 119 um and feeds two trees. The top's own registers get theirs from the tree builder, with the tiles' clock pins disconnected. The tree builder leaves its far leaves late, at the west edge up to 100 ps after the mean at SS, so delay cells ahead of each early leaf buffer bring its registers up to the 90th percentile of the arrivals at SS. The tiles' tree is drawn by the flow from the floorplan, because the tree builder took only 2 of the 16 tile clock pins as sinks. A spine runs in the south strip under the south band, a trunk climbs the column channel nearest the tiles' mean clock pin (x = 238.3 um), and a spine runs in the channel under each further band. SLVT repeaters stand at most 80 um apart on these runs, and each tile has a leaf buffer just below its clock pin. A tile pin that lies more than 50 ps ahead of the latest at SS gets further stages of the same repeater ahead of its leaf, alternately at the leaf and up to 80 um along the channel, so that the padding is repeater and wire in the proportion of the tree and follows it at every corner. Delay cells then bring every tile pin within 10 ps of the latest at SS. Delay cells ahead of whichever root is early then bring the tiles' registers, counted with the insertion delay of the tile's Liberty view, within 8 ps of the mean arrival at the top's registers at SS.

The trees are balanced with estimated clock wires, and the detour stages' wires read about a quarter more capacitance once routed. The ECO therefore balances them again with the extracted wires. A tile pin that lies more than 12 ps from the tiles' mean at SS or FF loses the pad cell that brings it closest, or takes a BUFx2 ahead of its leaf when it is early, and delay cells ahead of the early root then bring the two trees' means within 8 ps at SS again.

Top floorplan
-------------

The top is derived from the tile outline of 61.56 x 123.12 um. The keep-out is a square of the tile's area, 87.16 um on a side. Its centre lies a quarter of the die width from the west edge, and west of it each lower band holds one tile, so the centre sits at the west margin of 4 um, plus a tile, an 8 um channel, a 2 um halo and half the keep-out, 119.14 um from the west edge. Four times that gives the die width, 476.71 um on the placement grid. The height is a 20 um south strip for the control block, three bands of one tile height with two 8 um channels between them, and a 4 um margin at the north, 409.86 um on the grid. The die is 476.71 x 409.86 um, with an aspect ratio of 1.16.

At a third of the height the keep-out, centred at (119.18, 136.62) um, spans the south and the middle band. Each of these bands holds one tile west of the keep-out and four east of it, sectors 0 to 4 and 5 to 9 from west to east, and the north band holds sectors 10 to 15. Each tile origin stands on a grid of 0.432 um across and 0.192 um up, the least common multiple of the site width and the track pitches of M4, M5 and M6, so that every tile pin lies on one of the top's routing tracks. The channels between tiles are therefore 8.0 to 8.4 um, and 9.7 um at most next to the keep-out. The ranking logic and the output registers stand in the east strip, 33.5 um wide beside the lower bands and 63.0 um beside the north band, and the sequencer, the APB registers and the counters in the south strip below the keep-out, beside the APB pins.

The keep-out holds no cells, no standard-cell rows and no shapes on M1 to M5. The rows of the top are cut around it, a placement blockage covers it, and routing blockages close M1 to M5 over it, while M6 and M7 cross it. The 1,569 link pins stand on the west edge in sector order, alternating between M4 and M6 at 0.096 um, with each band's sectors beside their band. The candidate pins are on the east edge, and the APB, clock, reset and scan pins on the south edge on M5 and M7, each tile's scan pins below that tile.

Each link word and valid bit runs from its west pin to a link register and on to its tile pin. The sector 4 and 9 links pass the keep-out to reach the farthest tiles of their bands, and sector 15 crosses the north band. The register stands in the channel nearest the middle of its run, at the height of its tile pin, and every other channel on the way, and the hole beside the keep-out where a row lies at that height, holds a repeater. The runs of the bands' first tiles (sectors 0, 5 and 10) end at the west margin, whose 4 um carry the wires to those tiles' pins, so their registers stand in the channel or strip below each of these tiles, within 16 um of its west edge. Each band's configuration copy, with the inverters that it drives, stands in the channel or strip below its band at the mean x of the band's tiles, because the global placer drew all three copies to the shadow in the south strip.

The top's grid has rails on M1 and M2, straps on M5 and M6 over its own rows, M6 straps only outside the tiles' corridors, M7 straps 0.544 um wide at 5.4 um that also join the tiles' M6 supply pins, and an M8 and M9 mesh of 1.6 um straps at 10 um that carries the supply pins of the block. Signals route on M2 to M7.
