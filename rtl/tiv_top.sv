module tiv_top
  import tiv_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pclk,
  input  logic                              presetn,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,
  input  logic [SECTORS*8-1:0]              tile_scan_in,
  output logic [SECTORS*8-1:0]              tile_scan_out,
  input  logic                              trk_bx_start,
  input  logic [SECTORS*LINKS-1:0]          trk_valid,
  input  logic [SECTORS*LINKS*WORD_BITS-1:0] trk_word,
  output logic                              cand_valid,
  output logic                              cand_first,
  output logic [2*OUT_BITS-1:0]             cand_word,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr
);

  localparam int COUNTERS = 7;
  localparam int BANDS = 3;

  // a workload of a few hundred crossings carries into the high half of the word counters
  localparam int COUNTER_LOW_BITS = 16;
  localparam int PAYLOAD_BITS = ETA_BITS + PHI_BITS + Z0_BITS;
  localparam int KEY_BITS = 1 + SUM_BITS + 4 + RANK_BITS;

  // one registered copy of the core reset for each tile, which also serves its sector's flags in the transport,
  // and one for each other clk block of the top
  localparam int RST_APB       = SECTORS;
  localparam int RST_SEQUENCER = SECTORS + 1;
  localparam int RST_SHADOW    = SECTORS + 2;
  localparam int RST_QUEUE     = SECTORS + 3;
  localparam int RST_COUNTERS  = SECTORS + 4;
  localparam int RST_SNAPSHOT  = SECTORS + 5;
  localparam int RST_STORE     = SECTORS + 6;
  localparam int RST_RANKING   = SECTORS + 7;
  localparam int RST_COPIES    = SECTORS + 8;

  logic core_rst_n;
  logic apb_rst_n;
  logic [RST_COPIES-1:0] block_rst_n;

  logic ctrl_enable;
  logic [PT_BITS-1:0] seed_pt_min;
  logic [D2_BITS-1:0] r_sig2;
  logic [D2_BITS-1:0] r_iso2;
  logic [Z0_BITS-1:0] dz;
  logic [SUM_BITS-1:0] veto_a;
  logic [VETO_B_BITS-1:0] veto_b;
  logic [PICK_PHI_BITS-1:0] pick_phi;
  logic [PT_BITS-1:0] cfg_seed_pt_min;
  logic [D2_BITS-1:0] cfg_r_sig2;
  logic [D2_BITS-1:0] cfg_r_iso2;
  logic [Z0_BITS-1:0] cfg_dz;
  logic [SUM_BITS-1:0] cfg_veto_a;
  logic [VETO_B_BITS-1:0] cfg_veto_b;
  logic [PICK_PHI_BITS-1:0] cfg_pick_phi;

  logic [BANDS-1:0][PT_BITS-1:0] band_seed_pt_min;
  logic [BANDS-1:0][D2_BITS-1:0] band_r_sig2;
  logic [BANDS-1:0][D2_BITS-1:0] band_r_iso2;
  logic [BANDS-1:0][Z0_BITS-1:0] band_dz;
  logic [BANDS-1:0][SUM_BITS-1:0] band_veto_a;
  logic [BANDS-1:0][VETO_B_BITS-1:0] band_veto_b;
  logic [BANDS-1:0][PICK_PHI_BITS-1:0] band_pick_phi;

  logic trk_window;
  logic [SECTORS-1:0][LINKS-1:0] link_valid;
  logic [SECTORS-1:0][LINKS*WORD_BITS-1:0] link_word;
  logic [SECTORS-1:0] link_window;
  logic shadow_load;
  logic crossing_start;
  logic sequence_error;
  logic core_idle;
  logic queue_empty;
  logic [TAG_BITS-1:0] tag;
  logic tag_pop;

  logic snap_request;
  logic snap_busy;
  logic snapshot_cleared;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] count;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] snapshot;

  logic [SECTORS-1:0] tile_valid;
  logic [SECTORS-1:0] tile_present;
  logic [SECTORS-1:0] tile_vetoed;
  logic [SECTORS-1:0][SUM_BITS-1:0] tile_sig;
  logic [SECTORS-1:0][ETA_BITS-1:0] tile_eta;
  logic [SECTORS-1:0][PHI_BITS-1:0] tile_phi;
  logic [SECTORS-1:0][Z0_BITS-1:0] tile_z0;

  // the store takes each slot's rank from its position in the run, so cand_rank is not read
  logic [SECTORS-1:0][RANK_BITS-1:0] tile_rank_unused;


  logic [SECTORS-1:0] valid;
  logic [SECTORS-1:0] present;
  logic [SECTORS-1:0] vetoed;
  logic [SECTORS-1:0][SUM_BITS-1:0] sig;
  logic [SECTORS-1:0][ETA_BITS-1:0] eta;
  logic [SECTORS-1:0][PHI_BITS-1:0] phi;
  logic [SECTORS-1:0][Z0_BITS-1:0] z0;

  logic batch_start;
  logic [SECTORS-1:0][SEEDS-1:0] survivor;
  logic [SECTORS-1:0][SEEDS-1:0][SUM_BITS-1:0] survivor_sig;
  logic [SECTORS-1:0][SEEDS-1:0][PAYLOAD_BITS-1:0] payload;
  logic [OUTPUT_WORDS-1:0][KEY_BITS-1:0] list;
  logic rank_done;
  logic [1:0] words_sent;

  // resets
  tiv_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  tiv_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // The core reset is registered once more before it spreads over the die, in one copy for each tile and for each of
  // the top's blocks, so that each copy can sit beside its loads. Only the output formatter takes it straight from the
  // synchronizer, so that cand_valid falls at the first edge of the reset. The copies are equal registers, which
  // synthesis would merge into one without keep.
  for (genvar copy = 0; copy < RST_COPIES; copy++) begin : g_block_reset
    (* keep *) always_ff @(posedge clk) begin
      block_rst_n[copy] <= core_rst_n;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // the tiles' chains end at the top's ports only while scan_en is 1, so that the scan outputs are 0 in operation
  logic [SECTORS*8-1:0] tile_chain_out;

  assign tile_scan_out = tile_chain_out & {SECTORS*8{scan_en}};

  // control
  tiv_apb_regs #(
    .COUNTERS (COUNTERS)
  ) u_apb_regs (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .test_enable  (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .snap_busy    (snap_busy),
    .snapshot_cleared (snapshot_cleared),
    .core_rst_n   (block_rst_n[RST_APB]),
    .core_idle    (core_idle),
    .snapshot     (snapshot),
    .snap_request (snap_request),
    .ctrl_enable  (ctrl_enable),
    .seed_pt_min  (seed_pt_min),
    .r_sig2       (r_sig2),
    .r_iso2       (r_iso2),
    .dz           (dz),
    .veto_a       (veto_a),
    .veto_b       (veto_b),
    .pick_phi     (pick_phi)
  );

  tiv_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (block_rst_n[RST_SEQUENCER]),
    .ctrl_enable    (ctrl_enable),
    .trk_bx_start   (trk_bx_start),
    .queue_empty    (queue_empty),
    .trk_window     (trk_window),
    .shadow_load    (shadow_load),
    .crossing_start (crossing_start),
    .sequence_error (sequence_error),
    .idle           (core_idle)
  );

  tiv_config_shadow u_config_shadow (
    .clk             (clk),
    .rst_n           (block_rst_n[RST_SHADOW]),
    .test_enable     (scan_en),
    .load            (shadow_load),
    .seed_pt_min     (seed_pt_min),
    .r_sig2          (r_sig2),
    .r_iso2          (r_iso2),
    .dz              (dz),
    .veto_a          (veto_a),
    .veto_b          (veto_b),
    .pick_phi        (pick_phi),
    .cfg_seed_pt_min (cfg_seed_pt_min),
    .cfg_r_sig2      (cfg_r_sig2),
    .cfg_r_iso2      (cfg_r_iso2),
    .cfg_dz          (cfg_dz),
    .cfg_veto_a      (cfg_veto_a),
    .cfg_veto_b      (cfg_veto_b),
    .cfg_pick_phi    (cfg_pick_phi)
  );

  tiv_tag_queue u_tag_queue (
    .clk   (clk),
    .rst_n (block_rst_n[RST_QUEUE]),
    .push  (crossing_start),
    .pop   (tag_pop),
    .tag   (tag),
    .empty (queue_empty)
  );

  tiv_status_counters #(
    .COUNTERS (COUNTERS),
    .LOW_BITS (COUNTER_LOW_BITS)
  ) u_status_counters (
    .clk            (clk),
    .rst_n          (block_rst_n[RST_COUNTERS]),
    .test_enable    (scan_en),
    .link_valid     (link_valid),
    .trk_window     (trk_window),
    .crossing_start (crossing_start),
    .sequence_error (sequence_error),
    .seed_present   (present),
    .seed_vetoed    (vetoed),
    .words_sent     (words_sent),
    .count          (count)
  );

  tiv_snapshot #(
    .COUNTERS (COUNTERS),
    .LOW_BITS (COUNTER_LOW_BITS)
  ) u_snapshot (
    .clk          (clk),
    .rst_n        (block_rst_n[RST_SNAPSHOT]),
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .test_enable  (scan_en),
    .snap_request (snap_request),
    .count        (count),
    .snap_busy    (snap_busy),
    .snapshot_cleared (snapshot_cleared),
    .snapshot     (snapshot)
  );

  // configuration, registered once more near each band of tiles
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    tiv_config_stage u_config_stage (
      .clk             (clk),
      .rst_n           (block_rst_n[RST_SHADOW]),
      .test_enable     (scan_en),
      .load            (shadow_load),
      .seed_pt_min     (cfg_seed_pt_min),
      .r_sig2          (cfg_r_sig2),
      .r_iso2          (cfg_r_iso2),
      .dz              (cfg_dz),
      .veto_a          (cfg_veto_a),
      .veto_b          (cfg_veto_b),
      .pick_phi        (cfg_pick_phi),
      .cfg_seed_pt_min (band_seed_pt_min[band]),
      .cfg_r_sig2      (band_r_sig2[band]),
      .cfg_r_iso2      (band_r_iso2[band]),
      .cfg_dz          (band_dz[band]),
      .cfg_veto_a      (band_veto_a[band]),
      .cfg_veto_b      (band_veto_b[band]),
      .cfg_pick_phi    (band_pick_phi[band])
    );
  end

  // sector tiles, each behind one register stage on its links
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    localparam int BAND = sector < 5 ? 0 : sector < 10 ? 1 : 2;

    tiv_link_stage u_link_stage (
      .clk         (clk),
      .rst_n       (block_rst_n[sector]),
      .trk_valid   (trk_valid[LINKS*sector +: LINKS]),
      .trk_word    (trk_word[LINKS*WORD_BITS*sector +: LINKS*WORD_BITS]),
      .trk_window  (trk_window),
      .link_valid  (link_valid[sector]),
      .link_word   (link_word[sector]),
      .link_window (link_window[sector])
    );

    tiv_tile u_tile (
      .clk             (clk),
      .rst_n           (block_rst_n[sector]),
      .trk_valid       (link_valid[sector]),
      .trk_word        (link_word[sector]),
      .trk_window      (link_window[sector]),
      .cfg_seed_pt_min (band_seed_pt_min[BAND]),
      .cfg_r_sig2      (band_r_sig2[BAND]),
      .cfg_r_iso2      (band_r_iso2[BAND]),
      .cfg_dz          (band_dz[BAND]),
      .cfg_veto_a      (band_veto_a[BAND]),
      .cfg_veto_b      (band_veto_b[BAND]),
      .cfg_pick_phi    (band_pick_phi[BAND]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (tile_scan_in[8*sector +: 8]),
      .scan_out        (tile_chain_out[8*sector +: 8]),
      .cand_valid      (tile_valid[sector]),
      .cand_present    (tile_present[sector]),
      .cand_vetoed     (tile_vetoed[sector]),
      .cand_rank       (tile_rank_unused[sector]),
      .cand_sig        (tile_sig[sector]),
      .cand_eta        (tile_eta[sector]),
      .cand_phi        (tile_phi[sector]),
      .cand_z0         (tile_z0[sector])
    );
  end

  // ranking and output
  tiv_transport u_transport (
    .clk          (clk),
    .rst_n        (block_rst_n[SECTORS-1:0]),
    .tile_valid   (tile_valid),
    .tile_present (tile_present),
    .tile_vetoed  (tile_vetoed),
    .tile_sig     (tile_sig),
    .tile_eta     (tile_eta),
    .tile_phi     (tile_phi),
    .tile_z0      (tile_z0),
    .valid        (valid),
    .present      (present),
    .vetoed       (vetoed),
    .sig          (sig),
    .eta          (eta),
    .phi          (phi),
    .z0           (z0)
  );

  tiv_candidate_store u_candidate_store (
    .clk          (clk),
    .rst_n        (block_rst_n[RST_STORE]),
    .test_enable  (scan_en),
    .valid        (valid),
    .present      (present),
    .vetoed       (vetoed),
    .sig          (sig),
    .eta          (eta),
    .phi          (phi),
    .z0           (z0),
    .batch_start  (batch_start),
    .survivor     (survivor),
    .survivor_sig (survivor_sig),
    .payload      (payload)
  );

  tiv_ranking #(
    .KEY_BITS (KEY_BITS)
  ) u_ranking (
    .clk          (clk),
    .rst_n        (block_rst_n[RST_RANKING]),
    .test_enable  (scan_en),
    .start        (batch_start),
    .survivor     (survivor),
    .survivor_sig (survivor_sig),
    .list         (list),
    .done         (rank_done)
  );

  tiv_output_format #(
    .KEY_BITS (KEY_BITS)
  ) u_output_format (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .done       (rank_done),
    .list       (list),
    .payload    (payload),
    .tag        (tag),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_word  (cand_word),
    .tag_pop    (tag_pop),
    .words_sent (words_sent)
  );

endmodule
