First sign-off run of the routed tile
=====================================

The two-seed tile was taken through the clock tree, routing, fill and GDS by the stage scripts ``cts``, ``route`` and ``final`` with a hold margin of 10 ps, and ``signoff run signoff/tiv_tile.toml -j 4`` then ran every check on ``build/tiv_tile/final.odb`` and ``final.gds``. The hold margin has since been raised to 14 ps, so a rebuild from the committed scripts gives a slightly different database. These figures are therefore those of that first routed tile and stand until the next run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
     - Other
   * - clock tree (flow, estimated wires)
     - +5.6 ps
     - +24.7 ps, +6.1 ps
     - insertion 247.7 ps at SS, 919 hold buffers
   * - global route, before repair
     - -28.4 ps (accumulate loop)
     - +22.4 ps, +4.3 ps
     - no overflow
   * - global route, repaired
     - +0.1 ps
     - +25.7 ps, +9.8 ps
     - accumulate loop +42.9 ps
   * - detailed route
     -
     -
     - 0 violations, 40 minutes on 4 threads
   * - sign-off, extracted
     - +13.5 ps
     - +17.9 ps, +6.8 ps
     - setup worst into the picker, from the buffer's pT

Sign-off's verdict was SIGNOFF FAIL on two items. ``structure`` listed the constant output ``cand_rank[1]`` (two seeds need one bit of rank) and seven unread inputs (``test_mode`` and the quality bits of both link words). These are by design and now stand under ``[[allow]]`` with their reasons. ``record`` failed because ``runs/signoff.csv`` did not exist yet. Every other check passed: bench, coverage (100% of lines and branches), mutants (29 of 30 and 19 of 20), gate-level simulation from three random starts and from all ones, equivalence, the comparison with the RTL (53 of 10,062 points on 20,000 random cycles), crossings, placement, grid, routing, power, IR drop, DRC, LVS and every timing check in ``func`` and ``shift`` at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area, utilization
     - 30,537, 4,116.0 um2, 57.8%
   * - clock latency, skew, port skew, clock slew
     - 230.9 ps, 37.7 ps, 21.5 ps, 35.5 ps
   * - power on the workload at TT
     - 3.16 mW (leakage 0.06 mW)
   * - static IR drop
     - 0.287% on VDD, 0.287% on VSS, against the tile's 0.5%
   * - DRC
     - 0 markers beyond the 10,582 in rules that stock blocks break too; the deck ran on 36 of the die's 91 windows
   * - wire length
     - 145.6 mm, 620 um of it on M6

ASAP7 has no LVS deck, so sign-off traced the GDS's metal to the cells' pins and extracted no devices. The power figure rests on activity without cell delays, so glitch power is left out.

Rebuild with the committed scripts
----------------------------------

The tile was then rebuilt from synthesis with the committed stage scripts and a hold margin of 14 ps, including the ECO stage, and sign-off ran every check again on ``final.odb`` and ``final.gds``. All checks passed except ``record``, since ``runs/signoff.csv`` has no row yet, so the verdict is still SIGNOFF FAIL. Setup was +14.4 ps at SS, hold +17.4 ps at SS and +8.3 ps at FF, static IR drop 0.284%, 30,915 placed cells of 4,143.4 um2 at 58.2% utilization, DRC and router violations 0. The accumulate loop had 76.0 ps of slack after extraction. In a scratch run with grounded wires on all 978 free M6 corridor tracks (review case P3), setup fell to +13.6 ps and the loop to +73.5 ps. That loading is not yet a stage of the flow.

Recorded run
------------

``signoff run signoff/tiv_tile.toml --record -j 4`` then ran on the same database with the stronger cases and testbench stimulus of the next commit (the boundary case for the veto threshold at large slopes, exact seed counts after core reset pulses at every slot cycle, a strong home seed on every invalid lane). It ended with SIGNOFF PASS: 26 checks passed, and frozen, macros, antenna, rebuilt, levels, goals, faults and record had nothing to judge, the last because it wrote the 14 figures of ``runs/signoff.csv``. The run took 20 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (FF)
     - +14.4 ps, +8.3 ps
   * - power on the workload at TT
     - 3.00 mW
   * - mutants
     - 29 of 30 (bar 85%), 19 of 20 in control logic (bar 70%)
   * - coverage
     - passed (at least 90% of lines and branches)

The two surviving mutants are in the window tracking of ``tiv_cone_sum`` (``any_window`` stuck at 1 in the low-half select, and ``window_seen & ~sum_first`` stuck at 0), where the window of a crossing is one contiguous run of cycles, so the two cases these mutants change do not occur at the tile's pins.
