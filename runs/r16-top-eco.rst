ECO round on the routed top
===========================

The ECO stage ran once on the routed top of r15 (``make top-eco`` with the flow of commit aadfa71, 12 threads, 8,699 s), reading the extracted parasitics of that layout. Its database and views are in the working build only. It was not signed off, and the final views were not taken from it.

Causes and changes
------------------

**Root balancing.** The first attempt balanced the two trees at SS alone with BUFx4 delay cells of about 24 ps each. The gap went +76.1, +59.3, +35.1, +11.1 and then -12.8 ps, and swung between +11 and -13 ps until the limit of 16 cells stopped the stage (FLW-0128). Balanced at SS, the tiles' registers also read +12.2 to +35.8 ps after the top's mean at FF. The stage now adds cells while the worst offset of any tile's registers at SS or FF falls, and takes out the one that raises it:

.. code-block:: text

   tiles' registers ... at most 84.2 ps, after 0 delay cells
   tiles' registers ... at most 24.5 ps, after 4 delay cells
   tiles' registers ... at most 35.6 ps, after 5 delay cells  (taken out)
   eco_balanced: SS: tile registers from -24.7 ps to -4.9 ps of the mean
   eco_balanced: FF: tile registers from -1.9 ps to +21.7 ps of the mean

The trim of the tiles' clock pins ahead of it took three pad cells out and added five BUFx2, leaving the pins within 12.5 ps of their own mean at SS and FF.

**Hold of the scan inputs.** With the exception lifted, operation's setup budget of the scan inputs left no room for delay, and sector 2's first scan input stayed at -10.0 ps. That pass now leaves setup from the scan inputs out, since shift gives them 6 ns. Sector 2's scan input then met the margin (seven buffers).

**Gathering.** The gathering of hold buffers moved the 5,513 routed ones too, and the lock that keeps unchanged cells in place held them on top of the cells that they feed: 5,135 overlaps stopped the stage. Only the round's new buffers now move.

Results
-------

Before routing, the round read the same figures as sign-off's timing on r15 (setup -64.0 ps at SS, hold -34.9 ps at FF). Slew repair with a 10% margin inserted 391 buffers in 450 nets, setup repair reached +0.8 ps by resizing 27 cells, and hold repair inserted 435 buffers.

.. list-table:: ECO stage report, extracted after its route
   :header-rows: 1

   * - Group
     - Before the round
     - After the route
   * - setup, top registers and outputs (SS)
     - -64.0 ps
     - -159.1 ps
   * - hold, top registers and outputs (FF / SS)
     - -34.9 / -33.1 ps
     - -15.9 / -27.4 ps
   * - link words into the tiles, setup / hold
     - +97.9 / -34.9 ps
     - +61.0 / +22.2 ps
   * - worst slew to its limit
     - -62.1 ps
     - -149.0 ps
   * - routing violations
     - 0
     - 9,290

The incremental detailed route did not converge. Its first pass over the die read 19,439 violations in 37 minutes, where the full route of r15 read 17,091, and the router stalled at about 9,300 from its fourth pass to its 64th (4,459 shorts, 1,986 end-of-line keep-outs, 1,564 cut spacing, mostly on M2, M3 and M6). The first attempt of the route also stopped once on a pin without an access point (DRT-1231, a scan enable pin of the candidate store), and the stage routed that net again. The timing after the route is read over unfinished wiring and does not judge the repair; the link groups show the root balancing and the hold repair at work.

Not done
--------

The violations were not located beyond their types and layers. The cause of the slow and stalling detailed route of this layout (about 100 minutes for r13's top, 5.2 hours for r15's) is not found, and the next layout run has to remove it before an ECO can land. Sign-off, flat timing and the own checks did not run on the ECO's database.
