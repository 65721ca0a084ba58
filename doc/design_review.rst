Design review
=============

The plan was reviewed before design work by engineers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan against the requirements added the cases P1 to P3. Each row gives the failing case, its severity, the fix and the test or run that covers it. Testbench runs are named by their plusargs (``test=NAME``), and layout runs by their record in ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sort key of {empty, z0, index} orders a negative z0 after positive ones, so a seed at z0 = +2 with ``DZ`` = 10 sees a non-contiguous window and the snapshot difference counts a far track.
     - serious
     - Key {empty, ~z0[9], z0[8:0], index}.
     - ``test=review`` (R1 crossings), ``test=workload``
   * - R2
     - After a 16-word crossing, a 10-word crossing leaves old z0 and pT in entries 10 to 15, which would enter the cone sums.
     - serious
     - Valid bits cleared at every window start, and every lane gates its tests with the valid bit.
     - ``test=review`` (R2 crossings), ``test=boundary``
   * - R3
     - A tag taken from the saturating crossings counter reads 0xFF after 107 s, and reading it at output time is two crossings off.
     - serious
     - An 8-bit wrapping tag of its own, latched at slot cycle 0 and carried with the crossing.
     - ``test=workload`` (300 crossings, every tag checked)
   * - R4
     - Gated registers with a synchronous reset stay closed during reset and are never reset.
     - serious
     - The clock-gate wrapper forces its enable while the domain's reset is active.
     - ``test=reset_core``, ``test=reset_apb``, four-state reset simulation
   * - R5
     - An APB reset alone clears ``CTRL.ENABLE`` and stops the engine, against the earlier text.
     - serious
     - The specification states the drain and the idle state that follows.
     - ``test=reset_apb``
   * - R6
     - Disabling during an input window gives a partial crossing that is sent as twelve plausible words.
     - serious
     - The enable is read once a slot, in slot cycle 24, so each crossing is whole or absent.
     - ``test=enable_phases``
   * - R7
     - A window derived from ``trk_bx_start`` reaches the farthest tile a cycle after the first words, and a combinational path does not fit.
     - serious
     - The sequencer locks on one pulse, starts on the next and drives the window a cycle ahead from its own count.
     - ``test=reset_core``, ``test=sequence``, placed timing of ``trk_window``
   * - R8
     - A top tree that clocks the tile registers 85 ps after its own leaves about -75 ps of hold at FF on the link bits of tiles 0, 5 and 10.
     - serious
     - The top's tree is built to the tiles' internal registers using the insertion delay of the tile Liberty, and the tile is closed with 0 ps minimum input delay.
     - Flat timing at FF on every link path and the top's clocks check (to be run after routing)
   * - R9
     - Ranking at two layers a cycle and twelve single-word output cycles leave a latency margin of 1 to 3 cycles.
     - serious
     - Two output words a cycle.
     - ``test=workload`` (``FIGURE latency_cycles``)
   * - R10
     - 32-bit counters saturate within a second at full load.
     - minor
     - 48-bit counters read as register pairs from a snapshot.
     - ``test=apb``, ``test=workload``
   * - R11
     - Ranking by the seed's pT and by SIG give different orders.
     - minor
     - The ranking key is SIG.
     - ``test=review`` (R11 crossing)
   * - R12
     - The ``pclk`` side cannot see the core reset, so counter reads during ``rst_n`` cannot fail.
     - minor
     - A synchronizer carries the core reset state into ``pclk``.
     - ``test=reset_core``, sign-off's crossings check
   * - R13
     - 200 ps of top routing is too short for the sector 4 and 9 links, which cross the keep-out.
     - minor
     - 300 ps for the top and 750 ps of input delay for the tile.
     - Flat timing of the sector 4 and 9 link paths (to be run after routing)
   * - R14
     - Port buffers and a repeater in every channel take about half the top's cell estimate.
     - minor
     - A repeater in every second channel, counted apart from the logic.
     - The top's placed cell count by kind in its run record
   * - R15
     - A grid fed over all its straps reads about 0.2%, while bumps at 50 um on thin M9 read up to 2.7%.
     - minor
     - 0.5% for the tile and 2.5% for the top, with the bumps as the top's sources.
     - Sign-off's ir check at both levels (to be run after routing)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With an overlap and isolation radius of 0.4 and a signal radius of 0.1, a seed at local phi 0.15 in sector 4 is vetoed by a track at 0.35. Its overlap copy in sector 3 sits at 0.543 without that track, so a picker that takes any track sends it as a survivor.
     - serious
     - The picker takes only tracks whose local phi lies in the home range [-``PICK_PHI``, ``PICK_PHI``), which the track finder agrees to. Overlap copies count only in the cone sums.
     - ``test=review`` (overlap crossing), ``test=boundary`` (home range edges)
   * - P2
     - A configuration write that meets the shadow copy after a core reset, or follows the enabling write by 20 ns, can be copied as a mixture of old and new bits while APB reads back the new value.
     - serious
     - Configuration writes are refused with ``apb_pslverr`` while ``CTRL.ENABLE`` is 1, so the registers are stable whenever the synchronized enable can start a copy.
     - ``test=apb`` (refused write), ``test=reset_core``
   * - P3
     - The tile is extracted without the top's M6 wires that run through its corridors, so neither level's parasitics contain their coupling, and the accumulate loop could pass in every instance and fail under the link buses.
     - serious
     - Setup of the tile is extracted with grounded M6 wires on every free corridor track, and hold also with the corridors empty. The top's crossing wires are extracted with the tile's M5 and M6 shapes present.
     - Corridor-loaded extraction of the tile in the flat timing run (to be run after routing)

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Case worked through the change
     - Severity
     - Outcome
     - Covered by
   * - C1
     - The ranking inserts four keys a cycle into a sorted list of twelve instead of a sorting network. With ``SEEDS`` = 2 the list needs eight insertion steps, and the crossing leaves 45 cycles after its first word. With four seeds it needs twelve steps and 56 cycles, still under the bound of 60. Keys are unique, since they carry sector and seed rank, so equal SIG resolves as the specification orders it.
     - none found
     - Kept. It saves about 15,000 cells of the top.
     - ``test=workload`` (``FIGURE latency_cycles``), ``test=boundary`` (ties in SIG)
   * - C2
     - The tile keeps word l of slot cycle c in buffer entry 2c + l rather than packing valid words. Packing and this layout give the same order of the valid words, so every tie of the picker and the sorter resolves alike, and a crossing with gaps in its window gives the model's result.
     - none found
     - Kept. It removes the write pointer and the packing multiplexers.
     - ``test=boundary`` (ties in pT and z0), ``test=review`` (R2)

Review of the link register stage
---------------------------------

Flat timing of the routed top read the sector 4 and 9 links at -61.1 and -78.3 ps at SS (record r11), so every link word and valid bit is now registered once in the top, with a window copy for each sector and a configuration copy for each band. The changed plan was reviewed by an engineer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The link registers hang on the top's register tree and the tiles' input registers on the tiles' tree, which share only the clock port and are balanced at SS. At FF a register in the channel beside its tile (sector 11) has about 8 ps of hold margin before any skew between the trees, against derates on the whole unshared latency.
     - moderate
     - The plan no longer claims the same clock at both ends. Hold is repaired at both corners before routing, and a common trunk for both trees is the open clock-structure item.
     - Flat timing, link hold table of each sector at SS and FF (record r13)
   * - L2
     - The word counters could take the valid bits after the link registers, a cycle late, and then count words of the last reset cycle or of slot 7 wrongly.
     - moderate
     - First the counters kept the valid bits and the window at the ports. Routed, that port path missed setup by 44.4 ps with the flow's extraction (``trk_valid[30]`` into ``u_status_counters.link_valid[30]``, record r13), since it crosses from the north end of the west edge to the south strip. The counters now take the valid bits from the link registers, which sample the ports in the same cycle as the counters' port registers did, keep their own registered window beside them, and mask the first cycle after a reset with a register that leaves reset with them, where the link registers, which have no reset, still hold the last reset cycle's valid bits. The counts are the same in every cycle.
     - ``test=sequence``, ``test=reset_core`` (exact counter reads)
   * - L3
     - A link register of sector 4 or 9 stands in the channel east of the keep-out, 213 um from its tile pins, more than half its run.
     - minor
     - Wording corrected. The tile's 750 ps link budget covers it.
     - Flat timing, link setup table (record r13)
   * - L4
     - A band copy of the configuration that loads only after a shadow load would keep old values, or unknowns after power-up, through a core reset.
     - minor
     - The copy's clock gate is forced open during the core reset, so it follows the shadow's reset values. The plan states it.
     - ``test=reset_core``, reset-state simulation
   * - L5
     - The 1,536 link word registers clock every cycle, though words arrive only in 8 of 25 slot cycles.
     - minor
     - Open. Gating them with the window would put a clock-gate enable from the sequencer on every sector across the die.
     - none
   * - L6
     - The tiles' clock spine in the channel between the lower bands crosses the keep-out with 91 um between repeater sites, more than the 80 um of the plan.
     - minor
     - Open, with the clock-structure item. The longer wire is stated in the plan.
     - none

Changes during closure
----------------------

Each change below was made at the cause that a layout run showed. The cases were worked through against the requirements and the plan before the change went into the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Case worked through the change
     - Severity
     - Outcome
     - Covered by
   * - K1
     - After stitching, every scan output carried its chain's last flop in operation, where the interface states 0, and ``tile_scan_out[80]`` missed its 300 ps budget in ``func`` (record r11).
     - moderate
     - The tiles' scan outputs are gated with ``scan_en`` in the RTL and the top's own at stitching, so each is 0 in operation.
     - ``test=*`` (random scan inputs in every run, every scan output checked at 0), scan shift simulation of the top
   * - K2
     - Operation ignores the scan inputs, yet ``func`` timed them into the first flop of each chain (-92.7 ps flat, record r11).
     - minor
     - A false path from ``scan_in`` and ``tile_scan_in`` in ``func``, with its reason in the constraints. ``shift`` still checks their hold, which is repaired with the exception lifted.
     - ``test=*`` (results equal the model with random scan inputs), sign-off's ``exceptions`` check
   * - K3
     - The tile's views took their input checks from ``write_timing_model``, which leaves out the derates of the tile's own paths (up to 18 ps at SS), and a single check value taken with a 10 ps edge, while the top brought up to 166 ps to some pins (record r13).
     - moderate
     - The views take the checks again from derated timing, setup with an 80 ps edge at every input, which each input pin states as its ``max_transition``, and hold with a 10 ps edge.
     - View-accuracy check and sign-off's ``electrical`` check at the top, neither yet run on a top with these views
   * - K4
     - The tiles' clock pins were equalized at SS with delay cells, which scale with the corner about twice as much as the tree's repeaters and wires, so the padded tiles came 44.5 ps early at FF and the far tiles 25.2 ps late (record r13).
     - moderate
     - Pins more than 50 ps early take further stages of the tree's own repeater and wire before any delay cell.
     - Clock tree report of the tree stage (record r14); the clock-skew check has not run on a routed top with this tree
   * - K5
     - The tree builder left the registers at the west edge up to 100 ps after the mean, and port budgets count from the mean, so hold repair strung up to 15 buffers on a link port, which legalization scattered along the west margin (-141.4 ps of setup after the tree, record r14).
     - moderate
     - Delay cells ahead of the early leaves bring each leaf to the 90th percentile of the arrivals at SS. Hold repair may use the delay cells, and each hold buffer moves to the cell that its chain feeds.
     - Tree stage report (record r14, -7.9 ps of setup and hold met after the tree)
   * - K6
     - The global placer drew the three configuration copies to the shadow in the south strip, so the north band's copy reached sector 15 over 816 ps (record r14).
     - moderate
     - Each copy stands below its band with the inverters that it drives, and the buffers on either side are rebuilt by repair.
     - Placement and tree stage reports (record r14, +212.3 ps after the tree)
   * - K7
     - The detour stages ahead of the first band's tiles drive about 60 um of wire each, which reads a quarter more capacitance routed than estimated, so at global route sector 0 came 38.8 ps later at SS than after the tree, +51.9 ps from the top's mean (record r14, D).
     - moderate
     - The ECO trims each tile pin with the extracted wires before it balances the trees' roots, by taking out a pad cell or adding a BUFx2 ahead of the leaf.
     - ECO log and the clock-skew check on the ECO's database, not yet run; on D's global route the trim took the pins to within 16.1 ps of their mean (record r15)
   * - K8
     - The ranking logic stood at up to 20 signal pins/um2 in the east strip while the strip as a whole was at a cell density of 0.20, and the first tiles' link registers and the configuration copies filled their rows to 0.99 (record r15).
     - moderate
     - Global placement at a density of 0.50 with two sites of padding a side, a site each side of every combinational cell at legalization, and wider rows for the link registers and the configuration copies. The padding is recorded in the database, so that a database placed without it is legalized without it.
     - ``make top-pin-density`` at placement and global route (record r17, worst bin 14.0 pins/um2, none over 15); the detailed route's time did not change, which is open
   * - K9
     - The ECO's root balancing moved the registers' mean by 86 ps at SS, while the port budgets still counted from the clock arrival at the register chosen when the constraints were read (record r16).
     - moderate
     - The ECO reads the constraints again after balancing and reports the stage before its repair. The budgets count from a register of the registers' tree, which moves with it, so the repair did not change.
     - ECO of r15 in record r17 (the same 458 hold endpoints as r16)
   * - K10
     - The estimates before detailed routing read the registers' tree 52 ps slower and the tiles 60 ps earlier against it than the extraction, so the trees were balanced on arrivals 50 to 60 ps off and the ECO had to mend that on the routed database (records r15 and r17).
     - major
     - Per-layer RC from the extraction, wire RC for placement and a factor of 0.88 on the derates of the registers' tree before detailed routing.
     - Timing of r15's global route against its extraction (record r17); r18 routed and extracted: the registers' mean within 10 ps of its estimate at SS and FF, setup 47 ps worse than estimated inside the ranking block (record r18)
   * - K11
     - In shift ``scan_en`` holds the test enable of every clock gate at 1, and OpenSTA then passes only the falling edge through the kit's ICG, so the project's own shift analyses left the registers behind the gates unclocked and the flow never repaired hold on the scan chain hops into them (-86.8 ps at SS without wires, record r17).
     - major
     - The own shift sessions and the shift pass of the hold repair leave the gates' enables free, which only adds paths. Flat timing fails when a register clock pin lacks either edge.
     - Flat timing's ``register clocks`` result (seen to fail with the enables held), ``make top-view-accuracy`` in shift, and the hold repair on r17's global route (record r17); no stage has run the repair's shift pass yet
   * - K12
     - The tile's views gave each clocked output one arc with its latest path's delay, which the top also took for hold, so hold from the tiles' candidate and scan outputs read up to 15.8 ps optimistic at SS (records r17 and r18).
     - moderate
     - The tile's views add an early twin of each clock-to-output arc, less the spread to the earliest path, as the top's hand-off views do.
     - Tile views of commit 1faaea2 and the tile's sign-off with them (SIGNOFF PASS tiv_tile, 28 passed); sign-off's timing of r18 with them (record r18); ``make view-accuracy`` on r18 before its ECO: hold of every class within 5.6 ps of flat timing at SS and FF (record r19)
   * - K13
     - The ECO's trim of the tiles' clock pins ran inside the incremental global route, where ``remove_buffers`` stopped with GRT-0703 on sector 4's pad (record r18); its root balancing, taking a trial delay cell out again, reads the tiles 16 ps later than before the trial.
     - major
     - The trim runs ahead of the incremental global route and the nets of each changed cell are routed again (commit 7be9944). The balancing predicts a cell's shift from the extracted delay cell in the trees and takes no trial cell out (commit 31f8d7d).
     - ECO of r18 (record r18): the trim completes; ECO runs A and C of record r19: 0 balancing cells, the top's mean stays at its extracted 586.3 ps at SS
   * - K14
     - The ECO's resizer timed every net that it edited without wire (EST-0027, no source of estimates beside the routed SPEF), and the hold buffers ahead of the link ports' routed port buffers were moved on to the link registers, so that its first converged route read setup -248.5 ps and 564 ps of slew at SS (record r19, run A).
     - major
     - The round sets the placement estimate as the source for edited nets, which keeps every other net's extracted parasitics (probed on the routed tile), gathers hold buffers only through the cells that it added, and keeps buffers in its setup repair, whose buffer removal stopped with GRT-0703 inside the incremental global route (commit 31f8d7d).
     - ECO run C of record r19
   * - K15
     - The tile's views read the candidate outputs of sectors 3, 5 and 14 up to 23.1 ps optimistic against flat timing at FF (20.7 ps at SS): the tile's output buffer stands away from its pin, and the view cannot carry the 0.87 kOhm of tile wire in series with the top's long net to its first repeater (record r19).
     - major
     - Open: the tile's output buffers placed at their pins, or the views' output pins limited in capacitance so that the top buffers at the pin.
     - ``make view-accuracy`` fails on the candidates class (record r19)
   * - K16
     - After the ECO of r18 the net from sector 14's clock trim cell to its leaf had no wire: the trim made it ahead of the incremental global route, which takes only the nets that change after its start, and the detailed router left the unguided net unrouted without a marker (record r19).
     - serious
     - The trim adds its cells inside the incremental global route and takes pad cells out ahead of it; a net still without wire when that route starts is marked by a move of its driver one site and back; a round that leaves such a net after its detailed route routes it once more and then stops (commit 5640eed).
     - ECO of r21: 7 nets without wire marked, none left; sign-off's parasitics check passes at SS, TT and FF (record r21)
   * - K17
     - The hold repair's shift pass read the shift constraints inside the stage's session, and the operation constraints read after it never set ``test_mode`` back, so the rest of the tree and global route stages timed with the reset synchronizers bypassed, and the gates' enables kept don't-care values, under which the tree stage's constraint check found 65 unconstrained endpoints (record r20).
     - moderate
     - The pass takes the case analysis of ``test_mode`` and ``scan_en`` off before the operation constraints are read again, and the tree stage's constraints are checked on its written database in a session of their own (commit 771f905).
     - The tree stage of r20: its own check passes with 132 endpoints, all reached only from the scan inputs (record r20)

   * - K18
     - The ECO round's detailed route of r21 stopped on a pin without access point, and its second route, over the first one's wires, held 668 markers through its last 40 passes (record r21).
     - serious
     - A stage of its own takes the wires off every signal net that the markers name and routes the ECO's database again on its kept global routes; the final views come from it (commit 4febe86).
     - r21: 323 nets routed again, 0 markers after 22 passes; the final GDS passes the stream check (record r21)
   * - K19
     - The top's final stage wrote its database after extracting parasitics, which drops the router's patches, so sign-off's routing check read about 50,000 markers on r21's first final database where the router counted 668 (record r21).
     - serious
     - The final stage writes its database, DEF and netlist before the extraction (commit 4febe86).
     - Sign-off's routing check on r21's final views (record r21)
   * - K20
     - The tiles' views time their scan inputs against clk whatever their scan enable, so sign-off read the tiles' scan inputs, a false path in operation, as 128 asynchronous crossings without an entry (record r21).
     - moderate
     - They are listed as a static crossing in operation, with the testbench's random scan inputs as the reason (commit 4febe86).
     - Sign-off's crossing check on r21's final views passes, 9 of 9 items

Defects found at the ports after layout
---------------------------------------

The three defects below were shown at the ports of ``tiv_top`` on the RTL of commit 61a769c with inputs that the chapter on ports and registers allows, and were mended at commit cd01b88. Each test fails on the RTL before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The sequencer left arming only on a pulse and did not read the enable there, and a running sequencer read it only in slot cycle 24. An ``ENABLE`` cleared while it armed (by software, or by the APB reset, which also left ``CTRL.ENABLE`` and the configuration at their old values until its first ``pclk`` edge), or cleared and set again between two slot cycles 24, went unseen, so every crossing after ``ENABLE`` was set again used the configuration copied before.
     - serious
     - An arming sequencer reads the enable in every cycle and returns to idle at 0. A running one processes the next crossing only if the enable has read 1 in every cycle since the previous decision, so any 0 of ``ENABLE`` makes the shadow load again before the next crossing.
     - ``test=reset_armed``, ``test=enable_pulse``, ``test=reset_both``, ``test=enable_phases``
   * - D2
     - The status counters leave the core reset one edge after the domain, with their registered copy of it, and a register that masked what it took for the last reset cycle hid the first cycle after the reset, so up to 32 valid bits of that cycle were neither accepted nor dropped.
     - moderate
     - The mask is removed. The counters' own reset clears the bits of the last reset cycle, which the link registers pass on in the first cycle after it. The other blocks on the registered reset show no effect at the ports.
     - ``test=reset_core`` (the bits of one cycle at the second, third and fourth edge after a release: 0, 32 and 32 words), and every core reset release of the bench, which counts the links from the first cycle after the reset
   * - D3
     - The core reset cleared the snapshot two ``clk`` edges after ``rst_n`` fell, while ``pclk`` refused counter reads only two to three of its own edges later, so a counter read could load a torn value with ``apb_pslverr`` 0.
     - serious
     - The snapshot and its handshake take no core reset, so the snapshot changes only inside the handshake. The core reset sets a mark that reaches ``pclk`` through a synchronizer, and counter reads return 0 under it until a copy taken wholly after the reset completes.
     - ``make snapshot-read-sim`` (23 unstable reads on the RTL before the mend, none after), and its ``[[fault]]`` entry
