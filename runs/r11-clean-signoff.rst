Sign-off rebuilt from a clean checkout, and the top's ECO mended
================================================================

``make signoff`` ran on a fresh clone of commit 6677cc9 with an empty ``build/``: both levels rebuilt from the RTL to GDS, ``signoff run`` at each level, and the own checks. It is the first whole run of the target. The ECO probes below ran on the routed top of r10, and the mended ECO round on the routed top of this run.

The run
-------

The target now runs its steps as a graph (``make -k -j 8`` over steps that each leave a log, a status and their start and end times in ``build/signoff/make``): the tile's flow first, then the tile's sign-off and own checks beside the top's flow, then the top's sign-off (drc at 12 jobs) beside its own checks. The whole run took 3 hours 35 minutes, with 4 threads a stage and 12 for the top's detailed route:

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - tile-flow (synthesis to GDS, views, ECO, picture)
     - 04:10:36, 05:11:51
     - passed; the tile's GDS is byte for byte the one of r10
   * - tile-signoff
     - 05:11:51, 05:27:11
     - SIGNOFF PASS tiv_tile: 27 passed
   * - scan-sim, reset-xsim, check-slvt, check-floorplan, corridor-loading
     - 05:11:51, 05:12:32
     - all passed (8 chains shifted, SLVT 12.72%, corridor-loaded setup +13.6 ps and accumulate loop +73.5 ps)
   * - top-flow (synthesis to GDS, picture, hand-off views)
     - 05:11:51, 07:10:23
     - passed; detailed route 81.5 minutes, peak 28.2 GB
   * - bump-sources
     - 07:10:23, 07:10:26
     - passed: the rebuilt grid gives the committed bump file
   * - top-signoff
     - 07:10:26, 07:45:10
     - SIGNOFF FAIL tiv_top: 26 passed; failed: drc (a stale pending row, below); open: slack, clocks, electrical
   * - top-scan-sim, top-check-slvt, top-check-floorplan
     - 07:10:23, 07:12:23
     - all passed (4 chains of 1,603, 1,603, 1,603 and 134 flops; SLVT 12.04%)
   * - flat-timing
     - 07:10:23, 07:30:19
     - failed, as listed below
   * - summary
     -
     - 12 passed, 2 failed

The top's flow
--------------

Synthesis and placement are those of r10, and the constraints those of commit bdf4707. The global route stage read before and after its repair::

    global_route:          setup configuration to tiles   1488 endpoints  WNS  -75.7 ps
    global_route_repaired: setup SS: WNS -76.1 ps, TNS -2387.7 ps
    global_route_repaired: hold FF: WNS -31.6 ps, TNS -1754.1 ps
    global_route_repaired: overflow 0

against -122.9 ps and -28.1 ps in r10, whose run had the scan outputs' 500 ps budget. The detailed route ended with 0 violations after 8 passes::

    passes 0 to 7: 12346, 2335, 2040, 134, 4, 1, 1, 0 violations
    cpu time = 12:59:33, elapsed time = 01:21:31, peak = 28184.88 (MB)

The routed top before its ECO, extracted in the ECO's own extraction session (the scripts of commit 5b33299) read::

    eco_start: setup top registers and outputs     10188 endpoints  WNS    -44.0 ps  TNS      -64.7 ps  failing 2
    eco_start: hold top registers and outputs     10179 endpoints  WNS    -29.2 ps  TNS     -927.9 ps  failing 152
    eco_start: setup link words to tiles            1472 endpoints  WNS      6.8 ps  TNS        0.0 ps  failing 0
    eco_start: hold link words to tiles            1472 endpoints  WNS    -42.6 ps  TNS    -2874.4 ps  failing 181
    eco_start: setup configuration to tiles         1488 endpoints  WNS    -24.1 ps  TNS      -84.7 ps  failing 8
    eco_start: hold reset to tiles                   16 endpoints  WNS     -6.0 ps  TNS       -8.9 ps  failing 2

Sign-off of the top
-------------------

The top's sign-off ran on the routed database (the final views are taken from it, since the ECO round of r10 did not converge)::

    OPEN  slack        28 of 36 items passed
        fail setup/func/SS: -0.024144 ns, u_config_shadow.cfg_r_iso2[9]$_SDFF_PN0_/QN to g_sector[15].u_tile/cfg_r_iso2[9]; 8 of 13066 endpoints miss, by 0.08472 ns in all
        fail output_setup/func/SS: -0.043835 ns, g_sector[10].u_tile/scan_out[0] to tile_scan_out[80]; 2 of 296 endpoints miss, by 0.06439 ns in all
        fail hold/func/SS: -0.02708 ns, tile_scan_in[19] to g_sector[2].u_tile/scan_in[3]; 49 of 13061 endpoints miss
        fail hold/func/FF: -0.043144 ns, trk_word[976] to g_sector[10].u_tile/trk_word[16]; 335 of 13061 endpoints miss, by 4.103 ns in all
        (the same hold items in shift, and at TT)
    OPEN  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk: 0.058301 ns (at most 0.0499), u_status_counters.link_valid[31]$_SDFF_PN0_/CLK at 0.5776, mean 0.5193; 3 of 161 port registers over
        fail slew/func/TT: 175.37 ps (at most 60), u_status_counters.found_vetoed[9]$_SDFF_PN0_/CLK; 224 of 4947 pins over
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 19 pins over; worst place17552/A 0.3599 ns (at most 0.32), _18154_/Y 0.35 ns (at most 0.32)
        fail slew/func/FF: 9 pins over; worst _21418_/A2 0.3318 ns (at most 0.32), _21447_/B1 0.3316 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row tiv_top:drc: remove the row
        note: the deck ran on 394 of the die's 1968 windows; --seed draws others
        note: 437148 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  lock, size, placement, structure, design, equiv, parasitics, bench, corners, grid, crossings, coverage, macros, gatesim,
          rtl, power, exceptions, constrained, lvs, sdc, ir, routing, mutants, levels, goals, record
    SIGNOFF FAIL tiv_top (not signed off): 26 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

drc ran to its end for the first time, in 35 minutes at 12 jobs (one window takes about a minute alone and 0.46 GB), and found no marker in a rule that it judges. The via rules that r10 counted (V2.M3 to V7.M8 AUX.2, LIG.S.4-5, M4.S.5 and others) are among the rules that stock blocks break too, which the command lists and does not judge. The markers of judged rules in r10's 107 windows (GCUT.AUX.1, M4.W.5, M2.A.1 and a few more) all lay in the 0.6 um margin that each window is cut with, outside the window itself, which the command does not count. The only failure is the pending row for drc, which is now removed; drc passes.

The clock slew at TT: the worst pin, ``u_status_counters.found_vetoed[9]``, hangs on one net with nine leaf buffers of the registers' tree. The net is driven by ``wire27838``, a buffer 60 um south of the tree buffer ``clkbuf_5_4__f_clk_regs``, and the leaf buffers on it lie 100 to 150 um south of that tree buffer. The buffer, and the register on that net, are already in the registers' tree session's database (``register_tree.odb``), so the tree builder's own repair of its clock nets (``-repair_clock_nets``) put them there. Why the tree's fifth level reaches so far is not yet found.

The top's figures of this run: setup -43.8 ps at SS, hold -43.1 ps at FF, cell area 6,380.6 um2, wire length 1,098,400 um, 61.5 mW, 26,732 timed endpoints. With the drc row removed from ``signoff/pending``, the top's sign-off ran again with ``--record`` on the same layout and views, from commit 4f858e5 (``signoff run signoff/tiv_top.toml -j 11 --record``, 40 minutes beside the ECO below), and wrote these figures to ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1859 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tiv_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

Flat timing on the rebuilt netlists and SPEF (``build/own_checks/flat/summary.txt``)::

    func SS:  setup WNS -92.7 ps (227 endpoints), hold WNS -8.0 ps (13)
              accumulate loop +78.5 to +78.6 ps in each of the 16 instances
              link setup g_sector[4] -61.1 ps, g_sector[9] -78.3 ps   (R13)
    func FF:  setup +114.1 ps, hold WNS -29.2 ps (195 endpoints)
              link hold: sectors 10 and 11 -21.1 and -2.4 ps   (R8)
    shift SS: setup +831.0 ps, hold WNS -4.0 ps (2)
    shift FF: setup +917.3 ps, hold WNS -29.9 ps (101 endpoints)
              link hold: sectors 10 and 11 -29.9 and -11.2 ps

The other own checks passed at both levels (table above).

Placed cells by kind (R14), from the flow's cell reports::

    place:                  logic 17767 (flops 4947, clock gates 58), port buffers 2032, clock buffers 0,   repeaters 10296 (6908 in channels), SLVT 9.6%
    cts:                    logic 17767 (flops 4947, clock gates 58), port buffers 2032, clock buffers 853, repeaters 16629 (9091 in channels), SLVT 11.6%
    global route, repaired: logic 17767 (flops 4947, clock gates 58), port buffers 2032, clock buffers 853, repeaters 17413 (9434 in channels), SLVT 12.0%
ECO: cause of the top's non-converging route
---------------------------------------------

The top's ECO stage of r10 reached 1,278,430 markers at 70% of its router's first pass. Each probe below ran the router on the routed top of r10 (``route.odb``) with ``-droute_end_iter 1`` on 4 or 7 threads, and read the first pass's count at 10%:

.. list-table::
   :header-rows: 1

   * - Probe
     - First pass at 10%
   * - the routed database as read, nothing changed
     - 51 markers
   * - fill and decap taken out and placed again
     - 51 markers
   * - the tree's non-default rules taken off
     - 0 markers
   * - the whole ECO round, with the global route stage's layers and adjustments set for the incremental global route
     - 211,053 markers (1,711,462 at the end of the pass, then a crash after 1,022 ``checkConnectivity break`` errors on nets that the round had not touched)
   * - the whole ECO round as above, with the parasitics read from a SPEF written in an earlier session instead of extracted in this one
     - 1,094 markers (3,622 at 60%, where it was stopped for the sign-off run's route)

The guides of the 37,840 nets that kept their wires were the same as those of the routed database (compared net by net); only the 3,322 nets without wires had new ones. The cause is the extraction in the ECO's own session: it leaves the wires in memory without the router's patches (the stage already wrote its database before extracting for that reason), and the router then read every dropped patch as a marker. The tile's ECO reads the SPEF of its views, written in another session, and never met it.

The top's ECO now reads ``route.spef``, which ``make top-eco`` writes first in a session of its own that writes no database (``flow/scripts/top_extract.tcl``), and sets the global route stage's layers and adjustments before its incremental global route.

The mended round on the routed top of this run (``make top-eco`` with the scripts of commit 5b33299, on 4 threads, beside the sign-off runs) read the ``eco_start`` figures above, resized 31 cells and inserted 205 hold buffers for 839 endpoints; 1,565 cells were new, resized or moved and 2,805 nets were to be routed again. The router's first attempt stopped on a pin without an access point (DRT-1231, on ``u_candidate_store.g_sector[6].g_rank[1].entry_payload[13]$_DFF_P_/SE``), and the round destroyed that net's wires and routed again (FLW-0077)::

    first pass:  Completing 10% with 1056 violations ... 80% with 4739 ... Number of violations = 5541   (44 minutes)
    second pass: Completing 10% with 4716 violations, 20% with 4672, 30% with 4272

It was stopped there, since it could not end before this record was written; the ECO round has therefore not yet finished a run at the top, and its figures after repair are not known. It now runs on the route's 12 threads.
