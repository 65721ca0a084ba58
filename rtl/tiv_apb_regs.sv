module tiv_apb_regs
  import tiv_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                                      pclk,
  input  logic                                      rst_n,
  input  logic                                      test_enable,
  input  logic                                      apb_psel,
  input  logic                                      apb_penable,
  input  logic                                      apb_pwrite,
  input  logic [11:0]                               apb_paddr,
  input  logic [31:0]                               apb_pwdata,
  output logic [31:0]                               apb_prdata,
  output logic                                      apb_pready,
  output logic                                      apb_pslverr,
  input  logic                                      snap_busy,
  input  logic                                      snapshot_cleared,
  input  logic                                      core_rst_n,
  input  logic                                      core_idle,
  input  logic [COUNTERS-1:0][COUNTER_BITS-1:0]     snapshot,
  output logic                                      snap_request,
  output logic                                      ctrl_enable,
  output logic [PT_BITS-1:0]                        seed_pt_min,
  output logic [D2_BITS-1:0]                        r_sig2,
  output logic [D2_BITS-1:0]                        r_iso2,
  output logic [Z0_BITS-1:0]                        dz,
  output logic [SUM_BITS-1:0]                       veto_a,
  output logic [VETO_B_BITS-1:0]                    veto_b,
  output logic [PICK_PHI_BITS-1:0]                  pick_phi
);

  // register map, in words
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_SNAP = 10'h003;
  localparam logic [9:0] ADDR_SEED_PT_MIN = 10'h004;
  localparam logic [9:0] ADDR_R_SIG2 = 10'h005;
  localparam logic [9:0] ADDR_R_ISO2 = 10'h006;
  localparam logic [9:0] ADDR_DZ = 10'h007;
  localparam logic [9:0] ADDR_VETO_A = 10'h008;
  localparam logic [9:0] ADDR_VETO_B = 10'h009;
  localparam logic [9:0] ADDR_PICK_PHI = 10'h00A;
  localparam logic [5:0] ADDR_COUNTER_PAGE = 6'h01;
  localparam logic [2:0] COUNTER_INDEX_NONE = 3'd7;

  localparam logic [31:0] ID_VALUE = {28'h5449560, 4'(SEEDS)};

  // reset values
  localparam logic [PT_BITS-1:0] SEED_PT_MIN_RESET = 40;
  localparam logic [D2_BITS-1:0] R_SIG2_RESET = 655;
  localparam logic [D2_BITS-1:0] R_ISO2_RESET = 10486;
  localparam logic [Z0_BITS-1:0] DZ_RESET = 10;
  localparam logic [SUM_BITS-1:0] VETO_A_RESET = 8;
  localparam logic [VETO_B_BITS-1:0] VETO_B_RESET = 2;
  localparam logic [PICK_PHI_BITS-1:0] PICK_PHI_RESET = 50;

  logic reset;
  logic status_idle;
  logic core_running;
  logic core_reset;
  logic snap_blocked;

  logic [9:0] word;
  logic aligned;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_snap;
  logic hit_seed_pt_min;
  logic hit_r_sig2;
  logic hit_r_iso2;
  logic hit_dz;
  logic hit_veto_a;
  logic hit_veto_b;
  logic hit_pick_phi;
  logic hit_config;
  logic hit_counter;
  logic hit_any;
  logic [2:0] counter_index;
  logic counter_high;
  logic error;
  logic [COUNTERS-1:0][31:0] counter_term;
  logic [COUNTERS:0][31:0] counter_chain;
  logic [31:0] counter_data;
  logic [31:0] read_data;
  logic write;

  logic seed_pt_min_clk;
  logic r_sig2_clk;
  logic r_iso2_clk;
  logic dz_clk;
  logic veto_a_clk;
  logic veto_b_clk;
  logic pick_phi_clk;

  assign reset = ~rst_n;

  // transfers wait while the domain is in reset
  assign apb_pready = rst_n;

  // core state in pclk
  tiv_sync u_idle_sync (
    .clk      (pclk),
    .data_in  (core_idle),
    .data_out (status_idle)
  );

  tiv_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  assign core_reset = ~core_running;
  assign snap_blocked = snap_busy | core_reset;

  // address decode
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign hit_id = aligned & (word == ADDR_ID);
  assign hit_ctrl = aligned & (word == ADDR_CTRL);
  assign hit_status = aligned & (word == ADDR_STATUS);
  assign hit_snap = aligned & (word == ADDR_SNAP);
  assign hit_seed_pt_min = aligned & (word == ADDR_SEED_PT_MIN);
  assign hit_r_sig2 = aligned & (word == ADDR_R_SIG2);
  assign hit_r_iso2 = aligned & (word == ADDR_R_ISO2);
  assign hit_dz = aligned & (word == ADDR_DZ);
  assign hit_veto_a = aligned & (word == ADDR_VETO_A);
  assign hit_veto_b = aligned & (word == ADDR_VETO_B);
  assign hit_pick_phi = aligned & (word == ADDR_PICK_PHI);
  assign hit_config = hit_seed_pt_min | hit_r_sig2 | hit_r_iso2 | hit_dz | hit_veto_a | hit_veto_b | hit_pick_phi;
  assign counter_index = word[3:1];
  assign counter_high = word[0];
  assign hit_counter = aligned & (word[9:4] == ADDR_COUNTER_PAGE) & (counter_index != COUNTER_INDEX_NONE);
  assign hit_any = hit_id | hit_ctrl | hit_status | hit_snap | hit_config | hit_counter;

  // refusals
  assign error = ~hit_any
               | (apb_pwrite & (hit_id | hit_status | hit_counter))
               | (apb_pwrite & hit_config & ctrl_enable)
               | (hit_snap & apb_pwrite & snap_blocked)
               | (hit_counter & ~apb_pwrite & snap_blocked);

  // snapshot read, refused below while the handshake runs or the core is in reset, and 0 after a core reset
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [31:0] half;

    assign half = counter_high ? 32'(snapshot[counter][COUNTER_BITS-1:32]) : snapshot[counter][31:0];
    assign counter_term[counter] = (hit_counter & (counter_index == 3'(counter))) ? half : '0;
    assign counter_chain[counter+1] = counter_chain[counter] | counter_term[counter];
  end

  assign counter_chain[0] = '0;
  assign counter_data = counter_chain[COUNTERS] & {32{~snapshot_cleared}};

  assign read_data = ({32{hit_id}} & ID_VALUE)
                   | ({32{hit_ctrl}} & 32'(ctrl_enable))
                   | ({32{hit_status}} & {29'b0, core_reset, snap_busy, status_idle})
                   | ({32{hit_seed_pt_min}} & 32'(seed_pt_min))
                   | ({32{hit_r_sig2}} & 32'(r_sig2))
                   | ({32{hit_r_iso2}} & 32'(r_iso2))
                   | ({32{hit_dz}} & 32'(dz))
                   | ({32{hit_veto_a}} & 32'(veto_a))
                   | ({32{hit_veto_b}} & 32'(veto_b))
                   | ({32{hit_pick_phi}} & 32'(pick_phi))
                   | counter_data;

  // response registers load in every cycle, in reset too, so a transfer held over a reset returns the values after it
  always_ff @(posedge pclk) begin
    apb_prdata <= (apb_psel & ~apb_pwrite & ~error) ? read_data : '0;
    apb_pslverr <= apb_psel & error;
  end

  // the write takes the refusal decided in the cycle before the access completes
  assign write = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;
  assign snap_request = write & hit_snap & apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else if (write & hit_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // configuration registers
  tiv_clock_gate u_seed_pt_min_gate (
    .clk          (pclk),
    .enable       (write & hit_seed_pt_min),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (seed_pt_min_clk)
  );

  always_ff @(posedge seed_pt_min_clk) begin
    if (reset) begin
      seed_pt_min <= SEED_PT_MIN_RESET;
    end else begin
      seed_pt_min <= apb_pwdata[PT_BITS-1:0];
    end
  end

  tiv_clock_gate u_r_sig2_gate (
    .clk          (pclk),
    .enable       (write & hit_r_sig2),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (r_sig2_clk)
  );

  always_ff @(posedge r_sig2_clk) begin
    if (reset) begin
      r_sig2 <= R_SIG2_RESET;
    end else begin
      r_sig2 <= apb_pwdata[D2_BITS-1:0];
    end
  end

  tiv_clock_gate u_r_iso2_gate (
    .clk          (pclk),
    .enable       (write & hit_r_iso2),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (r_iso2_clk)
  );

  always_ff @(posedge r_iso2_clk) begin
    if (reset) begin
      r_iso2 <= R_ISO2_RESET;
    end else begin
      r_iso2 <= apb_pwdata[D2_BITS-1:0];
    end
  end

  tiv_clock_gate u_dz_gate (
    .clk          (pclk),
    .enable       (write & hit_dz),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (dz_clk)
  );

  always_ff @(posedge dz_clk) begin
    if (reset) begin
      dz <= DZ_RESET;
    end else begin
      dz <= apb_pwdata[Z0_BITS-1:0];
    end
  end

  tiv_clock_gate u_veto_a_gate (
    .clk          (pclk),
    .enable       (write & hit_veto_a),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (veto_a_clk)
  );

  always_ff @(posedge veto_a_clk) begin
    if (reset) begin
      veto_a <= VETO_A_RESET;
    end else begin
      veto_a <= apb_pwdata[SUM_BITS-1:0];
    end
  end

  tiv_clock_gate u_veto_b_gate (
    .clk          (pclk),
    .enable       (write & hit_veto_b),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (veto_b_clk)
  );

  always_ff @(posedge veto_b_clk) begin
    if (reset) begin
      veto_b <= VETO_B_RESET;
    end else begin
      veto_b <= apb_pwdata[VETO_B_BITS-1:0];
    end
  end

  tiv_clock_gate u_pick_phi_gate (
    .clk          (pclk),
    .enable       (write & hit_pick_phi),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (pick_phi_clk)
  );

  always_ff @(posedge pick_phi_clk) begin
    if (reset) begin
      pick_phi <= PICK_PHI_RESET;
    end else begin
      pick_phi <= apb_pwdata[PICK_PHI_BITS-1:0];
    end
  end

endmodule
