module tiv_status_counters
  import tiv_pkg::*;
#(
  parameter int COUNTERS = 7,
  parameter int LOW_BITS = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic [SECTORS*LINKS-1:0]              link_valid,
  input  logic                                  trk_window,
  input  logic                                  crossing_start,
  input  logic                                  sequence_error,
  input  logic [SECTORS-1:0]                    seed_present,
  input  logic [SECTORS-1:0]                    seed_vetoed,
  input  logic [1:0]                            words_sent,
  output logic [COUNTERS-1:0][COUNTER_BITS-1:0] count
);

  localparam int HALF_LINKS = SECTORS * LINKS / 2;

  logic window;
  logic [SECTORS*LINKS-1:0] accepted;
  logic [SECTORS*LINKS-1:0] dropped;
  logic [1:0][4:0] accepted_half;
  logic [1:0][4:0] dropped_half;
  logic [1:0][4:0] accepted_count;
  logic [1:0][4:0] dropped_count;
  logic [5:0] words_accepted;
  logic [5:0] words_dropped;
  logic [SECTORS-1:0] found;
  logic [SECTORS-1:0] found_vetoed;
  logic [4:0] seeds_found;
  logic [4:0] seeds_vetoed;

  // The valid bits come from the link registers, one cycle after the ports
  // and without a reset, so the window is registered here to stay beside
  // them. The reset of this block is the core reset registered once more, so
  // it still clears the counts of the last cycle of the core reset, and the
  // first cycle after it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else begin
      window <= trk_window;
    end
  end

  assign accepted = link_valid & {(SECTORS*LINKS){window}};
  assign dropped = link_valid & {(SECTORS*LINKS){~window}};

  // word counts, one half of the links each
  for (genvar half = 0; half < 2; half++) begin : g_half
    tiv_popcount u_accepted_count (
      .bits  (accepted[HALF_LINKS*half +: HALF_LINKS]),
      .count (accepted_half[half])
    );

    tiv_popcount u_dropped_count (
      .bits  (dropped[HALF_LINKS*half +: HALF_LINKS]),
      .count (dropped_half[half])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      dropped_count <= '0;
    end else begin
      accepted_count <= accepted_half;
      dropped_count <= dropped_half;
    end
  end

  assign words_accepted = {1'b0, accepted_count[0]} + {1'b0, accepted_count[1]};
  assign words_dropped = {1'b0, dropped_count[0]} + {1'b0, dropped_count[1]};

  // seed counts, registered here first since the slot flags come from the transport registers across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= '0;
      found_vetoed <= '0;
    end else begin
      found <= seed_present;
      found_vetoed <= seed_present & seed_vetoed;
    end
  end

  tiv_popcount u_found_count (
    .bits  (found),
    .count (seeds_found)
  );

  tiv_popcount u_vetoed_count (
    .bits  (found_vetoed),
    .count (seeds_vetoed)
  );

  // counters, in register map order
  tiv_saturating_counter #(
    .AMOUNT_BITS (1),
    .LOW_BITS    (LOW_BITS)
  ) u_crossings (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (crossing_start),
    .count       (count[0])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (6),
    .LOW_BITS    (LOW_BITS)
  ) u_words_accepted (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (words_accepted),
    .count       (count[1])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (6),
    .LOW_BITS    (LOW_BITS)
  ) u_words_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (words_dropped),
    .count       (count[2])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (5),
    .LOW_BITS    (LOW_BITS)
  ) u_seeds_found (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (seeds_found),
    .count       (count[3])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (5),
    .LOW_BITS    (LOW_BITS)
  ) u_seeds_vetoed (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (seeds_vetoed),
    .count       (count[4])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (2),
    .LOW_BITS    (LOW_BITS)
  ) u_candidates_sent (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (words_sent),
    .count       (count[5])
  );

  tiv_saturating_counter #(
    .AMOUNT_BITS (1),
    .LOW_BITS    (LOW_BITS)
  ) u_sequence_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (sequence_error),
    .count       (count[6])
  );

endmodule
