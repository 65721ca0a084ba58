module tiv_config_stage
  import tiv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     load,
  input  logic [PT_BITS-1:0]       seed_pt_min,
  input  logic [D2_BITS-1:0]       r_sig2,
  input  logic [D2_BITS-1:0]       r_iso2,
  input  logic [Z0_BITS-1:0]       dz,
  input  logic [SUM_BITS-1:0]      veto_a,
  input  logic [VETO_B_BITS-1:0]   veto_b,
  input  logic [PICK_PHI_BITS-1:0] pick_phi,
  output logic [PT_BITS-1:0]       cfg_seed_pt_min,
  output logic [D2_BITS-1:0]       cfg_r_sig2,
  output logic [D2_BITS-1:0]       cfg_r_iso2,
  output logic [Z0_BITS-1:0]       cfg_dz,
  output logic [SUM_BITS-1:0]      cfg_veto_a,
  output logic [VETO_B_BITS-1:0]   cfg_veto_b,
  output logic [PICK_PHI_BITS-1:0] cfg_pick_phi
);

  logic reset;
  logic load_delayed;
  logic stage_clk;

  assign reset = ~rst_n;

  // The stages of the three bands take equal inputs, which synthesis would merge into one without keep.
  // Each copies the shadow in the cycle after the shadow's load, and while the reset holds its gate open.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      load_delayed <= 1'b0;
    end else begin
      load_delayed <= load;
    end
  end

  tiv_clock_gate u_gate (
    .clk          (clk),
    .enable       (load_delayed),
    .force_enable (reset),
    .test_enable  (test_enable),
    .gated_clk    (stage_clk)
  );

  (* keep *) always_ff @(posedge stage_clk) begin
    cfg_seed_pt_min <= seed_pt_min;
    cfg_r_sig2 <= r_sig2;
    cfg_r_iso2 <= r_iso2;
    cfg_dz <= dz;
    cfg_veto_a <= veto_a;
    cfg_veto_b <= veto_b;
    cfg_pick_phi <= pick_phi;
  end

endmodule
