module snapshot_read_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import tiv_pkg::*;

  localparam int COUNTERS = 7;
  localparam int SNAPSHOT_BITS = COUNTERS * COUNTER_BITS;
  localparam int DROPPED_INDEX = 2;

  // times in ps
  localparam longint CLK_HALF = 499;
  localparam longint CLK_PERIOD = 2 * CLK_HALF;
  localparam longint PCLK_HALF = 5000;
  localparam longint PCLK_PERIOD = 2 * PCLK_HALF;
  localparam longint DRIVE = 1000;
  localparam longint SETTLE = 10000;
  localparam longint WINDOW = 3 * PCLK_PERIOD;
  localparam longint TRIAL_LIMIT = 4000000;
  localparam longint MARGIN_SPAN = 1000000;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAP = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h050;

  localparam int KIND_CORE = 0;
  localparam int KIND_SNAP_CORE = 1;
  localparam int KIND_BOTH = 2;
  localparam int KIND_APB = 3;
  localparam int KIND_SNAP_APB = 4;
  localparam int KINDS = 5;

  localparam int FAIL_LINES = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [SECTORS*8-1:0] tile_scan_in = '0;
  logic [SECTORS*8-1:0] tile_scan_out;
  logic trk_bx_start = 1'b0;
  logic [SECTORS*LINKS-1:0] trk_valid = '0;
  logic [SECTORS*LINKS*WORD_BITS-1:0] trk_word = '0;
  logic cand_valid;
  logic cand_first;
  logic [2*OUT_BITS-1:0] cand_word;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tiv_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tile_scan_in (tile_scan_in),
    .tile_scan_out(tile_scan_out),
    .trk_bx_start (trk_bx_start),
    .trk_valid    (trk_valid),
    .trk_word     (trk_word),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_word    (cand_word),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  int seed = 1;
  int trials = 200;
  longint clk_start;
  longint pclk_start;

  // live count of WORDS_DROPPED, and every value that its snapshot may hold
  longint unsigned live = 0;
  longint unsigned allowed [$];

  longint unsigned change_time [$];
  logic [SNAPSHOT_BITS-1:0] change_mask [$];
  logic [SNAPSHOT_BITS-1:0] snapshot_seen = '0;
  int snapshot_changes = 0;

  bit core_reset_seen = 1'b0;
  longint unsigned core_reset_fall = 0;
  longint unsigned previous_edge = 0;
  logic sampled_ready;
  logic [31:0] sampled_data;
  logic sampled_error;

  int accepted_reads = 0;
  int reset_reads = 0;
  int window_reads = 0;
  int unstable_reads = 0;
  int wrong_reads = 0;
  int setup_faults = 0;
  int busy_resets = 0;
  longint unsigned closest = MARGIN_SPAN;
  int kind_trials [KINDS];

  function automatic string ns(longint unsigned ps);
    return $sformatf("%0.3f", real'(ps) / 1000.0);
  endfunction

  function automatic bit counter_address(logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:6] == 6'h01 && address[5:3] != 3'd7;
  endfunction

  function automatic logic [SNAPSHOT_BITS-1:0] returned_bits(logic [11:0] address);
    logic [SNAPSHOT_BITS-1:0] bits = '0;
    int base = COUNTER_BITS * int'(address[5:3]);

    if (address[2]) begin
      for (int bit_index = 32; bit_index < COUNTER_BITS; bit_index++) bits[base + bit_index] = 1'b1;
    end else begin
      for (int bit_index = 0; bit_index < 32; bit_index++) bits[base + bit_index] = 1'b1;
    end
    return bits;
  endfunction

  function automatic logic [31:0] half(longint unsigned value, logic [11:0] address);
    if (address[5:3] != 3'(DROPPED_INDEX)) return '0;
    return address[2] ? 32'(value[COUNTER_BITS-1:32]) : value[31:0];
  endfunction

  function automatic string allowed_text(logic [11:0] address);
    string text = "";

    foreach (allowed[index]) text = {text, $sformatf(" 0x%08h", half(allowed[index], address))};
    return text;
  endfunction

  // snapshot changes
  always @(dut.u_snapshot.snapshot) begin
    if (dut.u_snapshot.snapshot != snapshot_seen) begin
      change_time.push_back($time);
      change_mask.push_back(dut.u_snapshot.snapshot ^ snapshot_seen);
      snapshot_changes++;
    end
    snapshot_seen = dut.u_snapshot.snapshot;
  end

  // The read data of a transfer is loaded at the pclk edge before the one that completes it. The crossing
  // from the snapshot to that register is bounded at SETTLE, so the returned bits must not have changed
  // in the SETTLE before the loading edge or at that edge.
  function automatic void judge_read(logic [11:0] address, logic [31:0] data, longint unsigned loaded);
    logic [SNAPSHOT_BITS-1:0] bits = returned_bits(address);
    bit matched = 1'b0;

    accepted_reads++;

    for (int index = change_time.size() - 1; index >= 0; index--) begin
      if (change_time[index] + MARGIN_SPAN <= loaded) break;
      if (change_time[index] <= loaded && (change_mask[index] & bits) != '0) begin
        if (loaded - change_time[index] < closest) closest = loaded - change_time[index];
        if (change_time[index] + SETTLE > loaded) begin
          unstable_reads++;
          if (unstable_reads <= FAIL_LINES) begin
            $display("FAIL  unstable counter read 0x%03h loaded at %s ns: its bits changed at %s ns, %s ns before",
                     address, ns(loaded), ns(change_time[index]), ns(loaded - change_time[index]));
          end
        end
        break;
      end
    end

    foreach (allowed[index]) begin
      if (data == half(allowed[index], address)) matched = 1'b1;
    end
    if (!matched) begin
      wrong_reads++;
      if (wrong_reads <= FAIL_LINES) begin
        $display("FAIL  counter read 0x%03h loaded at %s ns returned 0x%08h, allowed%s", address, ns(loaded), data,
                 allowed_text(address));
      end
    end

    if (core_reset_seen && loaded >= core_reset_fall) begin
      reset_reads++;
      if (loaded < core_reset_fall + WINDOW && half(allowed[0], address) != '0) window_reads++;
    end
  endfunction

  always @(posedge pclk) begin
    sampled_ready = apb_pready;
    sampled_data = apb_prdata;
    sampled_error = apb_pslverr;
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && counter_address(apb_paddr) && !apb_pslverr) begin
      judge_read(apb_paddr, apb_prdata, previous_edge);
    end
    previous_edge = $time;
  end

  // clocks, with a phase between them that drifts by 20 ps in every pclk cycle
  initial begin
    #(clk_start);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(pclk_start);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // a transfer that never completes ends the run without its closing line
  initial begin
    #1;
    #(longint'(trials + 1) * TRIAL_LIMIT);
    $display("FAIL  snapshot reads: no end after %s ns", ns($time));
    $fatal(1);
  end

  // APB master
  // Inputs change 1 ns after a pclk edge, and the outputs are those sampled at the edge, so that nothing is
  // ordered against the edge in zero time.
  task automatic next_edge();
    @(posedge pclk);
    #(DRIVE);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    next_edge();
    apb_penable = 1'b1;
    do next_edge(); while (!sampled_ready);
    read_data = sampled_data;
    error = sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic counter_read(input logic [11:0] address);
    logic [31:0] data;
    bit error;

    transfer(1'b0, address, '0, data, error);
  endtask

  function automatic logic [11:0] pick_address();
    int index;

    if ($urandom_range(0, 9) < 7) return ADDR_DROPPED;
    index = $urandom_range(0, 13);
    return 12'h040 + 12'(4 * index);
  endfunction

  task automatic setup_fault(input string text);
    setup_faults++;
    $display("FAIL  %s at %s ns", text, ns($time));
  endtask

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    bit error;

    for (int poll = 0; poll < 50; poll++) begin
      transfer(1'b0, ADDR_STATUS, '0, status, error);
      if (!error && !status[bit_index]) return;
    end
    setup_fault({what, " never cleared"});
  endtask

  task automatic snap(input bit wait_done);
    logic [31:0] data;
    bit error;

    transfer(1'b1, ADDR_SNAP, 32'd1, data, error);
    if (error) begin
      setup_fault("SNAP write refused");
      return;
    end
    if (wait_done) begin
      wait_status(1, "STATUS.SNAP_BUSY");
      allowed = {live};
      core_reset_seen = 1'b0;
    end else begin
      allowed.push_back(live);
    end
  endtask

  task automatic drive_words(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [SECTORS*LINKS-1:0] valid;

      valid = $urandom;
      @(posedge clk);
      #(DRIVE / 4);
      trk_valid = valid;
      live += $countones(valid);
    end
    @(posedge clk);
    #(DRIVE / 4);
    trk_valid = '0;
    repeat (16) @(posedge clk);
  endtask

  // a reset edge that falls on a clock edge is moved by 1 ps, so that it is never ordered against it in zero time
  task automatic step_off_edges(input longint unsigned delay);
    longint target = $time + delay;

    if (target >= clk_start && (target - clk_start) % CLK_HALF == 0) target++;
    if (target >= pclk_start && (target - pclk_start) % PCLK_HALF == 0) target++;
    #(target - $time);
  endtask

  task automatic core_reset(input int cycles);
    if (dut.snap_busy) busy_resets++;
    allowed.push_back(0);
    core_reset_seen = 1'b1;
    core_reset_fall = $time;
    live = 0;
    rst_n = 1'b0;
    step_off_edges(longint'(cycles) * CLK_PERIOD + $urandom_range(0, CLK_PERIOD - 1));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    presetn = 1'b0;
    step_off_edges(longint'(cycles) * PCLK_PERIOD + $urandom_range(0, PCLK_PERIOD - 1));
    presetn = 1'b1;
  endtask

  // Each trial makes the counts non-zero and copies them, then runs back-to-back counter reads while a reset
  // falls. Over the trials the fall steps through the pclk period, and the clk phase drifts beneath it.
  task automatic trial(input int number);
    int kind = number % KINDS;
    int lead = $urandom_range(2, 10);
    longint unsigned phase = (longint'(number) * PCLK_PERIOD / trials + $urandom_range(0, 49)) % PCLK_PERIOD;
    bit stop = 1'b0;
    bit snap_written = 1'b0;

    kind_trials[kind]++;
    drive_words($urandom_range(1, 48));
    snap(1'b1);
    if (kind == KIND_SNAP_CORE || kind == KIND_SNAP_APB) drive_words($urandom_range(1, 48));

    fork
      begin
        repeat (lead) counter_read(pick_address());
        if (kind == KIND_SNAP_CORE || kind == KIND_SNAP_APB) begin
          snap(1'b0);
          snap_written = 1'b1;
        end
        while (!stop) counter_read(pick_address());
      end

      begin
        if (kind == KIND_SNAP_CORE || kind == KIND_SNAP_APB) begin
          wait (snap_written);
          step_off_edges($urandom_range(0, 1) ? $urandom_range(0, 8000) : $urandom_range(0, 60000));
        end else begin
          repeat (2 * lead) @(posedge pclk);
          step_off_edges(phase);
        end

        case (kind)
          KIND_CORE, KIND_SNAP_CORE: core_reset($urandom_range(3, 20));
          KIND_BOTH:
            fork
              core_reset($urandom_range(3, 20));
              begin
                step_off_edges($urandom_range(0, 15000));
                apb_reset($urandom_range(1, 4));
              end
            join
          default: apb_reset($urandom_range(1, 4));
        endcase

        repeat (16) @(posedge pclk);
        stop = 1'b1;
      end
    join
  endtask

  initial begin
    longint unsigned started;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    clk_start = $urandom_range(1, CLK_PERIOD - 1);
    pclk_start = $urandom_range(1, PCLK_PERIOD - 1);

    // power-up resets
    repeat (8) @(posedge pclk);
    step_off_edges($urandom_range(0, PCLK_PERIOD - 1));
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_status(2, "STATUS.CORE_RESET");

    for (int number = 0; number < trials; number++) begin
      started = $time;
      trial(number);
      if ($time - started > TRIAL_LIMIT) setup_fault($sformatf("trial %0d ran longer than %s ns", number,
                                                               ns(TRIAL_LIMIT)));
      if (setup_faults > 0) break;
    end

    $display("trials: %0d core reset, %0d SNAP then core reset, %0d both resets, %0d APB reset, %0d SNAP then APB reset",
             kind_trials[KIND_CORE], kind_trials[KIND_SNAP_CORE], kind_trials[KIND_BOTH], kind_trials[KIND_APB],
             kind_trials[KIND_SNAP_APB]);
    $display("core resets while SNAP_BUSY: %0d", busy_resets);
    $display("snapshot changes: %0d, reads loaded within %s ns after rst_n fell with non-zero bits: %0d",
             snapshot_changes, ns(WINDOW), window_reads);
    $display("closest change of the returned bits before a loading edge: %s ns", ns(closest));

    // a run that never reached the window proves nothing
    if (window_reads < trials / 10) begin
      setup_fault($sformatf("only %0d reads were loaded right after a core reset fell", window_reads));
    end

    if (unstable_reads == 0 && wrong_reads == 0 && setup_faults == 0) begin
      $display("PASS  snapshot reads: %0d accepted reads, %0d during or after a core reset", accepted_reads,
               reset_reads);
      $finish;
    end else begin
      $display("FAIL  snapshot reads: %0d accepted reads, %0d during or after a core reset, %0d unstable, %0d wrong",
               accepted_reads, reset_reads, unstable_reads, wrong_reads);
      $fatal(1);
    end
  end

endmodule
