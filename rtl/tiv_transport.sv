module tiv_transport
  import tiv_pkg::*;
(
  input  logic                              clk,
  input  logic [SECTORS-1:0]                rst_n,
  input  logic [SECTORS-1:0]                tile_valid,
  input  logic [SECTORS-1:0]                tile_present,
  input  logic [SECTORS-1:0]                tile_vetoed,
  input  logic [SECTORS-1:0][SUM_BITS-1:0]  tile_sig,
  input  logic [SECTORS-1:0][ETA_BITS-1:0]  tile_eta,
  input  logic [SECTORS-1:0][PHI_BITS-1:0]  tile_phi,
  input  logic [SECTORS-1:0][Z0_BITS-1:0]   tile_z0,
  output logic [SECTORS-1:0]                valid,
  output logic [SECTORS-1:0]                present,
  output logic [SECTORS-1:0]                vetoed,
  output logic [SECTORS-1:0][SUM_BITS-1:0]  sig,
  output logic [SECTORS-1:0][ETA_BITS-1:0]  eta,
  output logic [SECTORS-1:0][PHI_BITS-1:0]  phi,
  output logic [SECTORS-1:0][Z0_BITS-1:0]   z0
);

  logic [SECTORS-1:0] valid_near;
  logic [SECTORS-1:0] present_near;
  logic [SECTORS-1:0] vetoed_near;
  logic [SECTORS-1:0][SUM_BITS-1:0] sig_near;
  logic [SECTORS-1:0][ETA_BITS-1:0] eta_near;
  logic [SECTORS-1:0][PHI_BITS-1:0] phi_near;
  logic [SECTORS-1:0][Z0_BITS-1:0] z0_near;

  // two register stages, since the farthest tiles lie more than a cycle of wire from the ranking;
  // each sector's flags take the reset copy of its tile, which lies on their way
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n[sector]) begin
        valid_near[sector] <= 1'b0;
        present_near[sector] <= 1'b0;
        vetoed_near[sector] <= 1'b0;
        valid[sector] <= 1'b0;
        present[sector] <= 1'b0;
        vetoed[sector] <= 1'b0;
      end else begin
        valid_near[sector] <= tile_valid[sector];
        present_near[sector] <= tile_present[sector];
        vetoed_near[sector] <= tile_vetoed[sector];
        valid[sector] <= valid_near[sector];
        present[sector] <= present_near[sector];
        vetoed[sector] <= vetoed_near[sector];
      end
    end
  end

  always_ff @(posedge clk) begin
    sig_near <= tile_sig;
    eta_near <= tile_eta;
    phi_near <= tile_phi;
    z0_near <= tile_z0;
    sig <= sig_near;
    eta <= eta_near;
    phi <= phi_near;
    z0 <= z0_near;
  end

endmodule
