module tiv_snapshot
  import tiv_pkg::*;
#(
  parameter int COUNTERS = 7,
  parameter int LOW_BITS = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pclk,
  input  logic                                  apb_rst_n,
  input  logic                                  test_enable,
  input  logic                                  snap_request,
  input  logic [COUNTERS-1:0][COUNTER_BITS-1:0] count,
  output logic                                  snap_busy,
  output logic                                  snapshot_cleared,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0] snapshot
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic capture_low;
  logic capture_high;
  logic running;
  logic cleared;
  logic low_clk;
  logic high_clk;
  logic [COUNTERS-1:0][LOW_BITS-1:0] snapshot_low;
  logic [COUNTERS-1:0][COUNTER_BITS-LOW_BITS-1:0] snapshot_high;

  // request side
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (snap_request) begin
      request <= 1'b1;
    end
  end

  tiv_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign snap_busy = request | acknowledge_sync;

  // acknowledge side
  tiv_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A high half takes its carry a cycle late, so it is copied a cycle after the low half and both show the same
  // cycle. The handshake and the snapshot take no core reset, so the snapshot changes only while pclk refuses
  // counter reads, and the handshake state clears itself once the request is low.
  assign capture_low = request_sync & ~acknowledge & ~capture_high;

  always_ff @(posedge clk) begin
    capture_high <= capture_low;
    acknowledge <= request_sync & (acknowledge | capture_high);
  end

  // The core reset marks the snapshot as cleared instead of clearing it, and pclk reads it as 0 from then on.
  // Only a copy whose two halves were both taken outside the reset ends the mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cleared <= 1'b1;
    end else begin
      running <= 1'b1;
      cleared <= cleared & ~(capture_high & running);
    end
  end

  tiv_sync u_cleared_sync (
    .clk      (pclk),
    .data_in  (cleared),
    .data_out (snapshot_cleared)
  );

  // snapshot registers
  tiv_clock_gate u_low_gate (
    .clk          (clk),
    .enable       (capture_low),
    .force_enable (1'b0),
    .test_enable  (test_enable),
    .gated_clk    (low_clk)
  );

  tiv_clock_gate u_high_gate (
    .clk          (clk),
    .enable       (capture_high),
    .force_enable (1'b0),
    .test_enable  (test_enable),
    .gated_clk    (high_clk)
  );

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    always_ff @(posedge low_clk) begin
      snapshot_low[counter] <= count[counter][LOW_BITS-1:0];
    end

    always_ff @(posedge high_clk) begin
      snapshot_high[counter] <= count[counter][COUNTER_BITS-1:LOW_BITS];
    end

    assign snapshot[counter] = {snapshot_high[counter], snapshot_low[counter]};
  end

endmodule
