module tiv_link_stage
  import tiv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LINKS-1:0]           trk_valid,
  input  logic [LINKS*WORD_BITS-1:0] trk_word,
  input  logic                       trk_window,
  output logic [LINKS-1:0]           link_valid,
  output logic [LINKS*WORD_BITS-1:0] link_word,
  output logic                       link_window
);

  // words
  always_ff @(posedge clk) begin
    link_valid <= trk_valid;
    link_word <= trk_word;
  end

  // window, delayed with the words so that both reach the tile pins in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_window <= 1'b0;
    end else begin
      link_window <= trk_window;
    end
  end

endmodule
