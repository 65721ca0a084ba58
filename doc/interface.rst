Ports and registers
===================

The engine receives the tracks of one bunch crossing on sixteen sector links, decides for each sector which seed tracks are isolated tau candidates, and sends the twelve best candidates of the crossing to the global trigger. This chapter gives what is seen at the ports and registers of ``tiv_top`` and of the sector tile ``tiv_tile``. The arithmetic of a crossing is given in the chapter on the datapath of the plan, and the reference model in ``model/`` computes it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.002 GHz in operation (0.998 ns), 100 MHz in scan shift. Rising edge.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. Rising edge.
   * - ``presetn``
     - Reset of the ``pclk`` domain, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - ``test_mode``
     - 0 in operation. At 1 the reset synchronizers are bypassed, so the raw reset ports drive the domain resets.
   * - ``scan_en``
     - 0 in operation. At 1 the scan chains shift and every clock gate is open.

Scan chains are stitched after placement. In operation the scan inputs are ignored and the scan outputs are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_in``, ``scan_out``
     - 4
     - the four chains of the top's own registers
   * - ``tile_scan_in``, ``tile_scan_out``
     - 128
     - chain c of tile k at bit 8k + c

A domain is in reset from the assertion of its reset port until the second rising edge of its clock after the release. In the ``clk`` domain this is called the core reset, in the ``pclk`` domain the APB reset.

Track links
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``trk_bx_start``
     - 1
     - High for one cycle at slot cycle 0 of each bunch crossing, every 25 cycles.
   * - ``trk_valid``
     - 32
     - Bit 2s+l qualifies word l of sector s in this cycle.
   * - ``trk_word``
     - 1536
     - Word 2s+l in bits 48(2s+l)+47 to 48(2s+l).

Each bunch crossing occupies a slot of 25 ``clk`` cycles, numbered 0 to 24, and slot cycle 0 is the cycle in which ``trk_bx_start`` is high. The words of a crossing arrive in slot cycles 0 to 7, at most two per sector and cycle, so a sector carries at most 16 words. A track word has the following fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 47:34
     - pT
     - unsigned, 0.25 GeV
   * - 33:23
     - eta
     - signed, 2\ :sup:`-8`
   * - 22:13
     - local phi
     - signed, 2\ :sup:`-8` rad, relative to the sector centre
   * - 12:3
     - z0
     - signed, 0.3 mm
   * - 2:0
     - quality
     - carried, not used by the engine

Only words whose ``trk_valid`` bit is set are stored. Within a cycle word 0 precedes word 1, so the words of a crossing are ordered by slot cycle and then by word. This order breaks every tie inside a tile. The tile keeps word l of slot cycle c in buffer entry 2c + l, so the buffer index follows the same order.

The upstream track finder sends each track to its home sector and copies it to the neighbouring sector when it lies within the overlap. The home copy carries a local phi in the range [-``PICK_PHI``, ``PICK_PHI``), and every overlap copy carries a local phi outside that range. This agreement decides the home of a track at a sector boundary, where rounding alone cannot.

A word is accepted when its ``trk_valid`` bit is set in slot cycles 0 to 7 of a processed crossing (see the crossing sequence below). Every other set ``trk_valid`` bit, in slot cycles 8 to 24, in a crossing that is not processed, or while the engine is disabled, is dropped and counted in ``WORDS_DROPPED``. While the core reset is active the links are ignored and nothing is counted.

Candidate output
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``cand_valid``
     - 1
     - High on the six output cycles of each processed crossing.
   * - ``cand_first``
     - 1
     - High on the first of the six cycles.
   * - ``cand_word``
     - 128
     - Two output words. Bits 63:0 carry rank 2k and bits 127:64 rank 2k+1 on output cycle k.

Every processed crossing gives exactly twelve output words, two a cycle on six consecutive cycles, ranked from 0 (the best) to 11. Crossings leave in the order in which they arrived. While ``cand_valid`` is low, ``cand_first`` and every bit of ``cand_word`` are 0. From the first ``clk`` edge after ``rst_n`` falls until the core reset ends, ``cand_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - valid
     - 1 for a candidate, 0 for an empty rank
   * - 62:59
     - sector
     - sector of the tile that found the seed
   * - 58:57
     - seed rank
     - 0 for the tile's highest-pT seed
   * - 56:39
     - SIG
     - signal-cone pT sum, unsigned, 0.25 GeV
   * - 38:28
     - eta
     - of the seed track
   * - 27:18
     - phi
     - local phi of the seed track
   * - 17:8
     - z0
     - of the seed track
   * - 7:0
     - tag
     - crossing tag

Candidates are ranked by SIG, the higher first. Equal SIG goes to the lower sector, and then to the lower seed rank. A crossing with fewer than twelve candidates fills the remaining ranks with empty words, in which bits 63:8 are 0 and bits 7:0 hold the tag.

The tag is an 8-bit counter that the core reset clears. It is latched at slot cycle 0 of every processed crossing, travels with that crossing, and then advances by one, wrapping from 255 to 0. The first crossing processed after a core reset therefore has tag 0.

APB slave
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``apb_psel``
     - 1
     - in
   * - ``apb_penable``
     - 1
     - in
   * - ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``
     - 1
     - out
   * - ``apb_pslverr``
     - 1
     - out

The slave follows APB3 and is clocked by ``pclk``. Outside the APB reset ``apb_pready`` is 1, so every transfer completes in its first access cycle. While the APB reset is active ``apb_pready`` is 0, and a transfer that is under way waits and completes normally after the reset, with the register values after reset.

``apb_prdata`` and ``apb_pslverr`` are valid in the access cycle. A transfer completes with ``apb_pslverr`` set, read data 0 and no effect in these cases:

* an address with ``apb_paddr[1:0]`` not 0, or no register at the address
* a write to a read-only register
* a write to a configuration register while ``CTRL.ENABLE`` is 1
* a write to ``SNAP`` while ``STATUS.SNAP_BUSY`` or ``STATUS.CORE_RESET`` is 1
* a read of a counter register while ``STATUS.SNAP_BUSY`` or ``STATUS.CORE_RESET`` is 1

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5449560S
     - Identification. Bits 3:0 give ``SEEDS``.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``.
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - Bit 0 ``IDLE``, bit 1 ``SNAP_BUSY``, bit 2 ``CORE_RESET``.
   * - 0x00C
     - ``SNAP``
     - WO
     - 0
     - A write with bit 0 set takes a snapshot of the counters. Reads return 0.
   * - 0x010
     - ``SEED_PT_MIN``
     - RW, configuration
     - 40
     - Bits 13:0. A seed needs pT above this value.
   * - 0x014
     - ``R_SIG2``
     - RW, configuration
     - 655
     - Bits 16:0. Squared signal radius.
   * - 0x018
     - ``R_ISO2``
     - RW, configuration
     - 10486
     - Bits 16:0. Squared isolation radius.
   * - 0x01C
     - ``DZ``
     - RW, configuration
     - 10
     - Bits 9:0. Half-width of the z0 window.
   * - 0x020
     - ``VETO_A``
     - RW, configuration
     - 8
     - Bits 17:0. Veto offset.
   * - 0x024
     - ``VETO_B``
     - RW, configuration
     - 2
     - Bits 7:0. Veto slope in sixteenths.
   * - 0x028
     - ``PICK_PHI``
     - RW, configuration
     - 50
     - Bits 8:0. Half-width of the home range of local phi.
   * - 0x040, 0x044
     - ``CROSSINGS``
     - RO, counter
     - 0
     - Crossings processed.
   * - 0x048, 0x04C
     - ``WORDS_ACCEPTED``
     - RO, counter
     - 0
     - Track words accepted.
   * - 0x050, 0x054
     - ``WORDS_DROPPED``
     - RO, counter
     - 0
     - Track words dropped.
   * - 0x058, 0x05C
     - ``SEEDS_FOUND``
     - RO, counter
     - 0
     - Seeds picked, over all tiles.
   * - 0x060, 0x064
     - ``SEEDS_VETOED``
     - RO, counter
     - 0
     - Seeds vetoed, over all tiles.
   * - 0x068, 0x06C
     - ``CANDIDATES_SENT``
     - RO, counter
     - 0
     - Output words with the valid bit set.
   * - 0x070, 0x074
     - ``SEQ_ERRORS``
     - RO, counter
     - 0
     - ``trk_bx_start`` pulses at a phase other than slot cycle 0.

Unused bits read as 0 and ignore writes. In ``ID`` the digit S is ``SEEDS``, so the value is 0x54495603 with three seeds.

Each counter is 48 bits wide and saturates at 2\ :sup:`48`-1. The lower address of a pair reads bits 31:0 and the higher one bits 47:32 in its bits 15:0. Both read the snapshot, never the live count, so the two halves of a pair always belong together. A write to ``SNAP`` sets ``STATUS.SNAP_BUSY``, copies all seven live counters into the snapshot in one ``clk`` cycle, and clears ``SNAP_BUSY`` when the copy has been acknowledged back into ``pclk``, within 8 ``pclk`` cycles. The core reset clears the counters, and counter reads return 0 from the core reset until a ``SNAP`` after it completes. The snapshot itself changes only while ``SNAP_BUSY`` is 1, so a counter read that is not refused never sees it change. The APB reset leaves the counters and the snapshot unchanged. A word or a sequence error is counted within 8 ``clk`` cycles after its cycle at the ports, and a crossing, its seeds and its candidates within 64 ``clk`` cycles after its slot cycle 0. An APB reset that interrupts a snapshot ends the request. ``STATUS.SNAP_BUSY`` can then read 1 for up to three ``pclk`` cycles after the reset ends, and counter reads and ``SNAP`` writes are refused while it does. A ``SNAP`` written within 8 ``pclk`` cycles after that reset can complete on the copy that the interrupted request took.

``STATUS.IDLE`` is 1 when the sequencer is idle and no crossing is in flight. ``STATUS.CORE_RESET`` is the core reset state carried into ``pclk`` by a synchronizer. ``STATUS`` itself is always readable. All three bits lag the ``clk`` domain by up to three ``pclk`` cycles.

Configuration registers can be written only while ``CTRL.ENABLE`` is 0. The sequencer copies them into a ``clk``-domain shadow when it starts, and the tiles only ever see the shadow. Software therefore writes the configuration first and sets ``CTRL.ENABLE`` last. To change it, software clears ``ENABLE``, waits for ``STATUS.IDLE``, writes the configuration and sets ``ENABLE`` again.

Crossing sequence
-----------------

The sequencer is in one of three states: idle, arming and running. The core reset puts it into idle without a slot phase. ``CTRL.ENABLE`` reaches the sequencer through a two-stage synchronizer. A running sequencer decides in slot cycle 24 whether the crossing of the next slot is processed, so each crossing is processed whole or not at all.

* Idle. Without a slot phase the sequencer reads the enable in every cycle, otherwise in slot cycle 24. When it reads 1, it copies the configuration into the shadow and arms.
* Arming. The sequencer reads the enable in every cycle, and at 0 it returns to idle, keeping its slot phase if it has one. Otherwise the next ``trk_bx_start`` pulse, in whatever phase it comes, sets the slot phase, which counts freely from then on. It is never counted as a sequence error. The crossing of that pulse is not processed and its words are dropped, because the window of the first crossing is driven a cycle ahead of its words. The sequencer then runs. A pulse in the ``clk`` cycle in which the sequencer reads the enable as 1 is the arming pulse. Idle without a slot phase, it reads 1 from the third or fourth ``clk`` cycle after the ``pclk`` edge that completes the ``ENABLE`` write, and from the first or second cycle after a core reset ends.
* Running. The sequencer reads the enable in every cycle. In slot cycle 24 the crossing of the following slot is processed if the enable reads 1 there and has read 1 in every cycle since the sequencer began to run or since the previous slot cycle 24. Otherwise it is not, and the sequencer returns to idle while the crossings already in flight finish and are sent. Any 0 of ``ENABLE`` therefore takes the sequencer back to idle, and the configuration is copied again before the next crossing is processed, however briefly ``ENABLE`` was cleared.

A processed crossing has its window open in slot cycles 0 to 7, its tag latched in slot cycle 0 and ``CROSSINGS`` incremented. While the sequencer is idle with a slot phase, or running, a ``trk_bx_start`` pulse in any slot cycle other than 0 is counted in ``SEQ_ERRORS`` and moves nothing. A missing pulse is not an error. Pulses before a slot phase exists are ignored. Every cycle in which ``trk_bx_start`` is high counts as a pulse.

Resets in operation
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset alone
     - Crossings in flight are lost and ``cand_valid`` stays low. Links are ignored. The counters, the tag and the shadow are cleared, counter reads return 0 until the next ``SNAP``, and the sequencer is idle without a slot phase. APB keeps working: counter reads and ``SNAP`` writes are refused, other registers behave normally. When the reset ends with ``CTRL.ENABLE`` at 1, the sequencer copies the configuration, arms at the next pulse and processes the crossing of the pulse after that.
   * - APB reset alone
     - All APB registers take their reset values at the first ``pclk`` edge after ``presetn`` falls, so ``CTRL.ENABLE`` is 0. The engine finishes the crossings in flight, sends them, and stays idle until software sets ``ENABLE`` again. An arming sequencer returns to idle, and a running one at its next slot cycle 24, also when ``ENABLE`` is set again before it. When it reads ``ENABLE`` at 1 after that, it copies the configuration registers as they are then. The counters, the snapshot and the shadow keep their values. Transfers wait while the reset is active.
   * - Both resets
     - Both outcomes above.

An APB access in the first cycles after a core reset ends, or while it begins, can see ``STATUS.CORE_RESET`` at either value, because that bit lags by up to three ``pclk`` cycles. A counter read in that interval returns either an error, or data from the snapshot before or after the reset. Outside those three cycles every outcome above is exact.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write while ``CTRL.ENABLE`` is 1
     - Refused with ``apb_pslverr``. The register keeps its value.
   * - ``SNAP`` write while a snapshot is in progress
     - Refused with ``apb_pslverr``. The snapshot in progress completes.
   * - ``SNAP`` write during the core reset
     - Refused with ``apb_pslverr``.
   * - Counter read during a snapshot
     - Refused with ``apb_pslverr`` and zero data.
   * - Core reset while ``STATUS.SNAP_BUSY`` is 1
     - The snapshot holds 0 or the counts of a cycle after the reset, and ``SNAP_BUSY`` clears within 8 ``pclk`` cycles after the reset ends.
   * - ``ENABLE`` cleared or set in any slot cycle
     - The synchronized level in slot cycle 24, and in every cycle since the previous one, decides the next crossing, which is processed whole or not at all. Which crossing is the first or last one processed depends on the synchronizer delay and may differ by one.
   * - ``trk_bx_start`` at another phase while running
     - Counted in ``SEQ_ERRORS``. The slot phase, the window and the output are unchanged.
   * - Words in slot cycles 8 to 24
     - Dropped and counted. They never reach a buffer.
   * - Events in one cycle that increment one counter
     - All are counted. ``WORDS_ACCEPTED`` and ``WORDS_DROPPED`` add every word of the cycle.
   * - A counter at 2\ :sup:`48`-1
     - Stays there.

Sector tile
-----------

The tile ``tiv_tile`` serves one sector. The top connects sector k to tile k.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, synchronous to ``clk``, from a register of the top.
   * - ``trk_valid``
     - 2
     - in
     - Word qualifiers of the sector.
   * - ``trk_word``
     - 96
     - in
     - Word l in bits 48l+47 to 48l.
   * - ``trk_window``
     - 1
     - in
     - High in slot cycles 0 to 7 of a processed crossing, at the tile pins in the same cycle as the words.
   * - ``cfg_seed_pt_min``
     - 14
     - in
     - Shadow of ``SEED_PT_MIN``.
   * - ``cfg_r_sig2``
     - 17
     - in
     - Shadow of ``R_SIG2``.
   * - ``cfg_r_iso2``
     - 17
     - in
     - Shadow of ``R_ISO2``.
   * - ``cfg_dz``
     - 10
     - in
     - Shadow of ``DZ``.
   * - ``cfg_veto_a``
     - 18
     - in
     - Shadow of ``VETO_A``.
   * - ``cfg_veto_b``
     - 8
     - in
     - Shadow of ``VETO_B``.
   * - ``cfg_pick_phi``
     - 9
     - in
     - Shadow of ``PICK_PHI``.
   * - ``test_mode``
     - 1
     - in
     - As at the top.
   * - ``scan_en``
     - 1
     - in
     - As at the top.
   * - ``scan_in``
     - 8
     - in
     - Scan chain inputs.
   * - ``scan_out``
     - 8
     - out
     - Scan chain outputs.
   * - ``cand_valid``
     - 1
     - out
     - High on the ``SEEDS`` slot cycles of each processed crossing.
   * - ``cand_present``
     - 1
     - out
     - A seed was picked for this slot.
   * - ``cand_vetoed``
     - 1
     - out
     - The seed is vetoed.
   * - ``cand_rank``
     - 2
     - out
     - Seed rank, equal to the slot number.
   * - ``cand_sig``
     - 18
     - out
     - SIG of the seed.
   * - ``cand_eta``
     - 11
     - out
     - eta of the seed track.
   * - ``cand_phi``
     - 10
     - out
     - Local phi of the seed track.
   * - ``cand_z0``
     - 10
     - out
     - z0 of the seed track.

The tile registers ``trk_valid``, ``trk_word``, ``trk_window`` and ``cfg_*`` at its pins. A crossing's window opens when ``trk_window`` is high and was low in the previous cycle. The tile then rewrites all sixteen buffer entries, with their valid bits, from the words of that cycle and the seven that follow. When the window closes, the crossing is processed and its ``SEEDS`` candidate slots leave on consecutive cycles in seed order, slot s carrying seed rank s. When ``cand_valid`` is low, or ``cand_present`` is low, every other ``cand_*`` output is 0. When ``cand_present`` is high and ``cand_vetoed`` is low the candidate survives. The tile latency is fixed: slot 0 leaves ``TILE_LATENCY`` cycles after the first window cycle at the pins, where ``TILE_LATENCY`` is a constant of the package. The configuration pins must be stable from the first window cycle of a crossing until its last slot, which the shadow of the top guarantees.

The tile's ``rst_n`` clears its control state, so ``cand_valid`` is low during and after the reset until a window has been processed. Words and windows are ignored while ``rst_n`` is low.
