module tiv_sequencer
  import tiv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_enable,
  input  logic trk_bx_start,
  input  logic queue_empty,
  output logic trk_window,
  output logic shadow_load,
  output logic crossing_start,
  output logic sequence_error,
  output logic idle
);

  localparam int SLOT_BITS = 5;
  localparam int LAST_SLOT = SLOT_CYCLES - 1;
  localparam int LAST_WINDOW_SLOT = WINDOW_CYCLES - 1;

  // the registered pulse is seen in slot cycle 1, so a lock continues at slot cycle 2
  localparam int LOCK_SLOT = 2;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_ARMING,
    SEQ_RUNNING
  } state_t;

  logic enable;
  logic bx_start;
  state_t state;
  state_t state_next;
  logic phase_valid;
  logic [SLOT_BITS-1:0] slot;
  logic slot_last;
  logic lock;
  logic start;
  logic enable_dropped;

  tiv_sync u_enable_sync (
    .clk      (clk),
    .data_in  (ctrl_enable),
    .data_out (enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bx_start <= 1'b0;
    end else begin
      bx_start <= trk_bx_start;
    end
  end

  // slot phase
  assign slot_last = slot == SLOT_BITS'(LAST_SLOT);
  assign lock = (state == SEQ_ARMING) & bx_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      slot <= '0;
    end else begin
      phase_valid <= phase_valid | lock;
      if (lock) begin
        slot <= SLOT_BITS'(LOCK_SLOT);
      end else if (slot_last) begin
        slot <= '0;
      end else begin
        slot <= slot + SLOT_BITS'(1);
      end
    end
  end

  // enable sampling
  assign shadow_load = (state == SEQ_IDLE) & enable & (~phase_valid | slot_last);
  assign start = (state == SEQ_RUNNING) & slot_last & enable & ~enable_dropped;

  // A running sequencer decides only in slot cycle 24, but an ENABLE cleared and set again between two of
  // those reads may have let software write a new configuration, so any 0 in between stops the run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_dropped <= 1'b0;
    end else begin
      enable_dropped <= (state == SEQ_RUNNING) & ~slot_last & (enable_dropped | ~enable);
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      SEQ_IDLE: begin
        if (shadow_load) begin
          state_next = SEQ_ARMING;
        end
      end
      SEQ_ARMING: begin
        if (~enable) begin
          state_next = SEQ_IDLE;
        end else if (bx_start) begin
          state_next = SEQ_RUNNING;
        end
      end
      SEQ_RUNNING: begin
        if (slot_last & ~start) begin
          state_next = SEQ_IDLE;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
  end

  // a pulse off slot cycle 0 is counted and moves nothing, except the one that locks the phase
  assign sequence_error = phase_valid & bx_start & (slot != SLOT_BITS'(1)) & (state != SEQ_ARMING);

  // window and crossing start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      trk_window <= 1'b0;
      crossing_start <= 1'b0;
      idle <= 1'b1;
    end else begin
      state <= state_next;
      trk_window <= start | (trk_window & (slot != SLOT_BITS'(LAST_WINDOW_SLOT)));
      crossing_start <= start;
      idle <= (state == SEQ_IDLE) & queue_empty;
    end
  end

endmodule
