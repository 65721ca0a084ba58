Runs
====

Each row is a run that decided something. Setup and hold are the worst slack at SS and FF in the stage reached, from the flow's reports or, where stated, from sign-off. Records give the paths and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - r01
     - 68d648d
     - tile, three seeds
     - synthesis, timed before placement
     - +101.3 ps
     - 0
     -
     -
     -
     - 3,992 um2
   * - r02
     - c0e49ff
     - tile, three seeds
     - placement
     - +46.9 ps
     - 0
     -
     -
     -
     - 5,204.6 um2
   * - r02
     - 5359a04
     - tile, two seeds
     - placement
     - +15.5 ps
     - 0
     -
     -
     -
     - 3,991.2 um2
   * - r04
     - 712ffc4
     - tile, two seeds
     - routed, whole sign-off run
     - +13.5 ps
     - 0
     - +6.8 ps (FF)
     - 0
     - 0
     - 4,116.0 um2
   * - r05
     - 5359a04
     - top, three-seed tile views
     - placement
     - -218.5 ps
     - -3,398.9 ps
     -
     -
     -
     - 2,839 um2 of logic
   * - r05
     - 846acc3
     - top, two-seed tile
     - placement
     - -236.7 ps
     - -1,161.8 ps
     -
     -
     -
     - 2,798 um2 of logic
   * - r05
     - ef9654e
     - top, two-seed tile
     - placement
     - 0.0 ps (links -67.7 ps)
     - 0 (links -629.3 ps)
     -
     -
     -
     - 3,168 um2 of logic
   * - r07
     - 60873a6
     - top, routed tile views
     - placement
     - -52.4 ps (links -40.9 ps)
     - -52.4 ps (links -99.9 ps)
     -
     -
     -
     - 3,168 um2 of logic
   * - r08
     - 7f2b06e
     - tile, corridors loaded
     - routed, own check
     - +13.6 ps
     - 0
     -
     -
     -
     - 4,143.4 um2
   * - r09
     - 35cbff3
     - tile, rebuilt on a new machine
     - routed, whole sign-off run
     - +14.4 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - 4,143.4 um2
   * - r09
     - 35cbff3
     - top
     - global route, repaired
     - -132.5 ps
     - -4,411.1 ps
     - -28.5 ps (FF)
     - 0
     -
     -
   * - r09
     - 35cbff3
     - top
     - detailed route, stopped after three passes
     -
     -
     -
     - 0
     - 10,668
     -
   * - r10
     - 3b02361
     - tile, on the RTL of the freeze
     - routed, whole sign-off run
     - +14.4 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - 4,143.4 um2
   * - r10
     - c4507cb
     - top
     - global route, repaired
     - -122.9 ps
     - -3,628.5 ps
     - -28.1 ps (FF)
     - 0
     -
     -
   * - r10
     - c4507cb
     - top
     - detailed route, 14 passes
     - -51.2 ps (extracted)
     - -411.2 ps
     - -32.3 ps (FF)
     - 0
     - 0
     -
   * - r10
     - bdf4707
     - top
     - routed, sign-off without drc
     - -50.4 ps
     - -409.4 ps
     - -32.8 ps (FF)
     - 0
     - not completed
     - 6,317.1 um2
   * - r11
     - 6677cc9
     - tile, ``make signoff`` from a clean checkout
     - routed, whole sign-off run
     - +14.4 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - 4,143.4 um2
   * - r11
     - 6677cc9
     - top, ``make signoff`` from a clean checkout
     - global route, repaired
     - -76.1 ps
     - -2,387.7 ps
     - -31.6 ps (FF)
     - 0
     -
     -
   * - r11
     - 6677cc9
     - top, ``make signoff`` from a clean checkout
     - routed, whole sign-off run
     - -43.8 ps
     - -149.1 ps
     - -43.1 ps (FF)
     - 0
     - 0 judged
     - 6,380.6 um2
   * - r11
     - 4f858e5
     - top, the same layout, sign-off with ``--record``
     - routed, whole sign-off run, SIGNOFF OPEN
     - -43.8 ps
     - -149.1 ps
     - -43.1 ps (FF)
     - 0
     - 0 judged
     - 6,380.6 um2
   * - r12
     - 3f0a177
     - top, ECO stage on the routed top of r11
     - ECO routed, 1,110 violations left
     - -3.8 ps
     - -9.4 ps
     - +1.4 ps (FF)
     -
     - 1,110
     -
   * - r12
     - 3f0a177 and the register-tree change
     - top, from the placed top of r11, registers moved to leaf buffers
     - routed
     - -112.3 ps (global route, repaired)
     - -2,136.6 ps
     - -17.4 ps (FF, global route)
     - 0
     - 1
     -
   * - r13
     - bbf7dfd, views of e3a7dd5
     - top from synthesis, link registers, gated scan outputs, derated tile views
     - global route, repaired
     - -10.3 ps
     - -52.5 ps
     - -22.7 ps (FF)
     - 0
     -
     -
   * - r13
     - bbf7dfd, views of e3a7dd5
     - top, detailed route, figures with the flow's own extraction
     - routed
     - -44.4 ps
     - -878.5 ps
     - -40.2 ps (FF), -39.7 ps (SS)
     - 0
     - 1
     -
   * - r13
     - bbf7dfd, views of e3a7dd5
     - top, ECO stage on the routed top of r13
     - ECO routed, 5,580 violations left
     - -91.8 ps
     - -2,553.8 ps
     - -23.5 ps (FF)
     -
     - 5,580
     -
   * - r14
     - e3a30fe
     - tile rebuilt from synthesis, whole sign-off run with --record
     - routed, signed off
     - +14.4 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - 4,143.4 um2
   * - r14
     - f02692d RTL, earlier tile views (A)
     - top, tiles' clock padding by repeater stages
     - clock tree and hold repair
     - -286.0 ps
     - -8,239.9 ps
     - +3.4 ps (FF)
     -
     -
     -
   * - r14
     - f02692d RTL, views of 901704b (B)
     - top, tile views with an 80 ps input edge
     - clock tree and hold repair
     - -141.4 ps
     - -2,805.1 ps
     - +6.6 ps (FF)
     -
     -
     -
   * - r14
     - B's placement, flow of faa1b2a (C)
     - top, registers' leaves balanced, hold by gathered delay cells
     - clock tree and hold repair
     - -133.7 ps (configuration)
     - -1,155.0 ps
     - +1.2 ps (FF)
     -
     -
     -
   * - r14
     - f02692d RTL, views of 901704b (B)
     - top, global route of B, repaired
     - global route, repaired
     - -283.6 ps (configuration)
     - -8,194.0 ps
     - -32.6 ps (FF)
     - 0
     -
     -
   * - r14
     - B's stitched database, flow of 0f014f8 (D)
     - top, configuration copies placed below their bands
     - clock tree and hold repair
     - -7.9 ps
     - -23.0 ps
     - +1.8 ps (FF)
     -
     -
     -
   * - r14
     - B's stitched database, flow of 0f014f8 (D)
     - top, global route of D, repaired
     - global route, repaired
     - -11.1 ps
     - -28.2 ps
     - -11.6 ps (FF), -8.7 ps (SS)
     - 0
     -
     -
   * - r15
     - 80e0d18, D of r14 routed
     - top, detailed route of D
     - detailed route, final views from the routed database (estimated wires)
     - -11.1 ps
     - -28.4 ps
     - -16.2 ps (FF), -8.5 ps (SS)
     -
     - 0 routing violations
     -
   * - r16
     - aadfa71, ECO on r15
     - top, ECO round on the routed database
     - ECO detailed route, not converged
     - -159.1 ps (after the route, over unfinished wiring)
     -
     - -15.9 ps (FF), -27.4 ps (SS)
     -
     - 9,290 routing violations
     -
   * - r17
     - f2fcfae, D's floorplan and grid
     - top, placed for routability
     - global route, repaired; detailed route stopped in its second pass
     - -12.3 ps
     - -200.5 ps
     - -9.2 ps (FF), -4.1 ps (SS)
     - 0
     -
     -
   * - r18
     - 605231b, D's floorplan and grid
     - top, calibrated estimates
     - global route, repaired
     - -17.7 ps
     - -264.7 ps
     - -8.5 ps (FF), -2.2 ps (SS)
     - 0
     -
     -
   * - r18
     - 26f51ce, r18's global route
     - top, calibrated estimates, tile views with early twins
     - detailed route, extracted, sign-off's timing check before the ECO
     - -64.6 ps
     - -7,866.2 ps
     - -28.4 ps (FF), -24.8 ps (SS)
     - 0
     - 0 router markers
     -
   * - r19
     - 31f8d7d, r18's routed top (run C)
     - top, ECO with estimated edits
     - ECO routed, final views, sign-off's timing check
     - -45.8 ps
     - -2,728.8 ps
     - -2.0 ps (SS), +1.1 ps (FF)
     - 0
     - 0 router markers; one net without wire
     -
   * - r20
     - 771f905, tile rebuilt on a new machine
     - tile, two seeds
     - routed, whole sign-off run
     - +14.4 ps
     - 0
     - +8.3 ps (FF)
     - 0
     - 0
     - 4,143.4 um2
   * - r20
     - 771f905, the mended RTL of cd01b88
     - top
     - global route, repaired
     - -15.6 ps
     - -102.0 ps
     - -13.7 ps (FF), -5.1 ps (SS)
     - 0
     -
     - 3,943.3 um2 of logic
   * - r21
     - 08f4225 (ECO), 4febe86 (second route, final), the mended RTL of cd01b88
     - top
     - routed, ECO, second route of its markers; sign-off's timing
     - -41.2 ps
     - -2,124.0 ps
     - +2.8 ps (FF), +9.5 ps (SS)
     - 0
     - 0 routing markers
     - 3,948.7 um2 of logic
