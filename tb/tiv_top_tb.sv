module tiv_top_tb;

  import tiv_pkg::*;

  localparam int MAX_CROSSINGS = 1536;
  localparam int MAX_CASES = 160;
  localparam int CASE_LINES = SECTORS * WINDOW_CYCLES * LINKS;
  localparam int SLOT_LINES = SECTORS * SEEDS;
  localparam int LANES_TOTAL = SECTORS * LINKS;
  localparam int OUTPUT_CYCLES = OUTPUT_WORDS / 2;
  localparam int MAX_LATENCY = 60;
  localparam int MAX_INTERVAL = SLOT_CYCLES;
  localparam int EXPIRY_CYCLES = 100;
  localparam int COUNTERS = 7;
  localparam int CONFIGS = 7;
  localparam int MAX_ERRORS = 20;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 3.7;
  localparam real SAMPLE_LEAD = 0.5;
  localparam real STATUS_LAG = 45.0;
  localparam int APB_WAIT_LIMIT = 40;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAP = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG = 12'h010;
  localparam logic [11:0] ADDR_COUNTER = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5449_5600 | 32'(SEEDS);

  localparam int CNT_CROSSINGS = 0;
  localparam int CNT_ACCEPTED = 1;
  localparam int CNT_DROPPED = 2;
  localparam int CNT_FOUND = 3;
  localparam int CNT_VETOED = 4;
  localparam int CNT_SENT = 5;
  localparam int CNT_SEQ = 6;

  localparam int CONFIG_BITS [CONFIGS] = '{PT_BITS, D2_BITS, D2_BITS, Z0_BITS, SUM_BITS, VETO_B_BITS, PICK_PHI_BITS};
  localparam logic [31:0] CONFIG_RESET [CONFIGS] = '{40, 655, 10486, 10, 8, 2, 50};

  // isolation over the whole sector and no signal cone, so that a seed with any other track is vetoed, or none is
  localparam logic [31:0] CONFIG_VETO_ALL [CONFIGS] = '{40, 0, 131071, 1023, 0, 0, 50};
  localparam logic [31:0] CONFIG_VETO_NONE [CONFIGS] = '{40, 0, 131071, 1023, 262143, 0, 50};

  typedef enum int {LINKS_COUNTED, LINKS_IGNORED, LINKS_QUIET} link_mode_t;
  typedef enum int {RESET_GAP, RESET_STEADY, RESET_EARLY} reset_timing_t;

  // The model follows every state that the sequencer can be in, one branch for each outcome of a read that may or
  // may not have seen a change of ENABLE. A crossing that only some branches process is matched by its first words
  // or else taken as not processed.
  typedef enum int {SEQ_NOPHASE, SEQ_IDLE, SEQ_ARMING, SEQ_RUNNING} sequencer_state_t;
  typedef enum int {CROSSING_NOT, CROSSING_MAY, CROSSING_MUST} crossing_class_t;
  typedef logic [CONFIGS*32-1:0] config_t;

  typedef struct {
    int source;
    bit pulse;
    int extra_pulse;
    int late_cycle;
    bit flood;
  } plan_t;

  typedef struct {
    int source;
    bit may;
    longint slot;
    longint start_cycle;
    longint first_cycle;
  } pending_t;

  typedef struct {
    bit value;
    realtime early;
    realtime late;
    config_t registers;
  } level_change_t;

  // since is the first read of the enable that the next decision still has to judge
  typedef struct {
    sequencer_state_t state;
    realtime since;
    config_t shadow;
  } branch_t;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit hold;
  } apb_request_t;

  // ports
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
  logic [LANES_TOTAL-1:0] trk_valid = '0;
  logic [LANES_TOTAL*WORD_BITS-1:0] trk_word = '0;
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
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_scan_in(tile_scan_in),
    .tile_scan_out(tile_scan_out),
    .trk_bx_start(trk_bx_start),
    .trk_valid(trk_valid),
    .trk_word(trk_word),
    .cand_valid(cand_valid),
    .cand_first(cand_first),
    .cand_word(cand_word),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // loop bounds kept in variables, so that Verilator leaves the loops of the runs rolled
  int config_total = CONFIGS;
  int counter_total = COUNTERS;
  int register_total = 2 * COUNTERS;
  int case_lanes = LANES_TOTAL;
  int link_lines = WINDOW_CYCLES * LINKS;
  int window_total = WINDOW_CYCLES;
  int output_total = OUTPUT_WORDS;
  int slot_total = SLOT_LINES;
  int sector_total = SECTORS;
  int total_lines = CASE_LINES;
  int poll_limit = 60;
  int busy_limit = 10;
  int search_limit = 200;
  int choice_limit = 10;
  int round_limit = 80;

  // run state
  int errors = 0;
  string test_name = "";
  string case_dir = "tests/cases";
  longint watchdog_cycles = 20000;

  // clocks
  real clk_period = 0.0;
  real clk_half = 0.0;
  longint cycle = 0;
  realtime rise_time = 0.0;

  // case data
  logic [63:0] in_mem [MAX_CROSSINGS*CASE_LINES];
  logic [64:0] out_mem [MAX_CROSSINGS*OUTPUT_WORDS];
  logic [63:0] slot_mem [MAX_CROSSINGS*SLOT_LINES];
  logic [63:0] small_mem [16];
  int cases_loaded = 0;
  int crossings_loaded = 0;
  string case_name [MAX_CASES];
  int case_base [MAX_CASES];
  int case_count [MAX_CASES];
  logic [31:0] case_config [MAX_CASES][CONFIGS];
  longint case_total [MAX_CASES][5];
  int source_case [MAX_CROSSINGS];
  int crossing_words [MAX_CROSSINGS];
  int crossing_found [MAX_CROSSINGS];
  int crossing_vetoed [MAX_CROSSINGS];
  int crossing_sent [MAX_CROSSINGS];
  int crossing_first [MAX_CROSSINGS];
  bit crossing_ok [MAX_CROSSINGS];
  int variant_next [MAX_CROSSINGS];

  // traffic driver and sequencer model
  plan_t schedule [$];
  plan_t plan;
  bit slots_on = 1'b0;
  int slot_cycle = 0;
  longint slot_index = -1;
  realtime slot_start_time = 0.0;
  longint slot_start_cycle = 0;
  crossing_class_t slot_class = CROSSING_NOT;
  link_mode_t link_mode = LINKS_COUNTED;
  bit links_full = 1'b0;
  int releases = 0;
  int full_releases = 0;
  bit hold_pulses = 1'b0;
  longint hold_after = -1;
  branch_t branches [$];
  branch_t next_branches [$];
  bit core_reset_model = 1'b1;
  realtime core_end = 0.0;
  level_change_t enable_changes [$];
  realtime apb_enable_late = -1.0;
  config_t config_before_reset = '0;
  bit feeding = 1'b0;
  int feed_order [$];
  int feed_next = 0;
  longint started_total [COUNTERS];

  // output checker
  pending_t pending [$];
  pending_t current;
  bit check_outputs = 1'b0;
  bit pready_monitor = 1'b1;
  bit current_valid = 1'b0;
  bit output_cut = 1'b0;
  int burst_cycle = 0;
  logic [TAG_BITS-1:0] current_tag = '0;
  int current_mismatches = 0;
  longint processed_since_reset = 0;
  int crossings_seen = 0;
  longint sent_finished = 0;
  int measure_low = -1;
  int measure_high = -1;
  longint last_first_cycle = -1;
  int worst_latency = -1;
  int worst_interval = -1;
  longint expected [COUNTERS];

  // APB master
  apb_request_t apb_requests [$];
  longint apb_submitted = 0;
  longint apb_served = 0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;
  realtime apb_done = 0.0;

  // register model
  bit ctrl_enable = 1'b0;
  logic [31:0] config_value [CONFIGS];
  realtime core_changes [$];
  realtime apb_changes [$];
  realtime snap_accepted = -1000.0;
  int idle_expect = 2;
  longint snapshot_value [COUNTERS];

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s at cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] config_mask(int i);
    return 32'((64'd1 << CONFIG_BITS[i]) - 1);
  endfunction

  function automatic string counter_name(int i);
    case (i)
      CNT_CROSSINGS: return "CROSSINGS";
      CNT_ACCEPTED: return "WORDS_ACCEPTED";
      CNT_DROPPED: return "WORDS_DROPPED";
      CNT_FOUND: return "SEEDS_FOUND";
      CNT_VETOED: return "SEEDS_VETOED";
      CNT_SENT: return "CANDIDATES_SENT";
      default: return "SEQ_ERRORS";
    endcase
  endfunction

  function automatic string config_name(int i);
    case (i)
      0: return "SEED_PT_MIN";
      1: return "R_SIG2";
      2: return "R_ISO2";
      3: return "DZ";
      4: return "VETO_A";
      5: return "VETO_B";
      default: return "PICK_PHI";
    endcase
  endfunction

  function automatic string describe(pending_t p);
    if (p.source < 0) return $sformatf("slot %0d (no words)", p.slot);
    return $sformatf("slot %0d (%s crossing %0d)", p.slot, case_name[source_case[p.source]],
                     p.source - case_base[source_case[p.source]]);
  endfunction

  function automatic string word_fields(logic [63:0] word);
    return $sformatf("%016h (valid %0d sector %0d rank %0d sig %0d eta %0d phi %0d z0 %0d tag %0d)", word,
                     word[OUT_VALID], word[OUT_SECTOR_MSB:OUT_SECTOR_LSB], word[OUT_RANK_MSB:OUT_RANK_LSB],
                     word[OUT_SIG_MSB:OUT_SIG_LSB], $signed(word[OUT_ETA_MSB:OUT_ETA_LSB]),
                     $signed(word[OUT_PHI_MSB:OUT_PHI_LSB]), $signed(word[OUT_Z0_MSB:OUT_Z0_LSB]),
                     word[TAG_BITS-1:0]);
  endfunction

  // clocks

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period < 0.1) begin
      $display("BENCH FAIL the run needs +period_ns");
      $finish;
    end
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_period = 2.0 * clk_half;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // pclk is free-running and asynchronous to clk
  initial begin : apb_clock
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rise_time <= $realtime;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // scan ports in operation
  // scan_en stays 0 in every run, so random scan inputs must never reach a register and the scan outputs stay 0
  always @(negedge clk) begin
    scan_in <= 4'($urandom);
    tile_scan_in <= {$urandom, $urandom, $urandom, $urandom};
    if (scan_out != '0) fail($sformatf("scan_out is %h in operation", scan_out));
    if (tile_scan_out != '0) fail($sformatf("tile_scan_out is %h in operation", tile_scan_out));
  end

  function automatic realtime pclk_rise_after(realtime t);
    return PCLK_START + PCLK_PERIOD * ($floor((t - PCLK_START) / PCLK_PERIOD) + 1.0);
  endfunction

  function automatic realtime clk_rise_after(realtime t);
    return clk_half + clk_period * ($floor((t - clk_half) / clk_period) + 1.0);
  endfunction

  function automatic void slot_position(realtime t, output longint slot, output int phase, output bit clean);
    real cycles = (t - slot_start_time) / clk_period;
    real whole = $floor(cycles);
    longint count = longint'(whole);
    clean = (cycles - whole) > 0.01 && (cycles - whole) < 0.99;
    slot = slot_index + count / SLOT_CYCLES;
    phase = int'(count % SLOT_CYCLES);
  endfunction

  // case files

  task automatic load_case(input string name, output int id);
    string prefix = {case_dir, "/", name};
    int base = crossings_loaded;
    int count;
    longint totals [5];
    id = cases_loaded;
    if (id >= MAX_CASES) begin
      fail("bench: too many cases");
      return;
    end
    foreach (small_mem[i]) small_mem[i] = '1;
    $readmemh({prefix, ".cfg.hex"}, small_mem);
    for (int i = 0; i <= config_total; i++) begin
      if (small_mem[i][63:32] != 0) begin
        fail($sformatf("%s.cfg.hex is missing or has fewer than %0d lines", name, CONFIGS + 1));
        return;
      end
    end
    if (small_mem[CONFIGS + 1] != '1) fail($sformatf("%s.cfg.hex has more than %0d lines", name, CONFIGS + 1));
    count = int'(small_mem[CONFIGS]);
    if (count < 1 || base + count > MAX_CROSSINGS) begin
      fail($sformatf("%s.cfg.hex gives %0d crossings, room for %0d", name, count, MAX_CROSSINGS - base));
      return;
    end
    case_name[id] = name;
    case_base[id] = base;
    case_count[id] = count;
    for (int i = 0; i < config_total; i++) begin
      case_config[id][i] = small_mem[i][31:0];
      if (small_mem[i] >> CONFIG_BITS[i] != 0) fail($sformatf("%s.cfg.hex: %s %0h is wider than its register", name,
                                                            config_name(i), small_mem[i]));
    end

    $readmemh({prefix, ".in.hex"}, in_mem, base * CASE_LINES);
    $readmemh({prefix, ".out.hex"}, out_mem, base * OUTPUT_WORDS);
    $readmemh({prefix, ".slots.hex"}, slot_mem, base * SLOT_LINES);
    foreach (small_mem[i]) small_mem[i] = '1;
    $readmemh({prefix, ".cnt.hex"}, small_mem);
    check_lines(name, ".in.hex", base * CASE_LINES, count * CASE_LINES, MAX_CROSSINGS * CASE_LINES, 1);
    check_lines(name, ".out.hex", base * OUTPUT_WORDS, count * OUTPUT_WORDS, MAX_CROSSINGS * OUTPUT_WORDS, 2);
    check_lines(name, ".slots.hex", base * SLOT_LINES, count * SLOT_LINES, MAX_CROSSINGS * SLOT_LINES, 3);
    for (int i = 0; i < counter_total - 2; i++) begin
      if (small_mem[i][63:48] != 0) fail($sformatf("%s.cnt.hex is missing or has fewer than 5 lines", name));
      case_total[id][i] = longint'(small_mem[i]);
    end
    if (small_mem[5] != '1) fail($sformatf("%s.cnt.hex has more than 5 lines", name));

    foreach (totals[i]) totals[i] = 0;
    for (int x = base; x < base + count; x++) begin
      logic [63:0] words [OUTPUT_WORDS];
      derive_crossing(name, x);
      rank_slots(x, words);
      for (int r = 0; r < output_total; r++) begin
        if (words[r] != out_mem[x * OUTPUT_WORDS + r][63:0]) begin
          fail($sformatf("%s crossing %0d rank %0d: the tile slots rank to %016h, the output file holds %016h", name,
                         x - base, r, words[r], out_mem[x * OUTPUT_WORDS + r][63:0]));
        end
      end
      source_case[x] = id;
      variant_next[x] = x;
      totals[0] += 1;
      totals[1] += crossing_words[x];
      totals[2] += crossing_found[x];
      totals[3] += crossing_vetoed[x];
      totals[4] += crossing_sent[x];
    end
    for (int i = 0; i < counter_total - 2; i++) begin
      if (totals[i] != case_total[id][i]) fail($sformatf("%s.cnt.hex line %0d is %0d, the other files give %0d",
                                                         name, i + 1, case_total[id][i], totals[i]));
    end
    cases_loaded++;
    crossings_loaded += count;
    $display("%s: case %s, %0d crossings, %0d words, %0d seeds, %0d vetoed, %0d sent", test_name, name, count,
             totals[1], totals[2], totals[3], totals[4]);
  endtask

  // kind 1 is a track line, 2 an output word, 3 a tile slot
  function automatic void check_lines(string name, string suffix, int start, int count, int size, int kind);
    for (int i = start; i < start + count; i++) begin
      if (kind == 1 && in_mem[i] >> (WORD_BITS + 1) != 0 || kind == 2 && out_mem[i][64]
          || kind == 3 && slot_mem[i] >> 53 != 0) begin
        fail($sformatf("%s%s is missing or has %0d lines, expected %0d", name, suffix, i - start, count));
        return;
      end
    end
    if (start + count < size && (kind == 1 && in_mem[start + count] != '1 || kind == 2 && out_mem[start + count] != '1
                                 || kind == 3 && slot_mem[start + count] != '1)) begin
      fail($sformatf("%s%s has more than %0d lines", name, suffix, count));
    end
  endfunction

  function automatic void derive_crossing(string name, int x);
    int survivors = 0;
    crossing_words[x] = 0;
    crossing_found[x] = 0;
    crossing_vetoed[x] = 0;
    crossing_sent[x] = 0;
    crossing_first[x] = 0;
    crossing_ok[x] = 1'b0;
    for (int c = window_total - 1; c >= 0; c--) begin
      for (int lane = 0; lane < case_lanes; lane++) begin
        logic [63:0] line = in_mem[x * CASE_LINES + (lane / 2) * WINDOW_CYCLES * LINKS + c * LINKS + lane % 2];
        if (line[WORD_BITS]) begin
          crossing_words[x]++;
          crossing_first[x] = c;
        end
        else if (line[WORD_BITS-1:0] != 0) fail($sformatf("%s.in.hex: an invalid line holds a word", name));
      end
    end
    for (int i = 0; i < slot_total; i++) begin
      logic [63:0] slot = slot_mem[x * SLOT_LINES + i];
      if (slot[52]) crossing_found[x]++;
      if (slot[52] && slot[51]) crossing_vetoed[x]++;
      if (slot[52] && !slot[51]) survivors++;
      if (!slot[52] && slot != 0) fail($sformatf("%s.slots.hex: an empty slot holds data", name));
    end
    for (int r = 0; r < output_total; r++) begin
      logic [64:0] word = out_mem[x * OUTPUT_WORDS + r];
      if (word[TAG_BITS-1:0] != 0) fail($sformatf("%s.out.hex: a tag is not written as 0", name));
      if (word[OUT_VALID]) begin
        crossing_sent[x]++;
        if (r != crossing_sent[x] - 1) fail($sformatf("%s.out.hex: an empty rank precedes a candidate", name));
      end
      else if (word != 0) fail($sformatf("%s.out.hex: an empty rank holds data", name));
    end
    if (crossing_sent[x] != (survivors < OUTPUT_WORDS ? survivors : OUTPUT_WORDS)) begin
      fail($sformatf("%s crossing %0d: %0d candidates for %0d survivors", name, x - crossings_loaded, crossing_sent[x],
                     survivors));
    end
  endfunction

  // survivors by SIG, then lower sector, then lower seed rank, which the slot order already is
  function automatic void rank_slots(int x, output logic [63:0] words [OUTPUT_WORDS]);
    bit taken [SLOT_LINES];
    foreach (taken[i]) taken[i] = 1'b0;
    for (int r = 0; r < output_total; r++) begin
      int best = -1;
      logic [63:0] slot;
      for (int i = 0; i < slot_total; i++) begin
        slot = slot_mem[x * SLOT_LINES + i];
        if (slot[52] && !slot[51] && !taken[i]
            && (best < 0 || slot[48:31] > slot_mem[x * SLOT_LINES + best][48:31])) best = i;
      end
      words[r] = '0;
      if (best >= 0) begin
        slot = slot_mem[x * SLOT_LINES + best];
        taken[best] = 1'b1;
        words[r] = {1'b1, 4'(best / SEEDS), slot[50:49], slot[48:31], slot[30:20], slot[19:10], slot[9:0], 8'h00};
      end
    end
  endfunction

  // a case crossing moved by some sectors, with its output ranked again from the moved tile slots
  task automatic move_case(input int id, input int shift, output int moved);
    logic [63:0] words [OUTPUT_WORDS];
    int base = crossings_loaded;
    moved = cases_loaded;
    if (moved >= MAX_CASES || base + case_count[id] > MAX_CROSSINGS) begin
      fail("bench: no room for moved crossings");
      return;
    end
    case_name[moved] = $sformatf("%s moved by %0d sectors", case_name[id], shift);
    case_base[moved] = base;
    case_count[moved] = case_count[id];
    case_config[moved] = case_config[id];
    case_total[moved] = case_total[id];
    for (int x = 0; x < case_count[id]; x++) begin
      int from = case_base[id] + x;
      int to = base + x;
      for (int s = 0; s < sector_total; s++) begin
        int sector = (s + shift) % SECTORS;
        for (int i = 0; i < link_lines; i++) begin
          in_mem[to * CASE_LINES + sector * link_lines + i] = in_mem[from * CASE_LINES + s * link_lines + i];
        end
        for (int i = 0; i < SEEDS; i++) begin
          slot_mem[to * SLOT_LINES + sector * SEEDS + i] = slot_mem[from * SLOT_LINES + s * SEEDS + i];
        end
      end
      rank_slots(to, words);
      for (int r = 0; r < output_total; r++) out_mem[to * OUTPUT_WORDS + r] = {1'b0, words[r]};
      derive_crossing(case_name[moved], to);
      source_case[to] = moved;
      variant_next[to] = to;
    end
    cases_loaded++;
    crossings_loaded += case_count[id];
  endtask

  // crossings built here

  function automatic int distance(int a, int b);
    int difference = a > b ? a - b : b - a;
    return difference > 255 ? 255 : difference;
  endfunction

  // the tile slots of a crossing and its ranked output, as the chapter on the datapath defines them
  function automatic void compute_crossing(int x, logic [31:0] values [CONFIGS]);
    logic [63:0] words [OUTPUT_WORDS];
    for (int s = 0; s < sector_total; s++) begin
      int count = 0;
      int pt [BUFFER_DEPTH];
      int eta [BUFFER_DEPTH];
      int phi [BUFFER_DEPTH];
      int z0 [BUFFER_DEPTH];
      bit taken [BUFFER_DEPTH];
      for (int i = 0; i < link_lines; i++) begin
        logic [63:0] line = in_mem[x * CASE_LINES + s * link_lines + i];
        if (line[WORD_BITS]) begin
          pt[count] = int'(line[PT_MSB:PT_LSB]);
          eta[count] = int'($signed(line[ETA_MSB:ETA_LSB]));
          phi[count] = int'($signed(line[PHI_MSB:PHI_LSB]));
          z0[count] = int'($signed(line[Z0_MSB:Z0_LSB]));
          taken[count] = 1'b0;
          count++;
        end
      end
      for (int rank = 0; rank < SEEDS; rank++) begin
        int best = -1;
        logic [63:0] slot = '0;
        for (int i = 0; i < count; i++) begin
          if (!taken[i] && pt[i] > int'(values[0]) && phi[i] >= -int'(values[6]) && phi[i] < int'(values[6])
              && (best < 0 || pt[i] > pt[best])) best = i;
        end
        if (best >= 0) begin
          longint sig = 0;
          longint iso = 0;
          longint limit;
          taken[best] = 1'b1;
          for (int i = 0; i < count; i++) begin
            int deta = distance(eta[i], eta[best]);
            int dphi = distance(phi[i], phi[best]);
            longint d2 = longint'(deta * deta + dphi * dphi) & 'h1FFFF;
            bit window = (z0[i] > z0[best] ? z0[i] - z0[best] : z0[best] - z0[i]) <= int'(values[3]);
            if (window && d2 <= longint'(values[1])) sig = (sig + pt[i]) & 'h3FFFF;
            else if (window && d2 <= longint'(values[2])) iso = (iso + pt[i]) & 'h3FFFF;
          end
          limit = (longint'(values[4]) + ((sig * longint'(values[5])) >> 4)) & 'h7FFFFF;
          slot = {11'h0, 1'b1, iso > limit, 2'(rank), 18'(sig), 11'(eta[best]), 10'(phi[best]), 10'(z0[best])};
        end
        slot_mem[x * SLOT_LINES + s * SEEDS + rank] = slot;
      end
    end
    rank_slots(x, words);
    for (int r = 0; r < output_total; r++) out_mem[x * OUTPUT_WORDS + r] = {1'b0, words[r]};
  endfunction

  function automatic logic [63:0] track_line(int pt, int eta, int phi, int z0);
    return {15'h0, 1'b1, 14'(pt), 11'(eta), 10'(phi), 10'(z0), 3'($urandom)};
  endfunction

  // two strong home seeds in every sector at eta -700 and +700, each with a soft track in its annulus, in random
  // slot cycles of the window
  function automatic void isolated_crossing(int x);
    int place [2 * WINDOW_CYCLES];
    for (int i = 0; i < total_lines; i++) in_mem[x * CASE_LINES + i] = '0;
    for (int s = 0; s < sector_total; s++) begin
      for (int i = 0; i < link_lines; i++) place[i] = i;
      for (int i = link_lines - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        int swap = place[i];
        place[i] = place[j];
        place[j] = swap;
      end
      for (int seed = 0; seed < 2; seed++) begin
        int eta = seed == 0 ? -700 : 700;
        int phi = int'($urandom_range(89)) - 45;
        int z0 = int'($urandom_range(400)) - 200;
        int offset = 30 + int'($urandom_range(60));
        in_mem[x * CASE_LINES + s * link_lines + place[2 * seed]] = track_line(100 + $urandom_range(300), eta, phi, z0);
        in_mem[x * CASE_LINES + s * link_lines + place[2 * seed + 1]] =
          track_line(1 + $urandom_range(19), $urandom_range(1) ? eta + offset : eta - offset,
                     phi + int'($urandom_range(40)) - 20, z0 + int'($urandom_range(20)) - 10);
      end
    end
  endfunction

  // a case of count crossings under the configuration given, with new track words or with those of case inputs
  task automatic build_case(input string name, input logic [31:0] values [CONFIGS], input int count, input int inputs,
                            output int id);
    int base = crossings_loaded;
    id = cases_loaded;
    if (id >= MAX_CASES || base + count > MAX_CROSSINGS) begin
      fail("bench: no room for built crossings");
      return;
    end
    case_name[id] = name;
    case_base[id] = base;
    case_count[id] = count;
    case_config[id] = values;
    for (int x = base; x < base + count; x++) begin
      source_case[x] = id;
      variant_next[x] = x;
      if (inputs < 0) isolated_crossing(x);
      else begin
        int from = case_base[inputs] + x - base;
        for (int i = 0; i < total_lines; i++) in_mem[x * CASE_LINES + i] = in_mem[from * CASE_LINES + i];
        variant_next[x] = variant_next[from];
        variant_next[from] = x;
      end
      compute_crossing(x, values);
      derive_crossing(name, x);
    end
    cases_loaded++;
    crossings_loaded += count;
  endtask

  function automatic logic [63:0] expected_word(pending_t p, int rank);
    if (p.source < 0) return '0;
    return out_mem[p.source * OUTPUT_WORDS + rank][63:0];
  endfunction

  // enable as the sequencer sees it: 0, 1, or 2 while a change may or may not have arrived

  function automatic int enable_seen(realtime at, real ahead, real behind);
    int seen = 0;
    foreach (enable_changes[i]) begin
      if (enable_changes[i].early > at + behind) break;
      if (enable_changes[i].late < at - ahead) seen = enable_changes[i].value;
      else if (seen != int'(enable_changes[i].value)) seen = 2;
    end
    return seen;
  endfunction

  // registers holds the configuration registers while the new level lasts, which a rise lets the sequencer copy
  function automatic void enable_change(bit value, realtime early, realtime late, config_t registers);
    level_change_t change;
    change.value = value;
    change.early = early;
    change.late = late;
    change.registers = registers;
    enable_changes.push_back(change);
  endfunction

  // a fall from 1 that may arrive within the window, leaving out the start of a core reset that has ended since
  function automatic bit enable_falls(realtime at, real ahead, real behind);
    bit level = 1'b0;
    foreach (enable_changes[i]) begin
      if (enable_changes[i].early > at + behind) break;
      if (level && !enable_changes[i].value && enable_changes[i].late >= at - ahead
          && enable_changes[i].late >= core_end) return 1'b1;
      level = enable_changes[i].value;
    end
    return 1'b0;
  endfunction

  // Reads in every cycle from first to last, by a sequencer that read 1 just before: 0 if one of them surely sees 0,
  // 1 if no fall can reach them, else 2. The window reaches back to the read that armed or locked the sequencer.
  function automatic int enable_span(realtime first, realtime last);
    if (!enable_falls(last, last - first + 7.0 * clk_period, clk_period)) return 1;
    for (realtime at = first; at < last + 0.5 * clk_period; at += clk_period) begin
      if (enable_seen(at, 4.0 * clk_period, clk_period) == 0) return 0;
    end
    return 2;
  endfunction

  function automatic config_t pack_config(logic [31:0] values [CONFIGS]);
    config_t packed_values;
    for (int i = 0; i < config_total; i++) packed_values[32*i +: 32] = values[i];
    return packed_values;
  endfunction

  function automatic config_t registers_now();
    return pack_config(config_value);
  endfunction

  function automatic config_t case_registers(int id);
    return pack_config(case_config[id]);
  endfunction

  // a copy takes the registers of the last rise of the enable
  function automatic config_t config_at(realtime at);
    config_t copied = registers_now();
    foreach (enable_changes[i]) begin
      if (enable_changes[i].early > at + clk_period) break;
      if (enable_changes[i].value) copied = enable_changes[i].registers;
    end
    return copied;
  endfunction

  // sequencer model

  function automatic void keep_branch(sequencer_state_t state, realtime since, config_t shadow);
    branch_t branch;
    bit copied = state == SEQ_ARMING || state == SEQ_RUNNING;
    branch.state = state;
    branch.since = copied ? since : 0.0;
    branch.shadow = copied ? shadow : '0;
    foreach (next_branches[i]) begin
      if (next_branches[i].state == branch.state && next_branches[i].since == branch.since
          && next_branches[i].shadow == branch.shadow) return;
    end
    next_branches.push_back(branch);
  endfunction

  function automatic void reset_branches();
    next_branches.delete();
    keep_branch(SEQ_NOPHASE, 0.0, '0);
    branches = next_branches;
  endfunction

  // idle with a slot phase reads the enable in slot cycle 24 only
  function automatic void idle_read(realtime at);
    int seen = enable_seen(at, 4.0 * clk_period, clk_period);
    if (seen != 0) keep_branch(SEQ_ARMING, at + clk_period, config_at(at));
    if (seen != 1) keep_branch(SEQ_IDLE, 0.0, '0);
  endfunction

  // read of slot cycle 24 of the slot before, which decides this slot's crossing
  function automatic crossing_class_t read_decision(realtime at, output config_t shadow);
    int seen;
    bit processed = 1'b0;
    bit skipped = 1'b0;
    shadow = '0;
    if (core_reset_model) return CROSSING_NOT;
    next_branches.delete();
    foreach (branches[i]) begin
      case (branches[i].state)
        SEQ_RUNNING: begin
          seen = enable_span(branches[i].since, at);
          if (seen != 0) begin
            if (processed && shadow != branches[i].shadow) begin
              fail("bench: a crossing may be processed with either of two configurations");
            end
            processed = 1'b1;
            shadow = branches[i].shadow;
            keep_branch(SEQ_RUNNING, at + clk_period, branches[i].shadow);
          end
          if (seen != 1) begin
            skipped = 1'b1;
            keep_branch(SEQ_IDLE, 0.0, '0);
          end
        end

        // armed with no pulse since, it stays armed while it reads 1 and reads here again once idle
        SEQ_ARMING: begin
          skipped = 1'b1;
          seen = enable_span(branches[i].since, at);
          if (seen != 0) keep_branch(SEQ_ARMING, at + clk_period, branches[i].shadow);
          if (seen != 1) idle_read(at);
        end
        SEQ_IDLE: begin
          skipped = 1'b1;
          idle_read(at);
        end
        default: begin
          skipped = 1'b1;
          keep_branch(SEQ_NOPHASE, 0.0, '0);
        end
      endcase
    end
    branches = next_branches;
    if (!processed) return CROSSING_NOT;
    return skipped ? CROSSING_MAY : CROSSING_MUST;
  endfunction

  // A pulse in slot cycle 0 locks an arming sequencer, which runs if it still reads 1 in the cycle of the lock and
  // else returns to idle with the phase. Without a phase the sequencer arms on the first 1 it reads, so only the
  // level around the pulse counts.
  function automatic void pulse_decision(realtime at);
    int seen;
    if (core_reset_model) return;
    next_branches.delete();
    foreach (branches[i]) begin
      case (branches[i].state)
        SEQ_NOPHASE: begin
          seen = enable_seen(at, 5.0 * clk_period, clk_period);
          if (seen != 0) keep_branch(SEQ_RUNNING, at + 2.0 * clk_period, config_at(at));
          if (seen != 1) keep_branch(SEQ_NOPHASE, 0.0, '0);
          if (seen == 2 && enable_falls(at, 5.0 * clk_period, clk_period)) keep_branch(SEQ_IDLE, 0.0, '0);
        end
        SEQ_ARMING: begin
          seen = enable_span(branches[i].since, at + clk_period);
          if (seen != 0) keep_branch(SEQ_RUNNING, at + 2.0 * clk_period, branches[i].shadow);
          if (seen != 1) keep_branch(SEQ_IDLE, 0.0, '0);
        end
        default: keep_branch(branches[i].state, branches[i].since, branches[i].shadow);
      endcase
    end
    branches = next_branches;
  endfunction

  function automatic void extra_pulse_seen(realtime at);
    int counted = 0;
    if (core_reset_model) return;
    foreach (branches[i]) begin
      case (branches[i].state)
        SEQ_RUNNING, SEQ_IDLE: counted++;
        SEQ_NOPHASE: if (enable_seen(at, 5.0 * clk_period, clk_period) != 0) fail("bench: extra pulse while arming");
        default: fail("bench: extra pulse while arming");
      endcase
    end
    if (counted > 0 && counted < branches.size()) fail("bench: an extra pulse may or may not be counted");
    if (counted > 0) expected[CNT_SEQ]++;
  endfunction

  function automatic bit locked();
    foreach (branches[i]) if (branches[i].state != SEQ_RUNNING) return 1'b0;
    return branches.size() > 0;
  endfunction

  function automatic bit model_idle();
    foreach (branches[i]) if (branches[i].state != SEQ_IDLE && branches[i].state != SEQ_NOPHASE) return 1'b0;
    return pending.size() == 0 && burst_cycle == 0;
  endfunction

  // the same track words under the configuration that the sequencer copied
  function automatic int crossing_under(int x, config_t shadow);
    int variant = x;
    if (x < 0) return x;
    for (int i = 0; i < crossings_loaded; i++) begin
      if (case_registers(source_case[variant]) == shadow) return variant;
      variant = variant_next[variant];
      if (variant == x) break;
    end
    fail($sformatf("bench: no output of %s crossing %0d under the configuration that the sequencer copied",
                   case_name[source_case[x]], x - case_base[source_case[x]]));
    return x;
  endfunction

  // traffic driver

  function automatic plan_t idle_plan();
    plan_t idle;
    idle.source = -1;
    idle.pulse = !hold_pulses;
    idle.extra_pulse = 0;
    idle.late_cycle = 0;
    idle.flood = 1'b0;
    return idle;
  endfunction

  function automatic plan_t case_plan(int source);
    plan_t crossing = idle_plan();
    crossing.source = source;
    return crossing;
  endfunction

  function automatic void begin_slot();
    pending_t entry;
    config_t shadow = '0;
    slot_index++;
    slot_start_time = rise_time;
    slot_start_cycle = cycle;
    slot_class = CROSSING_NOT;
    if (slot_index > 0) slot_class = read_decision(slot_start_time - clk_period, shadow);
    plan = schedule.size() > 0 ? schedule.pop_front() : idle_plan();
    if (plan.pulse) pulse_decision(slot_start_time);
    if (hold_after >= 0 && slot_index >= hold_after) begin
      hold_pulses = 1'b1;
      hold_after = -1;
    end
    if (slot_class == CROSSING_NOT) return;
    if (link_mode != LINKS_COUNTED) fail("bench: a processed crossing meets a reset");
    entry.source = crossing_under(plan.source, shadow);
    entry.may = slot_class == CROSSING_MAY;
    entry.slot = slot_index;
    entry.start_cycle = slot_start_cycle;
    entry.first_cycle = slot_start_cycle + (entry.source >= 0 ? crossing_first[entry.source] : 0);
    pending.push_back(entry);
    started_total[CNT_CROSSINGS]++;
    if (entry.source >= 0) begin
      started_total[CNT_ACCEPTED] += crossing_words[entry.source];
      started_total[CNT_FOUND] += crossing_found[entry.source];
      started_total[CNT_VETOED] += crossing_vetoed[entry.source];
      started_total[CNT_SENT] += crossing_sent[entry.source];
    end
  endfunction

  function automatic void drive_cycle();
    logic [LANES_TOTAL-1:0] valid = '0;
    logic [LANES_TOTAL*WORD_BITS-1:0] words = '0;
    bit pulse;
    if (slot_cycle == 0) begin_slot();
    pulse = slot_cycle == 0 ? plan.pulse : plan.extra_pulse == slot_cycle;
    if (plan.flood) pulse = 1'b1;
    if (pulse && slot_cycle != 0) extra_pulse_seen(rise_time);
    if (link_mode != LINKS_QUIET && slot_cycle < WINDOW_CYCLES && plan.source >= 0) begin
      for (int lane = 0; lane < LANES_TOTAL; lane++) begin
        logic [63:0] line = in_mem[plan.source * CASE_LINES + (lane / 2) * WINDOW_CYCLES * LINKS
                                   + slot_cycle * LINKS + lane % 2];
        valid[lane] = line[WORD_BITS];
        words[lane*WORD_BITS +: WORD_BITS] = line[WORD_BITS-1:0];

        // an invalid lane carries a strong home seed, which must never be stored
        if (!valid[lane]) words[lane*WORD_BITS +: WORD_BITS] = {14'h3FFF, 11'(lane * 24 - 384), 10'd0, 10'd0, 3'd5};
      end
    end

    // words outside the window are strong home seeds, so any that entered a buffer would show in the output
    if (link_mode != LINKS_QUIET && slot_cycle >= WINDOW_CYCLES && plan.late_cycle == slot_cycle) begin
      for (int lane = 0; lane < LANES_TOTAL; lane++) begin
        valid[lane] = 1'b1;
        words[lane*WORD_BITS +: WORD_BITS] = {14'h3FFF, 11'(lane * 24 - 384), 10'd0, 10'd0, 3'd5};
      end
    end

    // a flood sets every lane in every cycle of a slot that is not processed
    if (link_mode != LINKS_QUIET && plan.flood) begin
      if (slot_class != CROSSING_NOT) fail("bench: a flood meets a processed crossing");
      for (int lane = 0; lane < LANES_TOTAL; lane++) begin
        valid[lane] = 1'b1;
        words[lane*WORD_BITS +: WORD_BITS] = {14'h3FFF, 11'(lane * 24 - 384), 10'd0, 10'd0, 3'd5};
      end
    end

    // every lane around the release of a core reset
    if (links_full) begin
      if (slot_class != CROSSING_NOT) fail("bench: a processed crossing meets a reset release");
      for (int lane = 0; lane < LANES_TOTAL; lane++) begin
        valid[lane] = 1'b1;
        words[lane*WORD_BITS +: WORD_BITS] = {14'h3FFF, 11'(lane * 24 - 384), 10'd0, 10'd0, 3'd5};
      end
    end

    // words of a crossing that is processed are counted as it leaves, every other word is dropped
    if (link_mode == LINKS_COUNTED && (slot_class == CROSSING_NOT || slot_cycle >= WINDOW_CYCLES)) begin
      expected[CNT_DROPPED] += $countones(valid);
    end

    trk_bx_start = pulse;
    trk_valid = valid;
    trk_word = words;
    slot_cycle = (slot_cycle + 1) % SLOT_CYCLES;
  endfunction

  always @(negedge clk) begin
    if (slots_on) drive_cycle();
  end

  // enable_phases keeps a few crossings queued
  always @(negedge clk) begin
    if (feeding && schedule.size() < 3) begin
      schedule.push_back(case_plan(feed_order[feed_next]));
      feed_next = (feed_next + 1) % feed_order.size();
    end
  end

  // output checker

  function automatic void count_processed(pending_t p);
    expected[CNT_CROSSINGS]++;
    if (p.source < 0) return;
    expected[CNT_ACCEPTED] += crossing_words[p.source];
    expected[CNT_FOUND] += crossing_found[p.source];
    expected[CNT_VETOED] += crossing_vetoed[p.source];
    expected[CNT_SENT] += crossing_sent[p.source];
  endfunction

  function automatic void count_skipped(pending_t p);
    if (p.source >= 0) expected[CNT_DROPPED] += crossing_words[p.source];
  endfunction

  function automatic bit first_words_match(pending_t p, logic [63:0] low, logic [63:0] high);
    logic [63:0] tag_mask = 64'((1 << TAG_BITS) - 1);
    return expected_word(p, 0) == (low & ~tag_mask) && expected_word(p, 1) == (high & ~tag_mask);
  endfunction

  function automatic void start_burst(logic [63:0] low, logic [63:0] high);
    longint interval;
    while (pending.size() > 0 && pending[0].may && !first_words_match(pending[0], low, high)) begin
      count_skipped(pending[0]);
      void'(pending.pop_front());
    end
    if (pending.size() == 0) begin
      if (!output_cut) fail($sformatf("output of a crossing that was not processed, first words %016h %016h", low,
                                      high));
      current_valid = 1'b0;
      return;
    end
    current = pending.pop_front();
    if (current.may && pending.size() > 0 && first_words_match(pending[0], low, high)) begin
      fail($sformatf("bench: %s and %s cannot be told apart", describe(current), describe(pending[0])));
    end
    if (cycle < current.start_cycle + WINDOW_CYCLES) begin
      fail($sformatf("%s leaves before its window closed", describe(current)));
    end
    current_valid = 1'b1;
    current_mismatches = 0;
    current_tag = processed_since_reset[TAG_BITS-1:0];
    processed_since_reset++;
    count_processed(current);
    if (current.source >= measure_low && current.source <= measure_high) begin
      if (last_first_cycle >= 0) begin
        interval = cycle - last_first_cycle;
        if (interval > worst_interval) worst_interval = int'(interval);
      end
      last_first_cycle = cycle;
    end
  endfunction

  function automatic void check_word(int rank, logic [63:0] seen);
    logic [63:0] wanted = expected_word(current, rank) | 64'(current_tag);
    if (seen == wanted) return;
    current_mismatches++;
    if (current_mismatches <= 3) begin
      fail($sformatf("%s rank %0d: expected %s, seen %s", describe(current), rank, word_fields(wanted),
                     word_fields(seen)));
    end
  endfunction

  function automatic void end_burst();
    longint latency = cycle - current.first_cycle;
    burst_cycle = 0;
    if (!current_valid) return;
    crossings_seen++;
    sent_finished += current.source >= 0 ? crossing_sent[current.source] : 0;
    if (latency > MAX_LATENCY) begin
      fail($sformatf("%s: latency %0d cycles, over %0d", describe(current), latency, MAX_LATENCY));
    end
    if (latency > worst_latency) worst_latency = int'(latency);
    if (current.source >= 0 && current_mismatches == 0) crossing_ok[current.source] = 1'b1;
  endfunction

  function automatic void expire_pending();
    while (pending.size() > 0 && cycle > pending[0].start_cycle + EXPIRY_CYCLES) begin
      if (pending[0].may) count_skipped(pending[0]);
      else fail($sformatf("%s was processed but never left", describe(pending[0])));
      void'(pending.pop_front());
    end
  endfunction

  function automatic void check_cycle();
    logic [63:0] low = cand_word[OUT_BITS-1:0];
    logic [63:0] high = cand_word[2*OUT_BITS-1:OUT_BITS];
    if (!cand_valid) begin
      if (cand_first) fail("cand_first is 1 while cand_valid is 0");
      if (cand_word != '0) fail($sformatf("cand_word is %032h while cand_valid is 0", cand_word));
      if (burst_cycle != 0) begin
        fail($sformatf("a crossing stops after %0d output cycles", burst_cycle));
        burst_cycle = 0;
      end
      expire_pending();
      return;
    end
    if (burst_cycle == 0) begin
      if (!cand_first) fail("cand_valid rises without cand_first");
      start_burst(low, high);
    end
    else if (cand_first) fail($sformatf("cand_first in output cycle %0d of a crossing", burst_cycle));
    if (current_valid) begin
      check_word(2 * burst_cycle, low);
      check_word(2 * burst_cycle + 1, high);
    end
    burst_cycle++;
    if (burst_cycle == OUTPUT_CYCLES) end_burst();
  endfunction

  always @(negedge clk) begin
    if (check_outputs) check_cycle();
  end

  // reset views

  function automatic bit in_reset_at(input realtime changes [$], input realtime t, input bit apb);
    bit active = 1'b0;
    realtime release_time = 0.0;
    foreach (changes[i]) begin
      if (changes[i] > t) break;
      active = i % 2 == 0;
      release_time = changes[i];
    end
    if (active) return 1'b1;
    if (!apb || changes.size() == 0) return 1'b0;
    return t < pclk_rise_after(release_time) + PCLK_PERIOD;
  endfunction

  // 0 or 1 where STATUS.CORE_RESET is exact at an access ending at done, 2 within its lag
  function automatic int core_reset_view(realtime done);
    foreach (core_changes[i]) begin
      if (core_changes[i] > done - STATUS_LAG && core_changes[i] <= done) return 2;
    end
    return in_reset_at(core_changes, done, 1'b0);
  endfunction

  function automatic int snap_busy_view(realtime done);
    if (done <= snap_accepted + 2.0 * PCLK_PERIOD + 0.1) return 1;
    if (done >= snap_accepted + 9.0 * PCLK_PERIOD - 0.1) return 0;
    return 2;
  endfunction

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
    if (pready_monitor && apb_pready !== !in_reset_at(apb_changes, $realtime, 1'b1)) begin
      fail($sformatf("apb_pready is %0d, the APB reset is %s", apb_pready,
                     in_reset_at(apb_changes, $realtime, 1'b1) ? "active" : "not active"));
    end
  end

  // APB master, one process that serves the transfers of the runs in order

  always begin : apb_master
    apb_request_t request;
    int waits;
    @(negedge pclk);
    if (apb_requests.size() == 0) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
    end
    else begin
      request = apb_requests.pop_front();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.addr;
      apb_pwdata = request.data;
      @(negedge pclk);
      apb_penable = 1'b1;
      #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      waits = 0;
      while (!apb_pready && waits < APB_WAIT_LIMIT) begin
        waits++;
        @(negedge pclk);
        #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      end
      if (!apb_pready) fail($sformatf("an APB transfer to %03h waits over %0d cycles", request.addr, APB_WAIT_LIMIT));
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      @(posedge pclk);
      apb_done = $realtime;
      apb_served++;
      if (!request.hold) begin
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
      end
    end
  end

  // with hold the next transfer follows at once, else the bus idles for a cycle
  function automatic longint apb_submit(bit write, logic [11:0] addr, logic [31:0] data, bit hold);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.hold = hold;
    apb_requests.push_back(request);
    apb_submitted++;
    return apb_submitted;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit hold,
                              output logic [31:0] rdata, output bit error, output realtime done);
    longint ticket = apb_submit(write, addr, data, hold);
    wait (apb_served >= ticket);
    rdata = apb_read_data;
    error = apb_error;
    done = apb_done;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value, output bit error,
                               output realtime done, input bit hold = 1'b0);
    apb_transfer(1'b0, addr, 32'hFFFF_FFFF, hold, value, error, done);
  endtask

  function automatic void check_read(string label, logic [11:0] addr, logic [31:0] wanted, bit wanted_error,
                                     logic [31:0] value, bit error);
    if (error != wanted_error || value != (wanted_error ? 32'h0 : wanted)) begin
      fail($sformatf("%s: read of %03h gives %08h with pslverr %0d, expected %08h with pslverr %0d", label, addr,
                     value, error, wanted_error ? 32'h0 : wanted, wanted_error));
    end
  endfunction

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted, input bit wanted_error,
                             input string label, input bit hold = 1'b0);
    logic [31:0] value;
    bit error;
    realtime done;
    read_register(addr, value, error, done, hold);
    check_read(label, addr, wanted, wanted_error, value, error);
  endtask

  function automatic void note_write(logic [11:0] addr, logic [31:0] data, realtime done);
    if (addr == ADDR_CTRL && data[0] != ctrl_enable) begin
      ctrl_enable = data[0];
      enable_change(data[0], done, done, registers_now());
    end
    if (addr == ADDR_SNAP && data[0]) snap_accepted = done;
    if (addr >= ADDR_CONFIG && addr < ADDR_CONFIG + 4 * CONFIGS) begin
      config_value[(addr - ADDR_CONFIG) / 4] = data & config_mask((addr - ADDR_CONFIG) / 4);
    end
  endfunction

  function automatic void check_write(string label, logic [11:0] addr, logic [31:0] data, bit wanted_error,
                                      logic [31:0] value, bit error, realtime done);
    if (error != wanted_error) fail($sformatf("%s: write of %08h to %03h gives pslverr %0d, expected %0d", label, data,
                                              addr, error, wanted_error));
    if (error && value != 0) fail($sformatf("%s: a refused write returns read data %08h", label, value));
    if (!error) note_write(addr, data, done);
  endfunction

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input bit wanted_error,
                                input string label, input bit hold = 1'b0);
    logic [31:0] value;
    bit error;
    realtime done;
    apb_transfer(1'b1, addr, data, hold, value, error, done);
    check_write(label, addr, data, wanted_error, value, error, done);
  endtask

  function automatic void check_status_value(string label, logic [31:0] value, bit error, realtime done);
    int core = core_reset_view(done);
    int busy = snap_busy_view(done);
    int idle = idle_expect;

    // synchronizers of the pclk side restart with the APB reset and lag as after a change
    foreach (apb_changes[i]) begin
      if (i % 2 == 1 && apb_changes[i] > done - STATUS_LAG - 2.0 * PCLK_PERIOD) begin
        core = 2;
        idle = 2;
      end
    end
    if (error || value[31:3] != 0 || idle != 2 && value[0] != idle[0] || busy != 2 && value[1] != busy[0]
        || core != 2 && value[2] != core[0]) begin
      fail($sformatf("%s: STATUS reads %08h with pslverr %0d, expected IDLE %s, SNAP_BUSY %s, CORE_RESET %s", label,
                     value, error, idle == 2 ? "either" : $sformatf("%0d", idle),
                     busy == 2 ? "either" : $sformatf("%0d", busy), core == 2 ? "either" : $sformatf("%0d", core)));
    end
  endfunction

  task automatic check_status(input string label, output logic [31:0] value, input bit hold = 1'b0);
    bit error;
    realtime done;
    read_register(ADDR_STATUS, value, error, done, hold);
    check_status_value(label, value, error, done);
  endtask

  task automatic wait_idle(input string label);
    logic [31:0] value;
    idle_expect = 2;
    for (int i = 0; i < poll_limit; i++) begin
      check_status(label, value);
      if (value[0]) begin
        idle_expect = 1;
        if (burst_cycle != 0) fail($sformatf("%s: STATUS.IDLE while a crossing is leaving", label));
        while (pending.size() > 0) begin
          if (!pending[0].may) fail($sformatf("%s: STATUS.IDLE before %s left", label, describe(pending[0])));
          count_skipped(pending[0]);
          void'(pending.pop_front());
        end
        return;
      end
    end
    fail($sformatf("%s: STATUS.IDLE not set within %0d reads", label, poll_limit));
  endtask

  // snapshot and counters

  task automatic wait_snapshot(input string label);
    logic [31:0] value;
    for (int i = 0; i < busy_limit; i++) begin
      check_status(label, value, 1'b1);
      if (!value[1]) break;
    end
    if (value[1]) fail($sformatf("%s: STATUS.SNAP_BUSY does not clear", label));
  endtask

  task automatic take_snapshot(input string label);
    write_register(ADDR_SNAP, 32'h1, 1'b0, label, 1'b1);
    wait_snapshot(label);
  endtask

  task automatic read_counters(input string label, output longint values [COUNTERS], input bit hold = 1'b0);
    logic [31:0] low;
    logic [31:0] high;
    bit error_low;
    bit error_high;
    realtime done;
    for (int i = 0; i < counter_total; i++) begin
      read_register(ADDR_COUNTER + 12'(8 * i), low, error_low, done, 1'b1);
      read_register(ADDR_COUNTER + 12'(8 * i + 4), high, error_high, done, i < COUNTERS - 1 || hold);
      if (error_low || error_high || high[31:16] != 0) begin
        fail($sformatf("%s: %s reads %08h %08h with pslverr %0d %0d", label, counter_name(i), high, low, error_low,
                       error_high));
      end
      values[i] = {16'h0, high[15:0], low};
    end
  endtask

  task automatic check_counters(input string label);
    longint values [COUNTERS];
    take_snapshot(label);
    read_counters(label, values);
    for (int i = 0; i < counter_total; i++) begin
      if (values[i] != expected[i]) fail($sformatf("%s: %s is %0d, expected %0d", label, counter_name(i), values[i],
                                                   expected[i]));
      snapshot_value[i] = expected[i];
    end
    $display("%s: counters %0d %0d %0d %0d %0d %0d %0d", label, values[0], values[1], values[2], values[3], values[4],
             values[5], values[6]);
  endtask

  // a snapshot in mid-traffic, each count between what had surely happened and what could have
  task automatic snapshot_in_traffic(input string label, output longint values [COUNTERS]);
    longint low [COUNTERS];
    longint high [COUNTERS];
    low = expected;
    low[CNT_SENT] = sent_finished;
    take_snapshot(label);
    high = started_total;
    high[CNT_DROPPED] = expected[CNT_DROPPED];
    high[CNT_SEQ] = expected[CNT_SEQ];
    read_counters(label, values);
    for (int i = 0; i < counter_total; i++) begin
      if (values[i] < low[i] || values[i] > high[i]) begin
        fail($sformatf("%s: %s is %0d, expected %0d to %0d", label, counter_name(i), values[i], low[i], high[i]));
      end
    end
    snapshot_value = values;
  endtask

  task automatic check_snapshot_held(input string label);
    longint values [COUNTERS];
    read_counters(label, values);
    for (int i = 0; i < counter_total; i++) begin
      if (values[i] != snapshot_value[i]) fail($sformatf("%s: %s reads %0d, the snapshot holds %0d", label,
                                                         counter_name(i), values[i], snapshot_value[i]));
    end
  endtask

  // configuration

  task automatic configure(input int id, input string label);
    for (int i = 0; i < config_total; i++) begin
      write_register(ADDR_CONFIG + 12'(4 * i), case_config[id][i], 1'b0, label);
    end
    check_configuration(label);
  endtask

  task automatic check_configuration(input string label);
    for (int i = 0; i < config_total; i++) expect_read(ADDR_CONFIG + 12'(4 * i), config_value[i], 1'b0, label);
  endtask

  function automatic void require_reset_config(int id);
    for (int i = 0; i < config_total; i++) begin
      if (case_config[id][i] != CONFIG_RESET[i]) fail($sformatf("case %s does not use the reset value of %s",
                                                                case_name[id], config_name(i)));
    end
  endfunction

  // phase-timed writes

  // the write completes at the pclk edge given, which the caller has placed in the slot
  task automatic write_at_edge(input logic [11:0] addr, input logic [31:0] data, input realtime rise,
                               input string label);
    logic [31:0] value;
    bit error;
    realtime done;
    #(rise - 1.6 * PCLK_PERIOD - $realtime);
    apb_transfer(1'b1, addr, data, 1'b0, value, error, done);
    if (done > rise + 0.01 || done < rise - 0.01) fail("bench: a timed write missed its edge");
    if (error != (addr != ADDR_CTRL && ctrl_enable)) fail($sformatf("%s: write of %08h to %03h gives pslverr %0d",
                                                                    label, data, addr, error));
    if (!error) note_write(addr, data, done);
  endtask

  task automatic write_at_phase(input logic [11:0] addr, input logic [31:0] data, input int low, input int high,
                                input longint in_slot, input string label);
    realtime rise;
    longint slot;
    int phase;
    bit clean;
    if (in_slot >= 0) wait (slot_index >= in_slot - 2);
    rise = pclk_rise_after($realtime + 2.5 * PCLK_PERIOD);
    for (int i = 0; i < search_limit; i++) begin
      slot_position(rise, slot, phase, clean);
      if (clean && phase >= low && phase <= high && (in_slot < 0 || slot == in_slot)) break;
      rise += PCLK_PERIOD;
    end
    if (!clean || phase < low || phase > high || in_slot >= 0 && slot != in_slot) begin
      fail($sformatf("bench: no pclk edge at slot cycles %0d to %0d of slot %0d, now in slot %0d", low, high, in_slot,
                     slot_index));
    end
    write_at_edge(addr, data, rise, label);
  endtask

  function automatic realtime slot_time(longint slot);
    return slot_start_time + real'(slot - slot_index) * SLOT_CYCLES * clk_period;
  endfunction

  // the first edge after earliest whose slot cycle is not covered yet, else the first edge
  function automatic realtime choose_edge(realtime earliest, logic [SLOT_CYCLES-1:0] covered);
    realtime soonest = $realtime + 2.5 * PCLK_PERIOD;
    realtime rise = pclk_rise_after(earliest > soonest ? earliest : soonest);
    realtime first = -1.0;
    longint slot;
    int phase;
    bit clean;
    for (int i = 0; i < search_limit; i++) begin
      slot_position(rise, slot, phase, clean);
      if (clean && first < 0.0) first = rise;
      if (clean && !covered[phase]) return rise;
      if (first >= 0.0 && i >= choice_limit) return first;
      rise += PCLK_PERIOD;
    end
    return first;
  endfunction

  function automatic real random_between(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic write_config(input logic [31:0] values [CONFIGS], input string label);
    for (int i = 0; i < config_total; i++) write_register(ADDR_CONFIG + 12'(4 * i), values[i], 1'b0, label);
  endtask

  // CTRL written with first and then at once with its inverse, the first write completing at the edge given
  task automatic write_pair_at_edge(input bit first, input realtime rise, input string label);
    logic [31:0] value;
    bit error;
    realtime done;
    #(rise - 1.6 * PCLK_PERIOD - $realtime);
    apb_transfer(1'b1, ADDR_CTRL, 32'(first), 1'b1, value, error, done);
    if (done > rise + 0.01 || done < rise - 0.01) fail("bench: a timed write missed its edge");
    check_write(label, ADDR_CTRL, 32'(first), 1'b0, value, error, done);
    apb_transfer(1'b1, ADDR_CTRL, 32'(!first), 1'b0, value, error, done);
    if (done > rise + 2.0 * PCLK_PERIOD + 0.01 || done < rise + 2.0 * PCLK_PERIOD - 0.01) begin
      fail("bench: the second of two timed writes missed its edge");
    end
    check_write(label, ADDR_CTRL, 32'(!first), 1'b0, value, error, done);
  endtask

  // the first clean pclk edge after earliest in slot cycles low to high, where -1 is slot cycle 24 of the slot before
  function automatic realtime edge_near(realtime earliest, int low, int high);
    realtime soonest = $realtime + 2.5 * PCLK_PERIOD;
    realtime rise = pclk_rise_after(earliest > soonest ? earliest : soonest);
    longint slot;
    int phase;
    bit clean;
    for (int i = 0; i < search_limit; i++) begin
      slot_position(rise, slot, phase, clean);
      if (clean && (phase >= low && phase <= high || phase - SLOT_CYCLES >= low && phase - SLOT_CYCLES <= high)) begin
        return rise;
      end
      rise += PCLK_PERIOD;
    end
    fail($sformatf("bench: no pclk edge at slot cycles %0d to %0d", low, high));
    return rise;
  endfunction

  // engine control

  task automatic start_slots();
    slots_on = 1'b1;
    wait (slot_index >= 2);
  endtask

  task automatic wait_lock(input string label);
    for (int i = 0; i < 200 && !locked(); i++) @(negedge clk);
    if (!locked()) fail($sformatf("bench: %s, the sequencer model does not lock", label));
  endtask

  task automatic lock_engine(input string label);
    wait_lock(label);
    fork
      begin
        #(STATUS_LAG + PCLK_PERIOD);
        if (ctrl_enable && locked()) idle_expect = 0;
      end
    join_none
  endtask

  task automatic enable_engine(input string label);
    idle_expect = 2;
    write_at_phase(ADDR_CTRL, 32'h1, 4, 16, -1, label);
    lock_engine(label);
  endtask

  function automatic longint push_case(int id, int first, int count);
    for (int x = first; x < first + count; x++) schedule.push_back(case_plan(case_base[id] + x));
    return slot_index + schedule.size();
  endfunction

  task automatic disable_in_slot(input longint last_slot, input string label);
    idle_expect = 2;
    write_at_phase(ADDR_CTRL, 32'h0, 4, 16, last_slot, label);
  endtask

  task automatic disable_soon(input string label);
    disable_in_slot(slot_index + (schedule.size() > 3 ? schedule.size() : 3), label);
  endtask

  task automatic run_case(input int id, input string label);
    longint last_slot;
    enable_engine(label);
    last_slot = push_case(id, 0, case_count[id]);
    disable_in_slot(last_slot, label);
    wait_idle(label);
  endtask

  function automatic bit all_ok(int id, int first, int count);
    for (int x = first; x < first + count; x++) if (!crossing_ok[case_base[id] + x]) return 1'b0;
    return 1'b1;
  endfunction

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_changes.push_back($realtime);
    core_reset_model = 1'b1;
    link_mode = LINKS_IGNORED;
    reset_branches();
    enable_change(1'b0, $realtime, $realtime, registers_now());
    pending.delete();
    slot_class = CROSSING_NOT;
    foreach (expected[i]) expected[i] = 0;
    foreach (started_total[i]) started_total[i] = 0;
    sent_finished = 0;
    processed_since_reset = 0;
    idle_expect = 2;

    // a crossing that is leaving, or starts to before the first clk edge of the reset, stops at that edge
    output_cut = 1'b1;
    fork
      begin
        @(posedge clk);
        #(0.25 * clk_period);
        burst_cycle = 0;
        current_valid = 1'b0;
        output_cut = 1'b0;
      end
    join_none
  endtask

  // The reset ends at the second clk edge after the release, and the words of the next cycle are counted. Every lane
  // is set from the release up to that first counted cycle, so that words sampled in the last reset cycle must not be
  // counted. A release within 2 % of a period of a clk edge leaves that cycle uncertain, so the links stay quiet
  // around it instead.
  task automatic core_reset_release(input real hold_cycles = 1.0);
    realtime release_time;
    realtime end_time;
    real phase = ($realtime + hold_cycles * clk_period - clk_half) / clk_period;
    bit clean;
    phase -= $floor(phase);
    clean = phase > 0.02 && phase < 0.98;
    releases++;
    if (clean) links_full = 1'b1;
    else link_mode = LINKS_QUIET;
    #(hold_cycles * clk_period);
    rst_n = 1'b1;
    release_time = $realtime;
    end_time = clk_rise_after(release_time) + clk_period;

    // An APB reset that has just fallen clears CTRL.ENABLE and the configuration only at the next pclk edge, so the
    // sequencer may still copy the old registers and arm before it reads 0.
    if (!ctrl_enable && apb_enable_late > release_time) begin
      enable_change(1'b1, release_time, end_time + 0.01, config_before_reset);
      enable_change(1'b0, release_time, apb_enable_late > end_time ? apb_enable_late : end_time + 0.01,
                    config_before_reset);
    end
    else enable_change(ctrl_enable, release_time, end_time + 0.01, registers_now());
    #(end_time - $realtime);
    core_changes.push_back(end_time);
    core_end = end_time;
    core_reset_model = 1'b0;
    foreach (snapshot_value[i]) snapshot_value[i] = 0;

    // the first counted cycle
    if (clean) begin
      #(0.25 * clk_period);
      link_mode = LINKS_COUNTED;
      #(clk_period);
      links_full = 1'b0;
      full_releases++;
      #(0.75 * clk_period);
    end
    else #(3.0 * clk_period);
    link_mode = LINKS_COUNTED;
  endtask

  function automatic void apb_reset_assert();
    presetn = 1'b0;
    apb_changes.push_back($realtime);
    config_before_reset = registers_now();
    if (ctrl_enable) begin
      apb_enable_late = pclk_rise_after($realtime) + 0.1;
      enable_change(1'b0, $realtime, apb_enable_late, config_before_reset);
    end
    ctrl_enable = 1'b0;
    foreach (config_value[i]) config_value[i] = CONFIG_RESET[i];
    idle_expect = 2;
  endfunction

  function automatic void apb_reset_release();
    presetn = 1'b1;
    apb_changes.push_back($realtime);
  endfunction

  task automatic start_run();
    foreach (in_mem[i]) in_mem[i] = '1;
    foreach (out_mem[i]) out_mem[i] = '1;
    foreach (slot_mem[i]) slot_mem[i] = '1;
    foreach (expected[i]) expected[i] = 0;
    foreach (started_total[i]) started_total[i] = 0;
    foreach (snapshot_value[i]) snapshot_value[i] = 0;
    foreach (config_value[i]) config_value[i] = CONFIG_RESET[i];
    core_changes.push_back(0.0);
    apb_changes.push_back(0.0);
    enable_change(1'b0, 0.0, 0.0, registers_now());
    reset_branches();
    #(8.0);
    check_outputs = 1'b1;
    #(28.0);
    apb_reset_release();
    #(13.3);
    rst_n = 1'b1;
    core_changes.push_back(clk_rise_after($realtime) + clk_period);
    #(5.0 * clk_period);
    core_reset_model = 1'b0;
    #(STATUS_LAG + PCLK_PERIOD);
    idle_expect = 1;
  endtask

  task automatic finish_run();
    if (pending.size() != 0 || burst_cycle != 0) fail($sformatf("%0d crossings still due at the end",
                                                                pending.size()));
    if (worst_latency >= 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (releases > 0) $display("%s: every lane set in the last core reset cycle at %0d of %0d releases", test_name,
                               full_releases, releases);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int id;
    longint last_slot;
    logic [31:0] value;
    watchdog_cycles = 12000;
    load_case("workload", id);
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "workload ID");
    configure(id, "workload configuration");
    start_slots();
    enable_engine("workload enable");
    measure_low = case_base[id];
    measure_high = case_base[id] + case_count[id] - 1;
    last_slot = push_case(id, 0, case_count[id]);
    wait (slot_index >= last_slot - case_count[id] + 20);
    check_status("workload running", value);
    disable_in_slot(last_slot, "workload disable");
    wait_idle("workload drain");
    for (int i = 0; i < 5; i++) begin
      if (expected[i + (i >= 2 ? 1 : 0)] != case_total[id][i]) fail("the workload counts differ from workload.cnt.hex");
    end
    if (expected[CNT_DROPPED] != 0 || expected[CNT_SEQ] != 0) fail("bench: the workload drops words");
    check_counters("workload");
    $display("workload: %0d crossings back to back, every word and tag checked, tags wrapped %0d times",
             crossings_seen, crossings_seen / 256);
    $display("FIGURE crossing_interval_cycles %0d", worst_interval);
    if (worst_interval > MAX_INTERVAL) fail($sformatf("crossing interval %0d cycles, over %0d", worst_interval,
                                                      MAX_INTERVAL));
    if (worst_interval < 0) fail("no crossing interval measured");

    // WORDS_ACCEPTED is now past the low half of its counter, and a core reset must clear both halves
    core_reset_assert();
    core_reset_release();
    #(STATUS_LAG + PCLK_PERIOD);
    check_snapshot_held("workload snapshot after a core reset");
    check_counters("workload after a core reset");
  endtask

  task automatic run_boundary();
    string names [$] = '{"boundary_default", "boundary_extreme", "boundary_noseed", "boundary_zero", "boundary_window",
                         "boundary_veto", "boundary_slope"};
    int id;
    int errors_before;
    watchdog_cycles = 16000;
    start_slots();
    foreach (names[k]) begin
      errors_before = errors;
      load_case(names[k], id);
      configure(id, {names[k], " configuration"});
      run_case(id, names[k]);
      check_counters(names[k]);
      if (errors == errors_before && all_ok(id, 0, case_count[id])) begin
        $display("%s: %0d crossings ok", names[k], case_count[id]);
      end
    end
  endtask

  task automatic run_sectors();
    string names [$] = '{"boundary_default", "boundary_extreme", "boundary_noseed", "boundary_zero", "review",
                         "boundary_window", "boundary_veto", "boundary_slope"};
    int id;
    int moved;
    int first;
    bit good;
    longint last_slot;
    watchdog_cycles = 60000;
    start_slots();
    foreach (names[k]) begin
      load_case(names[k], id);
      first = cases_loaded;
      for (int shift = 1; shift < sector_total; shift++) move_case(id, shift, moved);
      configure(id, {names[k], " configuration"});
      enable_engine(names[k]);
      for (int c = first; c < cases_loaded; c++) void'(push_case(c, 0, case_count[c]));
      last_slot = slot_index + schedule.size();
      disable_in_slot(last_slot, names[k]);
      wait_idle(names[k]);
      check_counters({names[k], " in every sector"});
      good = 1'b1;
      for (int c = first; c < cases_loaded; c++) good &= all_ok(c, 0, case_count[c]);
      if (good) $display("sectors: %s moved to every sector, %0d crossings ok", names[k],
                         (cases_loaded - first) * case_count[id]);
      else fail($sformatf("sectors: %s, a moved crossing is wrong or missing", names[k]));
    end
  endtask

  function automatic logic [PT_BITS-1:0] seed_pt(int x, logic [63:0] word);
    int sector = word[OUT_SECTOR_MSB:OUT_SECTOR_LSB];
    for (int i = 0; i < link_lines; i++) begin
      logic [63:0] line = in_mem[x * CASE_LINES + sector * WINDOW_CYCLES * LINKS + i];
      if (line[WORD_BITS] && line[ETA_MSB:Z0_LSB] == {word[OUT_ETA_MSB:OUT_ETA_LSB], word[OUT_PHI_MSB:OUT_PHI_LSB],
                                                      word[OUT_Z0_MSB:OUT_Z0_LSB]}) return line[PT_MSB:PT_LSB];
    end
    return '0;
  endfunction

  function automatic int sector_words(int x, int sector);
    int count = 0;
    for (int i = 0; i < link_lines; i++) begin
      count += in_mem[x * CASE_LINES + sector * WINDOW_CYCLES * LINKS + i][WORD_BITS];
    end
    return count;
  endfunction

  function automatic bit sector_holds_phi(int x, int sector, int phi);
    for (int i = 0; i < link_lines; i++) begin
      logic [63:0] line = in_mem[x * CASE_LINES + sector * WINDOW_CYCLES * LINKS + i];
      if (line[WORD_BITS] && $signed(line[PHI_MSB:PHI_LSB]) == phi) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the finding each crafted crossing stands for, checked against its content
  function automatic bit review_layout_holds(int id, int finding);
    int base = case_base[id];
    bit found = 1'b0;
    case (finding)
      0: begin
        bit far = 1'b0;
        for (int i = 0; i < total_lines; i++) begin
          logic [63:0] line = in_mem[base * CASE_LINES + i];
          int z0 = $signed(line[Z0_MSB:Z0_LSB]);
          if (line[WORD_BITS] && z0 < 0 && z0 >= -int'(case_config[id][3])) found = 1'b1;
          if (line[WORD_BITS] && z0 > 127) far = 1'b1;
        end
        return found && far;
      end
      1: begin
        for (int pair = 0; pair < 2; pair++) begin
          for (int s = 0; s < sector_total; s++) begin
            if (sector_words(base + 1 + 2 * pair, s) == BUFFER_DEPTH
                && sector_words(base + 2 + 2 * pair, s) < BUFFER_DEPTH - 5) found = 1'b1;
          end
          if (!found) return 1'b0;
          found = 1'b0;
        end
        return 1'b1;
      end
      2: begin
        for (int x = base + 5; x <= base + 6; x++) begin
          for (int a = 0; a < output_total; a++) begin
            for (int b = a + 1; b < output_total; b++) begin
              logic [63:0] word_a = out_mem[x * OUTPUT_WORDS + a][63:0];
              logic [63:0] word_b = out_mem[x * OUTPUT_WORDS + b][63:0];
              if (word_a[OUT_VALID] && word_b[OUT_VALID] && seed_pt(x, word_a) < seed_pt(x, word_b)) found = 1'b1;
            end
          end
        end
        return found;
      end
      3: begin
        if (!sector_holds_phi(base + 7, 4, 38) || !sector_holds_phi(base + 7, 4, 90)
            || !sector_holds_phi(base + 7, 3, 139) || sector_holds_phi(base + 7, 3, 90)) return 1'b0;
        for (int r = 0; r < output_total; r++) begin
          logic [63:0] word = out_mem[(base + 7) * OUTPUT_WORDS + r][63:0];
          if (word[OUT_VALID] && word[OUT_SECTOR_MSB:OUT_SECTOR_LSB] inside {3, 4}) return 1'b0;
        end
        return 1'b1;
      end
      default: return case_config[id][1] == 26 * 26 && case_config[id][2] == 102 * 102;
    endcase
  endfunction

  task automatic run_review();
    // crossings of each finding, in the order in which the case generator writes them
    string labels [$] = '{"R1", "R2", "R11", "overlap", "radii"};
    int first [$] = '{0, 1, 5, 7, 8};
    int count [$] = '{1, 4, 2, 1, 1};
    int id;
    watchdog_cycles = 4000;
    load_case("review", id);
    if (case_count[id] != first[$] + count[$]) fail($sformatf("review case has %0d crossings, the bench knows %0d",
                                                              case_count[id], first[$] + count[$]));
    configure(id, "review configuration");
    start_slots();
    run_case(id, "review");
    check_counters("review");
    foreach (labels[k]) begin
      if (!review_layout_holds(id, k)) fail($sformatf("review %s: the crossings no longer hold that case", labels[k]));
      else if (!all_ok(id, first[k], count[k])) fail($sformatf("review %s: wrong output", labels[k]));
      else $display("review %s ok", labels[k]);
    end
  endtask

  // every lane valid only in the cycle sampled at the given clk edge after the release of rst_n, edge 2 being the end
  // of the core reset, with the engine disabled
  task automatic words_after_release(input int sampled);
    string label = $sformatf("reset_core words sampled at clk edge %0d after the release", sampled);
    @(posedge clk);
    #(random_between(0.1, 0.9) * clk_period);
    core_reset_assert();
    fork
      core_reset_release(3.0);
      begin
        @(posedge rst_n);
        repeat (sampled - 1) @(posedge clk);
        @(negedge clk);
        trk_valid = '1;
        @(negedge clk);
        trk_valid = '0;
      end
    join
    expected[CNT_DROPPED] = sampled > 2 ? LANES_TOTAL : 0;
    #(STATUS_LAG + PCLK_PERIOD);
    check_counters(label);
  endtask

  task automatic run_reset_core();
    int id;
    longint kept [COUNTERS];
    logic [31:0] value;
    bit error;
    realtime done;
    realtime rise;
    longint slot;
    int phase;
    bit clean;
    int first_after;
    int first_short;
    int seen_before;
    int next_crossing = 0;
    longint pulse_slot;
    watchdog_cycles = 6000;
    load_case("traffic", id);
    require_reset_config(id);
    for (int sampled = 2; sampled <= 4; sampled++) words_after_release(sampled);
    start_slots();
    enable_engine("reset_core enable");
    for (int x = 0; x < case_count[id]; x++) begin
      plan_t crossing = case_plan(case_base[id] + x);
      if (x == 1) crossing.extra_pulse = 7;
      if (x == 2) crossing.extra_pulse = 19;
      schedule.push_back(crossing);
    end
    wait (crossings_seen >= 3);
    snapshot_in_traffic("reset_core snapshot before reset", kept);
    wait (crossings_seen >= 6);
    #(0.25 * clk_period);
    core_reset_assert();
    $display("reset_core: rst_n asserted in slot %0d, after crossing %0d left", slot_index, crossings_seen);

    #(STATUS_LAG + PCLK_PERIOD);
    idle_expect = 1;
    check_status("during core reset", value);
    expect_read(ADDR_COUNTER, 32'h0, 1'b1, "CROSSINGS read during core reset");
    expect_read(ADDR_COUNTER + 12'h4, 32'h0, 1'b1, "CROSSINGS read during core reset");
    expect_read(ADDR_COUNTER + 12'h30, 32'h0, 1'b1, "SEQ_ERRORS read during core reset");
    write_register(ADDR_SNAP, 32'h1, 1'b1, "SNAP during core reset");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL during core reset");
    expect_read(ADDR_CONFIG + 12'h4, CONFIG_RESET[1], 1'b0, "R_SIG2 during core reset");
    $display("reset_core: counter reads and SNAP refused, STATUS.CORE_RESET set, other registers readable");

    // the release falls inside the access phase of a counter read
    rise = pclk_rise_after($realtime + 3.0 * PCLK_PERIOD);
    for (int i = 0; i < search_limit; i++) begin
      slot_position(rise - 7.0, slot, phase, clean);
      if (clean && phase >= 2 && phase <= 10) break;
      rise += PCLK_PERIOD;
    end
    if (!clean || phase < 2 || phase > 10) fail("bench: no release time found");
    idle_expect = 2;
    fork
      begin
        #(rise - 7.0 - clk_period - $realtime);
        core_reset_release();
      end
      begin
        #(rise - 1.6 * PCLK_PERIOD - $realtime);
        read_register(ADDR_COUNTER, value, error, done, 1'b1);
        if (done > rise + 0.01 || done < rise - 0.01) fail("bench: the read after the core reset missed its edge");
        if (!(error && value == 0 || !error && (value == 0 || value == kept[CNT_CROSSINGS][31:0]))) begin
          fail($sformatf("CROSSINGS read as the core reset ends gives %08h with pslverr %0d", value, error));
        end
        $display("reset_core: CROSSINGS read in the first pclk cycle after the core reset gives pslverr %0d, data %0d",
                 error, value);
        check_status("STATUS as the core reset ends", value);
      end
    join

    wait_lock("reset_core relock");
    for (int x = 0; x < 12; x++) begin
      plan_t crossing = case_plan(case_base[id] + x);
      if (x == 3) crossing.extra_pulse = 13;
      schedule.push_back(crossing);
    end
    wait (pending.size() > 0);
    first_after = pending[0].source;
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after core reset");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL after core reset");
    expect_read(ADDR_SNAP, 32'h0, 1'b0, "SNAP after core reset");
    check_configuration("configuration after core reset");
    check_snapshot_held("counters after core reset");
    idle_expect = 0;
    check_status("running after core reset", value);

    disable_soon("reset_core disable");
    wait_idle("reset_core drain");
    check_counters("reset_core after the reset");

    // a core reset of a few cycles while the tiles still hold the crossing whose window has just closed
    enable_engine("reset_core enable again");
    for (int x = 12; x < 24; x++) schedule.push_back(case_plan(case_base[id] + x));
    seen_before = crossings_seen;
    wait (crossings_seen > seen_before);
    wait (slot_cycle > WINDOW_CYCLES && slot_cycle < SLOT_CYCLES - 5);
    #(0.25 * clk_period);
    core_reset_assert();
    $display("reset_core: rst_n pulsed for 4 cycles at slot cycle %0d", slot_cycle - 1);
    #(3.0 * clk_period);
    core_reset_release();
    wait_lock("reset_core relock after a short reset");
    wait (pending.size() > 0);
    first_short = pending[0].source;
    disable_soon("reset_core disable after the short reset");
    wait_idle("reset_core drain after the short reset");
    check_counters("reset_core after the short reset");
    if (crossing_ok[first_after] && crossing_ok[first_short]) begin
      $display("reset_core: first crossings after the resets (traffic crossings %0d and %0d) correct with tag 0",
               first_after - case_base[id], first_short - case_base[id]);
    end
    else fail("reset_core: a first crossing after a reset is wrong or missing");

    // core reset pulses at every slot cycle of the second of two back-to-back crossings, then two crossings that
    // must leave correct and only empty ones, so that a slot from a tile that missed the reset would be counted
    // the second round releases rst_n before the next clk edge, which gives the shortest core reset
    watchdog_cycles = cycle + 40 * SLOT_CYCLES * SLOT_CYCLES;
    enable_engine("reset_core enable for the pulses");
    for (int pulse = 0; pulse < 2 * SLOT_CYCLES; pulse++) begin
      pulse_slot = push_case(id, next_crossing, 2);
      next_crossing = (next_crossing + 2) % (case_count[id] - 1);
      wait (slot_index >= pulse_slot);
      wait (slot_cycle == pulse % SLOT_CYCLES);
      #(0.25 * clk_period);
      core_reset_assert();

      // a crossing that is leaving stops at the first clk edge of the reset
      fork
        core_reset_release(pulse < SLOT_CYCLES ? 1.0 : 0.2);
        begin
          @(posedge clk);
          #(0.25 * clk_period);
          burst_cycle = 0;
          current_valid = 1'b0;
        end
      join
      wait_lock("reset_core relock after a pulse");
      pulse_slot = push_case(id, next_crossing, 2);
      next_crossing = (next_crossing + 2) % (case_count[id] - 1);
      wait (slot_index >= pulse_slot + 2);

      // seeds of the crossings that have left, exactly
      write_register(ADDR_SNAP, 32'h1, 1'b0, "SNAP after a pulse", 1'b1);
      kept = expected;
      wait_snapshot("SNAP after a pulse");
      for (int i = CNT_FOUND; i <= CNT_VETOED; i++) begin
        read_register(ADDR_COUNTER + 12'(8 * i), value, error, done, 1'b1);
        if (error || value != kept[i][31:0]) begin
          fail($sformatf("reset_core pulse %0d: %s reads %0d with pslverr %0d, expected %0d", pulse, counter_name(i),
                         value, error, kept[i]));
        end
      end
    end
    disable_soon("reset_core disable after the pulses");
    wait_idle("reset_core drain after the pulses");
    check_counters("reset_core after the pulses");
    $display("reset_core: core reset pulses of one cycle and less at every slot cycle, seed counts exact after each");
  endtask

  task automatic run_reset_apb();
    int workload;
    int traffic;
    longint kept [COUNTERS];
    logic [31:0] value;
    bit error;
    realtime done;
    realtime rise;
    realtime release_time;
    longint slot;
    int phase;
    bit clean;
    int drained;
    watchdog_cycles = 6000;
    load_case("workload", workload);
    load_case("traffic", traffic);
    require_reset_config(traffic);
    configure(workload, "reset_apb configuration");
    start_slots();
    enable_engine("reset_apb enable");
    void'(push_case(workload, 0, 24));
    wait (crossings_seen >= 4);
    snapshot_in_traffic("reset_apb snapshot before reset", kept);
    wait (crossings_seen >= 7);

    // presetn falls during the setup phase of a read of R_SIG2
    rise = pclk_rise_after($realtime + 3.0 * PCLK_PERIOD);
    for (int i = 0; i < search_limit; i++) begin
      slot_position(rise - 12.0, slot, phase, clean);
      if (clean && phase >= 2 && phase <= 8) break;
      rise += PCLK_PERIOD;
    end
    drained = crossings_seen;
    fork
      begin
        #(rise - 12.0 - $realtime);
        apb_reset_assert();
        $display("reset_apb: presetn asserted in slot %0d cycle %0d with a read under way", slot, phase);
        #(5.0 * PCLK_PERIOD);
        apb_reset_release();
        release_time = $realtime;
      end
      begin
        #(rise - 1.6 * PCLK_PERIOD - $realtime);
        read_register(ADDR_CONFIG + 12'h4, value, error, done, 1'b0);
      end
    join
    if (done > pclk_rise_after(release_time) + 2.0 * PCLK_PERIOD + 0.01
        || done < pclk_rise_after(release_time) + 2.0 * PCLK_PERIOD - 0.01) begin
      fail($sformatf("the read under way during the APB reset ends %0.1f ns after the release, expected %0.1f ns",
                     done - release_time, pclk_rise_after(release_time) + 2.0 * PCLK_PERIOD - release_time));
    end
    if (error || value != CONFIG_RESET[1]) begin
      fail($sformatf("the read under way during the APB reset gives %08h with pslverr %0d", value, error));
    end
    $display("reset_apb: the read waited through the reset and ended in the first cycle after it with %0d", value);

    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after APB reset");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, "CTRL after APB reset");
    expect_read(ADDR_SNAP, 32'h0, 1'b0, "SNAP after APB reset");
    check_configuration("configuration after APB reset");
    check_snapshot_held("snapshot after APB reset");
    wait_idle("reset_apb drain");
    $display("reset_apb: %0d crossings drained after the reset, then idle", crossings_seen - drained);
    wait (schedule.size() == 0);
    #(2.0 * SLOT_CYCLES * clk_period);
    check_counters("reset_apb after the reset");
    if (crossings_seen - drained < 1) fail("reset_apb: no crossing drained after the APB reset");

    // a second APB reset while idle, and a transfer set up in the first cycle after it
    @(negedge pclk);
    #(1.0);
    apb_reset_assert();
    #(3.0 * PCLK_PERIOD);
    apb_reset_release();
    release_time = $realtime;
    #(pclk_rise_after(release_time) + PCLK_PERIOD + 1.0 - $realtime);
    read_register(ADDR_CTRL, value, error, done, 1'b0);
    if (done > pclk_rise_after(release_time) + 3.0 * PCLK_PERIOD + 0.01 || error || value != 0) begin
      fail($sformatf("a read set up in the first cycle after the APB reset gives %08h with pslverr %0d at %0.1f ns",
                     value, error, done - release_time));
    end
    write_register(ADDR_CONFIG + 12'hC, 32'(CONFIG_RESET[3]), 1'b0, "write after APB reset");
    $display("reset_apb: transfer set up in the first cycle after a second APB reset ok");

    run_case(traffic, "reset_apb traffic after re-enable");
    check_counters("reset_apb");
    if (crossing_ok[case_base[traffic]]) $display("reset_apb: first crossing after re-enable correct");
    else fail("reset_apb: first crossing after re-enable wrong or missing");
  endtask

  task automatic run_apb();
    int id;
    longint first_values [COUNTERS];
    longint later_values [COUNTERS];
    logic [31:0] value;
    bit error;
    realtime done;
    logic [11:0] misaligned [$] = '{12'h001, 12'h002, 12'h003, 12'h011, 12'h016, 12'h043};
    logic [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h078, 12'h07C, 12'h080, 12'h0FC,
                                   12'h100, 12'h800, 12'hFFC};
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    watchdog_cycles = 12000;
    load_case("traffic", id);
    require_reset_config(id);

    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, "CTRL reset value");
    check_status("STATUS reset value", value);
    expect_read(ADDR_SNAP, 32'h0, 1'b0, "SNAP read");
    for (int i = 0; i < config_total; i++) expect_read(ADDR_CONFIG + 12'(4 * i), CONFIG_RESET[i], 1'b0,
                                                  $sformatf("%s reset value", config_name(i)));
    for (int i = 0; i < register_total; i++) expect_read(ADDR_COUNTER + 12'(4 * i), 32'h0, 1'b0, "counter reset value");
    $display("apb: ID %08h and reset values ok", ID_VALUE);

    for (int i = 0; i < config_total; i++) begin
      foreach (patterns[p]) begin
        write_register(ADDR_CONFIG + 12'(4 * i), patterns[p], 1'b0, config_name(i));
        expect_read(ADDR_CONFIG + 12'(4 * i), patterns[p] & config_mask(i), 1'b0, config_name(i));
      end
      write_register(ADDR_CONFIG + 12'(4 * i), CONFIG_RESET[i], 1'b0, config_name(i));
    end
    write_register(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL unused bits");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, "CTRL unused bits");
    $display("apb: configuration register widths and unused bits ok");

    foreach (misaligned[i]) begin
      expect_read(misaligned[i], 32'h0, 1'b1, "misaligned read");
      write_register(misaligned[i], 32'hFFFF_FFFF, 1'b1, "misaligned write");
    end
    $display("apb: misaligned addresses refused");
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1'b1, "unmapped read");
      write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end
    $display("apb: unmapped addresses refused");
    write_register(ADDR_ID, 32'h0, 1'b1, "write to ID");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    for (int i = 0; i < register_total; i++) write_register(ADDR_COUNTER + 12'(4 * i), 32'hFFFF_FFFF, 1'b1,
                                                          "write to a counter");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after write");
    expect_read(ADDR_CTRL, 32'h0, 1'b0, "CTRL after refused writes");
    check_configuration("configuration after refused writes");
    for (int i = 0; i < register_total; i++) expect_read(ADDR_COUNTER + 12'(4 * i), 32'h0, 1'b0,
                                                       "counter after refused writes");
    $display("apb: writes to read-only registers refused");

    start_slots();
    enable_engine("apb enable");
    void'(push_case(id, 0, case_count[id]));
    for (int i = 0; i < config_total; i++) begin
      write_register(ADDR_CONFIG + 12'(4 * i), CONFIG_RESET[i] ^ 32'h1, 1'b1, "configuration write while enabled");
      expect_read(ADDR_CONFIG + 12'(4 * i), config_value[i], 1'b0, "configuration after a refused write");
    end
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL while running");
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL set again");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL while running");
    check_status("STATUS while running", value);
    $display("apb: configuration writes refused while ENABLE is 1");

    wait (crossings_seen >= 3);
    write_register(ADDR_SNAP, 32'h1, 1'b0, "SNAP", 1'b1);
    write_register(ADDR_SNAP, 32'h1, 1'b1, "SNAP while busy", 1'b1);
    wait_snapshot("SNAP while busy");
    read_counters("snapshot in traffic", first_values);
    if (first_values[CNT_CROSSINGS] < 3 || first_values[CNT_CROSSINGS] > started_total[CNT_CROSSINGS]) begin
      fail($sformatf("snapshot in traffic: CROSSINGS is %0d", first_values[CNT_CROSSINGS]));
    end
    snapshot_value = first_values;
    $display("apb: SNAP while busy refused, snapshot in traffic holds %0d crossings", first_values[CNT_CROSSINGS]);

    wait (crossings_seen >= 6);
    check_snapshot_held("snapshot held");
    write_register(ADDR_SNAP, 32'hFFFF_FFFE, 1'b0, "SNAP with bit 0 clear", 1'b1);
    check_status("STATUS after SNAP with bit 0 clear", value);
    check_snapshot_held("snapshot after SNAP with bit 0 clear");
    $display("apb: snapshot pairs hold while the counters run");

    write_register(ADDR_SNAP, 32'h1, 1'b0, "SNAP", 1'b1);
    expect_read(ADDR_COUNTER, 32'h0, 1'b1, "counter read while busy", 1'b1);
    wait_snapshot("counter read while busy");
    read_counters("second snapshot", later_values);
    if (later_values[CNT_CROSSINGS] <= first_values[CNT_CROSSINGS]
        || later_values[CNT_CROSSINGS] > started_total[CNT_CROSSINGS]) begin
      fail($sformatf("second snapshot: CROSSINGS is %0d after %0d", later_values[CNT_CROSSINGS],
                     first_values[CNT_CROSSINGS]));
    end
    snapshot_value = later_values;
    write_register(ADDR_SNAP, 32'h1, 1'b0, "SNAP", 1'b1);
    check_status("STATUS right after SNAP", value, 1'b1);
    if (!value[1]) fail("STATUS.SNAP_BUSY is not set right after SNAP");
    wait_snapshot("SNAP_BUSY");
    $display("apb: counter read while busy refused, SNAP_BUSY set and cleared");

    disable_soon("apb disable");
    wait_idle("apb drain");
    check_counters("apb");

    // test mode comes last, since the outputs and registers are not specified while it opens the clock gates
    check_outputs = 1'b0;
    pready_monitor = 1'b0;
    @(negedge pclk);
    test_mode = 1'b1;
    #(1.0);
    presetn = 1'b0;
    #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD - 1.0);
    if (apb_pready) fail("in test mode apb_pready stays high while presetn is low");
    @(negedge pclk);
    #(1.0);
    presetn = 1'b1;
    #(PCLK_PERIOD / 2.0 - SAMPLE_LEAD - 1.0);
    if (!apb_pready) fail("in test mode the APB reset outlasts presetn");
    else $display("apb: test mode bypasses the APB reset synchronizer");

    // in test mode rst_n drives the core reset, which STATUS and a counter read show
    rst_n = 1'b0;
    #(STATUS_LAG + PCLK_PERIOD);
    read_register(ADDR_STATUS, value, error, done);
    if (error || !value[2]) fail($sformatf("in test mode with rst_n low STATUS reads %08h with pslverr %0d", value,
                                           error));
    expect_read(ADDR_COUNTER, 32'h0, 1'b1, "counter read in test mode with rst_n low");
    rst_n = 1'b1;
    #(STATUS_LAG + PCLK_PERIOD);
    read_register(ADDR_STATUS, value, error, done);
    if (error || value[2]) fail($sformatf("in test mode after rst_n rose STATUS reads %08h with pslverr %0d", value,
                                          error));
    else $display("apb: test mode bypasses the core reset synchronizer");
  endtask

  task automatic run_enable_phases();
    int id;
    logic [SLOT_CYCLES-1:0] cleared = '0;
    logic [SLOT_CYCLES-1:0] set = '0;
    int clear_phase;
    int set_phase;
    int round = 0;
    realtime earliest;
    realtime rise;
    longint slot;
    bit clean;
    watchdog_cycles = 12000;
    load_case("traffic", id);
    require_reset_config(id);

    // neighbors in the traffic differ in their first words, so a crossing that may be skipped is recognized
    for (int x = 0; x < case_count[id]; x++) begin
      bit distinct = 1'b1;
      pending_t probe;
      pending_t other;
      probe.source = case_base[id] + x;
      for (int k = 1; k <= 6 && k <= feed_order.size(); k++) begin
        other.source = feed_order[feed_order.size() - k];
        if (first_words_match(other, expected_word(probe, 0), expected_word(probe, 1))) distinct = 1'b0;
      end
      if (distinct) feed_order.push_back(case_base[id] + x);
    end
    start_slots();
    enable_engine("enable_phases enable");
    feeding = 1'b1;
    earliest = slot_time(slot_index + 3);

    // a write waits for the first read of slot cycle 24 that surely saw the write before
    while ((cleared != '1 || set != '1) && round < round_limit) begin
      rise = choose_edge(earliest, cleared);
      slot_position(rise, slot, clear_phase, clean);
      write_at_edge(ADDR_CTRL, 32'h0, rise, "ENABLE cleared");
      cleared[clear_phase] = 1'b1;
      idle_expect = 2;
      earliest = slot_time(slot + (clear_phase < SLOT_CYCLES - 5 ? 1 : 2));
      rise = choose_edge(earliest, set);
      slot_position(rise, slot, set_phase, clean);
      write_at_edge(ADDR_CTRL, 32'h1, rise, "ENABLE set");
      set[set_phase] = 1'b1;
      earliest = slot_time(slot + (set_phase < SLOT_CYCLES - 5 ? 2 : 3));
      $display("enable_phases: ENABLE cleared at slot cycle %0d and set at slot cycle %0d", clear_phase, set_phase);
      round++;
    end
    if (round >= round_limit) fail($sformatf("enable_phases: slot cycles %b and %b not all reached", cleared, set));

    // ENABLE cleared for two pclk cycles between two reads of slot cycle 24, which ends the run all the same
    wait ($realtime >= earliest);
    for (int toggle = 0; toggle < 5; toggle++) begin
      wait_lock("enable_phases before a short clear");
      rise = edge_near(slot_time(slot_index + 2 + $urandom_range(2)), -2, 2);
      write_pair_at_edge(1'b0, rise, "ENABLE cleared and set back to back");
    end
    wait_lock("enable_phases after the short clears");
    $display("enable_phases: ENABLE cleared for two pclk cycles between two reads 5 times");
    feeding = 1'b0;
    wait ($realtime >= earliest);
    disable_soon("enable_phases disable");
    wait_idle("enable_phases drain");
    check_counters("enable_phases");
    $display("enable_phases: ENABLE cleared and set at every slot cycle, %0d crossings whole and correct",
             crossings_seen);
  endtask

  task automatic run_sequence();
    int id;
    int base;
    longint last_slot;
    plan_t crossing;
    watchdog_cycles = 6000;
    load_case("traffic", id);
    require_reset_config(id);
    base = case_base[id];
    start_slots();

    // no slot phase yet: pulses are ignored and every word is dropped
    crossing = case_plan(base);
    crossing.extra_pulse = 9;
    crossing.late_cycle = 14;
    schedule.push_back(crossing);
    crossing = case_plan(base + 1);
    crossing.pulse = 1'b0;
    crossing.extra_pulse = 3;
    schedule.push_back(crossing);
    wait (schedule.size() == 0);
    repeat (SLOT_CYCLES) @(negedge clk);
    check_counters("sequence before any slot phase");
    $display("sequence: pulses without a slot phase ignored, words while disabled dropped");

    // the crossing of the locking pulse carries words and is not processed
    write_at_phase(ADDR_CTRL, 32'h1, 4, 16, -1, "sequence enable");
    schedule.push_back(case_plan(base + 2));
    for (int x = 3; x < 33; x++) begin
      crossing = case_plan(base + x);
      if (x < 27) crossing.extra_pulse = x - 2;
      if (x == 27) crossing.extra_pulse = 23;
      if (x == 28) crossing.extra_pulse = 24;
      if (x % 3 == 0) crossing.late_cycle = 8 + (x * 7) % 17;
      if (x == 5 || x == 29) crossing.late_cycle = 24;
      if (x == 6 || x == 30) crossing.late_cycle = 8;
      if (x == 11 || x == 20) crossing.pulse = 1'b0;
      schedule.push_back(crossing);
    end
    last_slot = slot_index + schedule.size();
    wait_lock("sequence lock");
    fork
      begin
        #(STATUS_LAG + PCLK_PERIOD);
        idle_expect = 0;
      end
    join_none
    disable_in_slot(last_slot, "sequence disable");
    for (int x = 33; x < 36; x++) begin
      crossing = case_plan(base + x);
      crossing.extra_pulse = 3 * x - 90;
      crossing.late_cycle = 10 + x - 33;
      schedule.push_back(crossing);
    end
    wait_idle("sequence drain");
    wait (schedule.size() == 0);
    repeat (SLOT_CYCLES) @(negedge clk);
    check_counters("sequence running");
    if (!crossing_ok[base + 3] || crossing_ok[base + 2]) fail("sequence: the arming rule is not kept");
    else $display("sequence: locking crossing dropped, the next one processed");
    if (!all_ok(id, 3, 30)) fail("sequence: a crossing with stray pulses or words is wrong");
    else $display("sequence: pulses at slot cycles 1 to 24 counted, missing pulses and words in cycles 8 to 24 ok");

    // re-enable from idle with a slot phase: the locking crossing is dropped again
    write_at_phase(ADDR_CTRL, 32'h1, 4, 16, -1, "sequence re-enable");
    schedule.push_back(case_plan(base + 36));
    for (int x = 37; x < 40; x++) schedule.push_back(case_plan(base + x));
    last_slot = slot_index + schedule.size();
    wait_lock("sequence relock");
    disable_in_slot(last_slot, "sequence disable again");
    wait_idle("sequence drain again");
    check_counters("sequence");
    if (!all_ok(id, 37, 3) || crossing_ok[base + 36]) fail("sequence: the arming rule after idle is not kept");
    else $display("sequence: after idle with a slot phase, locking crossing dropped, the rest processed");

    // idle with a slot phase, a pulse and every link word in every cycle, until SEQ_ERRORS passes 8192 and
    // WORDS_DROPPED carries into the high half of its counter
    crossing = idle_plan();
    crossing.flood = 1'b1;
    watchdog_cycles = cycle + 400 * SLOT_CYCLES;
    repeat (8192 / (SLOT_CYCLES - 1) + 1) schedule.push_back(crossing);
    wait (schedule.size() == 0);
    repeat (SLOT_CYCLES) @(negedge clk);
    check_counters("sequence flood");

    // the core reset clears both halves of the counters and of the snapshot
    core_reset_assert();
    core_reset_release();
    #(STATUS_LAG + PCLK_PERIOD);
    check_snapshot_held("sequence snapshot after a core reset");
    check_counters("sequence after a core reset");
    $display("sequence: flood counted, then counters and snapshot cleared by a core reset");
  endtask

  // configuration after resets and short ENABLE pulses

  // the same crossings under CONFIG_VETO_ALL, which vetoes every seed, and under CONFIG_VETO_NONE and the reset
  // values, which veto none
  task automatic isolated_cases(input int count, output int stale, output int fresh, output int reset_values);
    build_case("isolated under CONFIG_VETO_ALL", CONFIG_VETO_ALL, count, -1, stale);
    build_case("isolated under CONFIG_VETO_NONE", CONFIG_VETO_NONE, count, stale, fresh);
    build_case("isolated under the reset values", CONFIG_RESET, count, stale, reset_values);
    for (int x = 0; x < count; x++) begin
      int vetoed = case_base[stale] + x;
      if (crossing_found[vetoed] != 2 * SECTORS || crossing_vetoed[vetoed] != crossing_found[vetoed]
          || crossing_sent[case_base[fresh] + x] != OUTPUT_WORDS || crossing_vetoed[case_base[fresh] + x] != 0
          || crossing_sent[case_base[reset_values] + x] != OUTPUT_WORDS
          || crossing_vetoed[case_base[reset_values] + x] != 0) begin
        fail("bench: the isolated crossings do not tell the configurations apart");
      end
    end
  endtask

  // ENABLE cleared in the last slot pushed or a little later, so that one more crossing without words may follow
  task automatic disable_from_slot(input longint first_slot, input string label);
    realtime rise;
    wait (slot_index >= first_slot - 2);
    rise = edge_near(slot_time(first_slot), 4, 16);
    idle_expect = 2;
    write_at_edge(ADDR_CTRL, 32'h0, rise, label);
  endtask

  task automatic finish_round(input int id, input int first, input int count, input longint last_slot,
                              input string label);
    disable_from_slot(last_slot, label);
    wait_idle(label);
    check_counters(label);
    if (all_ok(id, first, count)) begin
      $display("%s: %0d crossings after ENABLE was set again, each with the registers of that time", label, count);
    end
    else fail($sformatf("%s: a crossing after ENABLE was set again is wrong or missing", label));
  endtask

  // pulses return one to max_slots slots from now, and the crossings follow the locking pulse
  task automatic resume_pulses(input int fresh, input int first, input int count, input int max_slots,
                               input string label);
    longint resume_slot = slot_index + 1 + $urandom_range(max_slots - 1);
    longint last_slot;
    wait (slot_index >= resume_slot);
    hold_pulses = 1'b0;
    schedule.push_back(idle_plan());
    last_slot = push_case(fresh, first, count);
    lock_engine(label);
    finish_round(fresh, first, count, last_slot, label);
  endtask

  // ENABLE set on CONFIG_VETO_ALL with no pulse to lock the sequencer, then an APB reset, CONFIG_VETO_NONE and
  // ENABLE again
  task automatic armed_round(input int fresh, input int first, input int count, input string label);
    logic [31:0] value;
    if (!model_idle()) fail($sformatf("bench: %s does not start idle", label));
    hold_pulses = 1'b1;
    write_config(CONFIG_VETO_ALL, label);
    write_register(ADDR_CTRL, 32'h1, 1'b0, label);
    idle_expect = 2;
    #(2.0 * SLOT_CYCLES * clk_period + STATUS_LAG + PCLK_PERIOD);
    idle_expect = 0;
    check_status({label, ", armed"}, value);

    @(posedge pclk);
    #(random_between(0.5, 9.5));
    apb_reset_assert();
    #(random_between(1.0, 4.0) * PCLK_PERIOD);
    apb_reset_release();
    write_config(CONFIG_VETO_NONE, label);
    if (!model_idle()) fail($sformatf("bench: %s, the model is not idle after the APB reset", label));
    idle_expect = 1;
    check_status({label, ", after the APB reset"}, value);
    #(random_between(0.0, 3.0) * PCLK_PERIOD);
    write_register(ADDR_CTRL, 32'h1, 1'b0, label);
    resume_pulses(fresh, first, count, 4, label);
  endtask

  task automatic run_reset_armed();
    int stale;
    int fresh;
    int reset_values;
    watchdog_cycles = 8000;
    isolated_cases(9, stale, fresh, reset_values);
    start_slots();
    armed_round(fresh, 0, 3, "reset_armed without a slot phase");
    armed_round(fresh, 3, 3, "reset_armed with a slot phase");
    armed_round(fresh, 6, 3, "reset_armed again");
  endtask

  // ENABLE high for two pclk cycles on CONFIG_VETO_ALL, seen by one read of slot cycle 24, then no pulse while
  // software waits for STATUS.IDLE, writes CONFIG_VETO_NONE and sets ENABLE
  task automatic enable_pulse_round(input int fresh, input int first, input int count, input string label);
    logic [31:0] value;
    realtime rise;
    longint slot;
    int phase;
    bit clean;
    if (!model_idle() || locked()) fail($sformatf("bench: %s does not start idle", label));
    write_config(CONFIG_VETO_ALL, label);

    // the 0 completes from one cycle before the read of slot cycle 24 to four cycles after it
    rise = edge_near(slot_time(slot_index + 3), -2, 2);
    slot_position(rise, slot, phase, clean);
    hold_after = phase < SLOT_CYCLES / 2 ? slot - 1 : slot;
    idle_expect = 2;
    write_pair_at_edge(1'b1, rise - 2.0 * PCLK_PERIOD, label);

    wait_idle(label);
    write_config(CONFIG_VETO_NONE, label);
    if (!model_idle()) fail($sformatf("bench: %s, the model is not idle after the ENABLE pulse", label));
    idle_expect = 1;
    check_status({label, ", idle after the ENABLE pulse"}, value);
    write_register(ADDR_CTRL, 32'h1, 1'b0, label);
    resume_pulses(fresh, first, count, 3, label);
  endtask

  task automatic run_enable_pulse();
    int stale;
    int fresh;
    int reset_values;
    watchdog_cycles = 8000;
    isolated_cases(9, stale, fresh, reset_values);
    start_slots();
    enable_engine("enable_pulse slot phase");
    disable_soon("enable_pulse slot phase");
    wait_idle("enable_pulse slot phase");
    for (int round = 0; round < 3; round++) begin
      enable_pulse_round(fresh, 3 * round, 3, $sformatf("enable_pulse round %0d", round));
    end
  endtask

  // the first slot start whose pulse follows a pclk edge by low to high ns
  function automatic realtime pulse_after_edge(real low, real high);
    for (longint slot = slot_index + 2; slot < slot_index + 2 + round_limit; slot++) begin
      realtime rise = pclk_rise_after(slot_time(slot) - high);
      if (rise <= slot_time(slot) - low) return slot_time(slot);
    end
    return -1.0;
  endfunction

  // CONFIG_VETO_ALL enabled and in use, then rst_n and presetn fall together a little after a pclk edge, rst_n
  // rises before the next one, and the first transfer after the APB reset sets ENABLE. With RESET_GAP the pulses
  // stop from the resets until one to three slots after that transfer. With RESET_EARLY a pulse comes a few cycles
  // after the core reset ends and before CTRL.ENABLE clears, so that the sequencer runs on the old registers until
  // it reads the 0.
  task automatic both_resets_round(input int stale, input int fresh, input int first, input reset_timing_t timing,
                                   input string label);
    realtime fall;
    realtime pulse_time;
    real earliest;
    real latest;
    real hold;
    real apb_delay = random_between(0.0, 3.0) * PCLK_PERIOD;
    longint last_slot;
    write_config(CONFIG_VETO_ALL, label);
    enable_engine(label);
    last_slot = push_case(stale, first, 2);
    wait (slot_index >= last_slot + 3);
    if (!all_ok(stale, first, 2)) fail($sformatf("%s: a crossing before the resets is wrong or missing", label));

    hold_pulses = timing == RESET_GAP;
    if (timing == RESET_EARLY) begin
      pulse_time = pulse_after_edge(7.3, 9.0);
      if (pulse_time < 0.0) pulse_time = pulse_after_edge(5.8, 9.0);
      if (pulse_time < 0.0) fail("bench: no pulse at the distance wanted from a pclk edge");
      fall = pclk_rise_after(pulse_time - 9.0);
      earliest = pulse_time - fall - 8.5 * clk_period;
      latest = pulse_time - fall - 5.5 * clk_period;
      fall += random_between(earliest > 0.3 ? earliest : 0.3, latest < 2.0 ? latest : 2.0);
      hold = (pulse_time - fall) / clk_period - 3.5;
      apb_delay = random_between(0.0, 0.4) * PCLK_PERIOD;
    end
    else begin
      repeat ($urandom_range(SLOT_CYCLES - 1)) @(posedge clk);
      fall = pclk_rise_after($realtime) + random_between(0.3, 2.0);
      hold = random_between(2.0, 5.0);
    end
    #(fall - $realtime);
    apb_reset_assert();
    core_reset_assert();
    $display("%s: both resets fall in slot %0d cycle %0d, rst_n low for %0.2f cycles", label, slot_index, slot_cycle,
             hold);
    fork
      core_reset_release(hold);
      begin
        #(hold * clk_period + apb_delay);
        apb_reset_release();
      end
      write_register(ADDR_CTRL, 32'h1, 1'b0, {label, ", first transfer"});
    join
    if (timing == RESET_GAP) resume_pulses(fresh, first, 3, 3, label);

    // Pulses went on, so the lock may come at the next pulse or one slot later, and the crossing after it may or may
    // not be processed. Crossings with words follow at once, which tells such a crossing from its neighbours.
    else begin
      last_slot = push_case(fresh, first, 5);
      lock_engine(label);
      finish_round(fresh, first + 2, 3, last_slot, label);
    end
    check_configuration(label);
  endtask

  task automatic run_reset_both();
    int stale;
    int fresh;
    int reset_values;
    reset_timing_t timings [4] = '{RESET_GAP, RESET_EARLY, RESET_STEADY, RESET_EARLY};
    watchdog_cycles = 12000;
    isolated_cases(20, stale, fresh, reset_values);
    start_slots();
    foreach (timings[round]) begin
      both_resets_round(stale, reset_values, 5 * round, timings[round], $sformatf("reset_both round %0d", round));
    end
  endtask

  initial begin : main
    wait (clk_period > 0.0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", case_dir));
    start_run();
    case (test_name)
      "workload": run_workload();
      "boundary": run_boundary();
      "review": run_review();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "apb": run_apb();
      "enable_phases": run_enable_phases();
      "sequence": run_sequence();
      "sectors": run_sectors();
      "reset_armed": run_reset_armed();
      "enable_pulse": run_enable_pulse();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown run '+test=%s'", test_name));
    endcase
    finish_run();
  end

endmodule
