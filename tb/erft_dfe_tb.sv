// Self-checking top-level testbench of erft_dfe
module erft_dfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import erft_reference_pkg::*;
  import erft_model_counters_pkg::bank_enables;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH = 16'h0008;
  localparam logic [15:0] ADDR_STEP = 16'h000C;
  localparam logic [15:0] ADDR_TAP_LIMIT = 16'h0010;
  localparam logic [15:0] ADDR_COEF_H = 16'h0014;
  localparam logic [15:0] ADDR_COEF_L = 16'h0018;
  localparam logic [15:0] ADDR_CAPTURE = 16'h001C;
  localparam logic [15:0] ADDR_HISTOGRAM = 16'h0020;
  localparam logic [15:0] ADDR_CAPTURE_WINDOW = 16'h1000;
  localparam logic [15:0] ADDR_HISTOGRAM_WINDOW = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4446_4531;
  localparam logic [31:0] CTRL_RESET = 32'h0;
  localparam logic [31:0] EPOCH_RESET = 32'h8;
  localparam logic [31:0] STEP_RESET = 32'h0101;
  localparam logic [31:0] TAP_LIMIT_RESET = 32'h7F80;

  localparam logic [31:0] CTRL_MASK = 32'h3F03;
  localparam logic [31:0] EPOCH_MASK = 32'h000F;
  localparam logic [31:0] STEP_MASK = 32'h0F0F;
  localparam logic [31:0] TAP_LIMIT_MASK = 32'hFFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Timing of the specification
  localparam int LATENCY = 13;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int TDR_RESET_TCK_CYCLES = 4;
  localparam int HONOUR_EDGE = 5;
  localparam int COEF_WRITE_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;

  // Cycles from a reset pin falling to its synchronized reset acting, in
  // core_clk cycles for the decisions and axi_clk cycles for READY
  localparam int RESET_SETTLE = 5;
  localparam int READY_SETTLE = 2;

  // Control writes act within 8 core_clk cycles of BVALID, and the bench
  // waits that long after the handshake with no words flowing
  localparam int CONTROL_SETTLE = 8;
  localparam int AXI_TIMEOUT = 4000;

  // Clocks and ports
  real period_ns = 0.0;
  string test_name = "";
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [3:0] test_clk = 4'b0000;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [383:0] ffe_sample = '0;
  logic ffe_valid = 1'b0;
  logic [95:0] fec_symbol;
  logic fec_valid;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic [89:0] scan_in = '0;
  logic [89:0] scan_out;

  logic tdr_sel = 1'b0;
  logic tdr_capture = 1'b0;
  logic tdr_shift = 1'b0;
  logic tdr_update = 1'b0;
  logic tdr_tdi = 1'b0;
  logic tdr_rst_n = 1'b0;
  logic tdr_tdo;

  erft_dfe dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .test_clk      (test_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ffe_sample    (ffe_sample),
    .ffe_valid     (ffe_valid),
    .fec_symbol    (fec_symbol),
    .fec_valid     (fec_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tdr_sel       (tdr_sel),
    .tdr_capture   (tdr_capture),
    .tdr_shift     (tdr_shift),
    .tdr_update    (tdr_update),
    .tdr_tdi       (tdr_tdi),
    .tdr_rst_n     (tdr_rst_n),
    .tdr_tdo       (tdr_tdo)
  );

  // Core clock, with axi_clk toggled in the same step so that rising edges coincide
  int unsigned cycle = 0;

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // TCK on test_clk[0], 5 ns unless a run slows it, only while a run asks for it
  localparam real TCK_HALF_NS = 2.5;
  localparam real TCK_SLOW_HALF_NS = 11.5;
  bit tck_running = 1'b0;
  real tck_half_ns = TCK_HALF_NS;
  int unsigned tck_edges = 0;

  initial begin
    forever begin
      wait (tck_running);
      #(tck_half_ns);
      test_clk[0] = 1'b1;
      tck_edges = tck_edges + 1;
      #(tck_half_ns);
      test_clk[0] = 1'b0;
    end
  end

  // Failure reporting, and a trace of bench events with +trace
  bit trace = 1'b0;
  int errors = 0;
  string first_error = "";

  function automatic void report_error(string message);
    errors++;
    if (errors <= 12) $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "") first_error = message;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test=%s; first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (errors >= 12) begin
      $display("BENCH FAIL %0d errors in test=%s; first: %s", errors, test_name, first_error);
      $finish;
    end
  end

  // Vectors
  localparam int TRAFFIC_DEPTH = 8192;
  localparam int CONFIG_DEPTH = 1024;
  localparam int HISTOGRAM_IMAGES = 4;
  logic [387:0] traffic_vectors [TRAFFIC_DEPTH];
  logic [95:0] decision_vectors [TRAFFIC_DEPTH];
  logic [31:0] config_vectors [CONFIG_DEPTH];
  logic [63:0] histogram_vectors [HISTOGRAM_IMAGES*BINS];
  logic [915:0] serial_vectors [64];

  task automatic load_vectors(string name);
    string base = {"tb/vectors/", name};
    for (int i = 0; i < TRAFFIC_DEPTH; i++) begin
      traffic_vectors[i] = '0;
      decision_vectors[i] = '0;
    end
    for (int i = 0; i < CONFIG_DEPTH; i++) config_vectors[i] = '0;
    $readmemh({base, "_traffic.hex"}, traffic_vectors);
    $readmemh({base, "_decisions.hex"}, decision_vectors);
    $readmemh({base, "_config.hex"}, config_vectors);
    if (name == "workload" || name == "epochs") $readmemh({base, "_histogram.hex"}, histogram_vectors);
    if (config_vectors[0] == 0) report_error($sformatf("no vectors read from %s_config.hex", base));
  endtask

  // Scoreboard
  localparam int CHOICE_OLD = 0;
  localparam int CHOICE_EITHER = 1;
  localparam int CHOICE_NEW = 2;

  localparam int WRITE_PENDING = 0;
  localparam int WRITE_APPLIED = 1;
  localparam int WRITE_REJECTED = 2;

  typedef struct {
    logic [383:0] samples;
    int unsigned drive_cycle;
    int unsigned due;
    int unsigned sample_edge;
    bit given;
    logic [95:0] expected;
    coef_t old_set;
    coef_t new_set;
    int choice;
    int write_id;
    bit optional;
    bit restart;
    int monitor_sample;
  } word_t;

  word_t expected_queue[$];
  int sb_state = 0;
  bit output_checking = 1'b0;
  bit optional_lost = 1'b0;
  bit restart_pending = 1'b1;
  int unsigned words_pushed = 0;
  int unsigned words_seen = 0;
  int unsigned first_output_cycle = 0;
  int unsigned last_output_cycle = 0;
  int unsigned first_drive_cycle = 0;
  bit mark_first_drive = 1'b0;
  bit mark_first_output = 1'b0;

  // Coefficient sets: the one known to be active and one whose write is in flight
  coef_t cur_set = COEF_RESET;
  coef_t pend_set = COEF_RESET;
  bit pend_active = 1'b0;
  bit pend_high = 1'b0;
  logic [31:0] pend_data = '0;
  int pend_id = 0;
  int pend_pre_reset_id = 0;
  bit pend_through_reset = 1'b0;
  int write_serial = 0;
  int write_status[int];
  int unsigned write_deadline[int];
  int switched_id = -1;

  // Eye monitor and capture as the bench expects them
  int monitor_sample_index = -1;
  int unsigned hist_expected[BINS][4];
  logic [383:0] capture_expected[CAPTURE_WORDS];
  int capture_count = 0;
  bit capture_tracking = 1'b0;
  int same_bin_hits = 0;
  int late_words = 0;
  int late_span = 0;
  int late_ready = 0;
  int last_bin = -1;
  int unsigned last_bin_edge = 0;

  // Histogram bank enables as the SRAM models count them, against the count
  // the bench makes from what it did at the ports (specification, "Eye
  // monitor"): 256 cycles for each clear, two for each hit that lands in the
  // bank and one for each served window read of it. A run turns the check on
  // after its resets; a memory test turns it off.
  bit enable_checking = 1'b0;
  bit enable_failed[2] = '{1'b0, 1'b0};
  int unsigned enable_start[2] = '{0, 0};
  int unsigned clears_issued = 0;
  int unsigned window_reads_served[2] = '{0, 0};
  int unsigned hits_before_clear[2] = '{0, 0};
  int unsigned hits_read_back[2] = '{0, 0};
  int unsigned enable_checks = 0;

  function automatic void clear_hist_expected();
    for (int b = 0; b < BINS; b++) begin
      for (int k = 0; k < 4; k++) hist_expected[b][k] = 0;
    end
  endfunction

  function automatic void reject_write(int id);
    write_status[id] = WRITE_REJECTED;
    if (switched_id == id) begin
      report_error($sformatf("words were sliced with the set of coefficient write %0d, which did not take effect", id));
    end
  endfunction

  function automatic void push_word(logic [383:0] samples, bit given, logic [95:0] expected);
    word_t word;
    word.samples = samples;
    word.drive_cycle = cycle;
    word.sample_edge = cycle + 1;
    word.due = cycle + LATENCY;
    word.given = given;
    word.expected = expected;
    word.optional = 1'b0;
    word.restart = restart_pending;
    word.monitor_sample = monitor_sample_index;
    restart_pending = 1'b0;

    if (pend_active) begin
      if (write_status[pend_id] == WRITE_APPLIED && word.sample_edge >= write_deadline[pend_id]) begin
        cur_set = pend_set;
        pend_active = 1'b0;
      end else if (write_status[pend_id] == WRITE_REJECTED) begin
        pend_active = 1'b0;
      end
    end
    word.old_set = cur_set;
    word.new_set = pend_active ? pend_set : cur_set;
    word.choice = pend_active ? CHOICE_EITHER : CHOICE_OLD;
    word.write_id = pend_active ? pend_id : 0;

    if (capture_tracking && capture_count < CAPTURE_WORDS) begin
      capture_expected[capture_count] = samples;
      capture_count++;
    end
    if (mark_first_drive) begin
      first_drive_cycle = cycle;
      mark_first_drive = 1'b0;
    end
    expected_queue.push_back(word);
    words_pushed++;
  endfunction

  function automatic string first_difference(logic [95:0] expected, logic [95:0] seen);
    for (int n = 0; n < SAMPLES; n++) begin
      if (expected[2*n +: 2] != seen[2*n +: 2]) begin
        return $sformatf("first at sample %0d (tile %0d): expected %0d, seen %0d",
                         n, n / SAMPLES_PER_TILE, expected[2*n +: 2], seen[2*n +: 2]);
      end
    end
    return "";
  endfunction

  function automatic void compare_word(word_t word);
    logic [95:0] decisions_old;
    logic [95:0] decisions_new;
    logic [95:0] chosen;
    coef_t used;
    int choice;
    int state;
    int error;
    int bin;
    int d;

    if (word.restart) sb_state = 0;
    used = word.old_set;
    choice = CHOICE_OLD;

    if (word.given) begin
      chosen = word.expected;
    end else begin
      choice = word.choice;
      if (choice == CHOICE_EITHER) begin
        if (write_status[word.write_id] == WRITE_REJECTED) choice = CHOICE_OLD;
        else if (write_status[word.write_id] == WRITE_APPLIED
                 && word.sample_edge >= write_deadline[word.write_id]) choice = CHOICE_NEW;
        else if (switched_id == word.write_id) choice = CHOICE_NEW;
      end
      state = sb_state;
      decisions_old = serial_word(word.samples, word.old_set, state);
      state = sb_state;
      decisions_new = serial_word(word.samples, word.new_set, state);
      chosen = decisions_old;
      if (choice == CHOICE_NEW) begin
        chosen = decisions_new;
        used = word.new_set;
      end else if (choice == CHOICE_EITHER && fec_symbol != decisions_old && fec_symbol == decisions_new) begin
        chosen = decisions_new;
        used = word.new_set;
        switched_id = word.write_id;
      end
    end

    if (fec_symbol !== chosen) begin
      report_error($sformatf("word %0d driven in cycle %0d: fec_symbol %h, expected %h; %s",
                             words_seen, word.drive_cycle, fec_symbol, chosen,
                             first_difference(chosen, fec_symbol)));
      if (trace) $display("TRACE sets %h %h, choice %0d of write %0d, state %0d%s", word.old_set, word.new_set,
                          choice, word.write_id, sb_state, word.restart ? ", restart" : "");
    end

    if (word.monitor_sample >= 0 && word.monitor_sample < SAMPLES) begin
      error = error_value(word.samples, chosen, sb_state, used, word.monitor_sample);
      bin = monitor_bin(error);
      d = int'(chosen[2*word.monitor_sample +: 2]);
      hist_expected[bin][d]++;
      if (4 * bin + d == last_bin && word.sample_edge == last_bin_edge + 1) same_bin_hits++;
      last_bin = 4 * bin + d;
      last_bin_edge = word.sample_edge;
    end
    sb_state = state_after(chosen);
  endfunction

  function automatic void check_outputs();
    word_t word;
    if (!output_checking) return;

    while (expected_queue.size() != 0 && expected_queue[0].due < cycle) begin
      word = expected_queue.pop_front();
      if (!word.optional) report_error($sformatf("word driven in cycle %0d was never checked", word.drive_cycle));
    end

    if (expected_queue.size() != 0 && expected_queue[0].due == cycle) begin
      word = expected_queue.pop_front();
      if (word.optional && fec_valid && !optional_lost) begin
        late_words++;
        if (cycle - core_fall_cycle > late_span) late_span = cycle - core_fall_cycle;
      end
      if (word.optional && (!fec_valid || optional_lost)) begin
        if (fec_valid) report_error("fec_valid after a word lost to the reset");
        if (fec_symbol != '0) report_error("fec_symbol not zero while fec_valid is low");
        optional_lost = 1'b1;
        return;
      end
      if (!fec_valid) begin
        report_error($sformatf("fec_valid low where the word driven in cycle %0d was due (latency %0d)",
                               word.drive_cycle, LATENCY));
        if (word.restart) sb_state = 0;
        return;
      end
      compare_word(word);
      if (mark_first_output) begin
        first_output_cycle = cycle;
        mark_first_output = 1'b0;
      end
      last_output_cycle = cycle;
      words_seen++;
    end else begin
      if (fec_valid) report_error("fec_valid high with no word due");
      if (fec_symbol != '0) report_error($sformatf("fec_symbol %h while fec_valid is low", fec_symbol));
    end
  endfunction

  // Traffic and resets, driven a quarter period after each core_clk edge
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_VECTOR = 2;
  localparam int TRAFFIC_CONSTANT = 3;

  int traffic_mode = TRAFFIC_OFF;
  int traffic_density = 100;
  bit quiet_idle = 1'b0;
  bit force_first_word = 1'b0;
  int vector_index = 0;
  int vector_end = 0;
  int decision_index = 0;
  int symbol_history = 0;
  logic [383:0] constant_word = '0;
  int constant_left = 0;
  bit vectors_at_release = 1'b0;

  int core_reset_request = 0;
  int axi_reset_request = 0;
  bit tdr_reset_request = 1'b0;
  int core_reset_left = 20;
  int axi_reset_left = 10;
  int unsigned core_reset_serial = 0;
  int unsigned axi_reset_serial = 0;
  int unsigned core_fall_cycle = 0;
  int unsigned core_release_cycle = 0;
  int unsigned honour_from = 0;
  int core_low_cycles = 0;

  // Register shadows
  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_epoch = EPOCH_RESET;
  logic [31:0] shadow_step = STEP_RESET;
  logic [31:0] shadow_tap_limit = TAP_LIMIT_RESET;

  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int i = 0; i < 12; i++) word[32*i +: 32] = $urandom();
    return word;
  endfunction

  // Mostly PAM4 through the active set, with some random words and some chain
  // words. A chain word is 47 zeros and one sample on a middle threshold, so
  // with a nonzero tap its decisions depend on the state it starts from and
  // its word map W mostly has W(W(s)) != W(s).
  int chain_run = 0;

  function automatic logic [383:0] pam4_word(coef_t coef);
    logic [383:0] word = '0;
    int d;
    int y;
    int pick = $urandom_range(0, 19);
    if (chain_run > 0) begin
      chain_run--;
      pick = 1;
    end else if (pick <= 2) begin
      chain_run = 3;
    end
    if (pick == 0) return random_word();
    if (pick <= 2) begin
      y = threshold(coef, $urandom_range(0, 15), 1) - $urandom_range(0, 1);
      word[383:376] = 8'(clamp(y, -128, 127));
      return word;
    end
    for (int n = 0; n < SAMPLES; n++) begin
      d = $urandom_range(0, 3);
      y = level(coef, d) + scaled_product(tap1(coef), level(coef, symbol_history & 3))
        + scaled_product(tap2(coef), level(coef, symbol_history >> 2))
        + $urandom_range(0, 12) - 6;
      symbol_history = ((symbol_history & 3) << 2) | d;
      word[8*n +: 8] = 8'(clamp(y, -128, 127));
    end
    return word;
  endfunction

  function automatic void core_reset_asserted();
    word_t kept[$];
    if (trace) $display("TRACE cycle %0d: core reset falls, %0d words in flight, write %0d %s", cycle,
                        expected_queue.size(), pend_id, pend_active ? "pending" : "settled");
    foreach (expected_queue[i]) begin
      if (expected_queue[i].due <= cycle + RESET_SETTLE) begin
        word_t word = expected_queue[i];
        word.optional = 1'b1;
        kept.push_back(word);
      end
    end
    expected_queue = kept;
    optional_lost = 1'b0;
    restart_pending = 1'b1;
    cur_set = COEF_RESET;
    if (pend_active) begin
      if (write_status[pend_id] == WRITE_PENDING) begin
        if (!pend_through_reset) pend_pre_reset_id = pend_id;
        write_serial++;
        pend_id = write_serial;
        write_status[pend_id] = WRITE_PENDING;
        pend_through_reset = 1'b1;
        pend_set = pend_high ? with_coef_h(COEF_RESET, pend_data) : with_coef_l(COEF_RESET, pend_data);
      end else begin
        pend_active = 1'b0;
      end
    end
    capture_tracking = 1'b0;
    monitor_sample_index = -1;
    core_fall_cycle = cycle;
    honour_from = 32'hFFFF_FFFF;
    core_reset_serial++;
  endfunction

  function automatic void axi_reset_asserted();
    if (trace) $display("TRACE cycle %0d: AXI reset falls", cycle);
    shadow_ctrl = CTRL_RESET;
    shadow_epoch = EPOCH_RESET;
    shadow_step = STEP_RESET;
    shadow_tap_limit = TAP_LIMIT_RESET;
    axi_reset_serial++;
  endfunction

  function automatic void core_step();
    logic valid;
    logic [383:0] samples;
    logic [387:0] entry;
    bit given;
    logic [95:0] expected;

    check_outputs();

    // Reset pins
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (axi_reset_request > 0) begin
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
    end
    if (tdr_reset_request) begin
      tdr_rst_n = 1'b0;
      tdr_reset_request = 1'b0;
    end

    if (core_reset_left > 0) begin
      if (core_rst_n) core_reset_asserted();
      core_rst_n = 1'b0;
      core_reset_left--;
    end else if (!core_rst_n) begin
      core_rst_n = 1'b1;
      core_release_cycle = cycle;
      honour_from = cycle + HONOUR_EDGE;
      if (vectors_at_release) begin
        traffic_mode = TRAFFIC_VECTOR;
        vectors_at_release = 1'b0;
      end
    end
    if (axi_reset_left > 0) begin
      if (axi_rst_n) axi_reset_asserted();
      axi_rst_n = 1'b0;
      axi_reset_left--;
    end else if (!axi_rst_n) begin
      axi_rst_n = 1'b1;
    end
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    if (!output_checking && core_low_cycles >= 2 * RESET_SETTLE) output_checking = 1'b1;

    // Traffic
    valid = 1'b0;
    given = 1'b0;
    expected = '0;
    samples = quiet_idle ? '0 : random_word();
    case (traffic_mode)
      TRAFFIC_RANDOM: begin
        valid = $urandom_range(0, 99) < traffic_density;
        if (valid) samples = pam4_word(cur_set);
      end
      TRAFFIC_CONSTANT: begin
        if (constant_left > 0) begin
          valid = 1'b1;
          samples = constant_word;
          constant_left--;
        end
      end
      TRAFFIC_VECTOR: begin
        if (vector_index < vector_end) begin
          entry = traffic_vectors[vector_index];
          vector_index++;
          valid = entry[384];
          samples = entry[383:0];
          if (valid) begin
            given = 1'b1;
            expected = decision_vectors[decision_index];
            decision_index++;
          end
        end
      end
      default: ;
    endcase

    // Edges 0 to 5 after a core reset: five words to ignore, then one to keep
    if (force_first_word && traffic_mode == TRAFFIC_RANDOM && core_rst_n
        && cycle >= core_release_cycle && cycle <= honour_from) begin
      valid = 1'b1;
      samples = pam4_word(cur_set);
    end

    ffe_valid = valid;
    ffe_sample = samples;
    if (valid && core_rst_n && cycle >= honour_from) begin
      push_word(samples, given, expected);
    end else if (valid && given) begin
      report_error("a vector word was driven while the core domain ignores ffe_valid");
    end
  endfunction

  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    core_step();
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_vectors_done();
    while (traffic_mode == TRAFFIC_VECTOR && vector_index < vector_end) @(negedge core_clk);
    traffic_mode = TRAFFIC_OFF;
  endtask

  task automatic drain();
    traffic_mode = TRAFFIC_OFF;
    wait_cycles(2);
    while (expected_queue.size() != 0) @(negedge core_clk);
    wait_cycles(2);
  endtask

  task automatic run_vectors(int first, int count);
    @(negedge core_clk);
    vector_index = first;
    vector_end = first + count;
    traffic_mode = TRAFFIC_VECTOR;
    wait_vectors_done();
  endtask

  task automatic pulse_core_reset();
    core_reset_request = CORE_RESET_CYCLES;
    @(negedge core_clk);
    while (core_reset_left > 0 || !core_rst_n) @(negedge core_clk);
  endtask

  // AXI master: one process serves the requests in order, driving just after
  // an axi_clk edge and sampling just before one. Order 1 presents the address
  // a cycle or two ahead of the data, order 2 the data ahead of the address,
  // without waiting for either READY.
  int unsigned axi_starts = 0;
  int unsigned axi_start_cycle = 0;

  task automatic drive_slot();
    do @(negedge core_clk); while (!axi_clk);
  endtask

  task automatic sample_slot();
    do @(negedge core_clk); while (axi_clk);
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  typedef struct {
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    int unsigned start_cycle;
    int unsigned accept_cycle;
    int unsigned response_edge;
    int unsigned done_cycle;
    int unsigned core_serial_start;
    int unsigned core_serial_accept;
    int unsigned axi_serial_start;
    bit accepted_in_reset;
    int write_id;
  } axi_result_t;

  // Coefficient write bookkeeping, at the request and at the response
  function automatic int coef_write_started(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    coef_t next;
    if (strobe != 4'hF || shadow_ctrl[0]) return 0;
    if ({address[15:2], 2'b00} == ADDR_COEF_H) next = with_coef_h(pend_active ? pend_set : cur_set, data);
    else if ({address[15:2], 2'b00} == ADDR_COEF_L) next = with_coef_l(pend_active ? pend_set : cur_set, data);
    else return 0;
    pend_high = {address[15:2], 2'b00} == ADDR_COEF_H;
    pend_data = data;
    if (pend_active) begin
      if (write_status[pend_id] == WRITE_APPLIED) cur_set = pend_set;
      else report_error("bench: a coefficient write started while another is unresolved");
    end
    write_serial++;
    pend_id = write_serial;
    write_status[pend_id] = WRITE_PENDING;
    pend_set = next;
    pend_active = 1'b1;
    pend_through_reset = 1'b0;
    if (trace) $display("TRACE cycle %0d: coefficient write %0d of %h to %h starts", cycle, pend_id, data, address);
    return pend_id;
  endfunction

  // The response of the write that started the pending set. A core reset in
  // between has renumbered it and based it on the reset values. A write
  // accepted before core_rst_n rises again is cleared by the reset, because
  // the core logic acts on the reset only after that handshake and the slave
  // accepts nothing more until the core logic has left reset.
  function automatic void coef_write_answered(axi_result_t result);
    if (result.write_id == 0) return;
    if (trace) $display("TRACE cycle %0d: coefficient write %0d accepted at %0d, answered %b at edge %0d", cycle,
                        result.write_id, result.accept_cycle, result.response, result.response_edge);
    if (!pend_active || write_status[pend_id] != WRITE_PENDING) return;
    if (result.write_id != pend_id && !(pend_through_reset && result.write_id == pend_pre_reset_id)) return;
    if (result.response != OKAY) begin
      reject_write(pend_id);
      if (pend_through_reset) reject_write(pend_pre_reset_id);
      pend_active = 1'b0;
    end else if (!pend_through_reset) begin
      write_status[pend_id] = WRITE_APPLIED;
      write_deadline[pend_id] = result.response_edge + COEF_WRITE_CYCLES;
    end else if (result.core_serial_accept == result.core_serial_start || result.accepted_in_reset) begin
      write_status[pend_pre_reset_id] = WRITE_APPLIED;
      write_deadline[pend_pre_reset_id] = result.response_edge + COEF_WRITE_CYCLES;
      reject_write(pend_id);
      pend_active = 1'b0;
    end else begin
      reject_write(pend_pre_reset_id);
      write_status[pend_id] = WRITE_APPLIED;
      write_deadline[pend_id] = result.response_edge + COEF_WRITE_CYCLES;
    end
  endfunction

  // Starts at the first drive slot at which the port may be used
  task automatic axi_begin(bit after_resets, output axi_result_t result);
    result = '{default: 0};
    while (!(axi_clk && axi_rst_n && axi_reset_left == 0 && axi_reset_request == 0
             && (!after_resets || (core_rst_n && core_reset_left == 0 && core_reset_request == 0)))) begin
      @(negedge core_clk);
    end
    result.start_cycle = cycle;
    result.core_serial_start = core_reset_serial;
    result.axi_serial_start = axi_reset_serial;
    axi_starts++;
    axi_start_cycle = cycle;
  endtask

  task automatic axi_timeout(axi_result_t result, string what);
    if (cycle - result.start_cycle > AXI_TIMEOUT) begin
      report_error($sformatf("AXI %s hangs for %0d cycles", what, AXI_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input bit after_resets, output axi_result_t result);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_seen = 1'b0;
    int ready_delay;
    int lag = $urandom_range(1, 2);

    axi_begin(after_resets, result);
    result.write_id = coef_write_started(address, data, strobe);
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end

    while (!(address_done && data_done)) begin
      sample_slot();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      drive_slot();
      if (axi_reset_serial != result.axi_serial_start) begin
        axi_drop();
        result.aborted = 1'b1;
        return;
      end
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (lag > 0) lag--;
      if (order == 2 && lag == 0 && !address_done && !s_axi_awvalid) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (order == 1 && lag == 0 && !data_done && !s_axi_wvalid) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      axi_timeout(result, $sformatf("write to %h waiting for AWREADY and WREADY", address));
    end
    result.accept_cycle = cycle;
    result.core_serial_accept = core_reset_serial;
    result.accepted_in_reset = !core_rst_n;

    ready_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0;
    s_axi_bready = ready_delay == 0;
    forever begin
      sample_slot();
      if (s_axi_bvalid && !response_seen) begin
        response_seen = 1'b1;
        result.response_edge = cycle - 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        result.response = s_axi_bresp;
        break;
      end
      drive_slot();
      if (axi_reset_serial != result.axi_serial_start) begin
        axi_drop();
        result.aborted = 1'b1;
        return;
      end
      if (response_seen) begin
        if (ready_delay > 0) ready_delay--;
        s_axi_bready = ready_delay == 0;
      end
      axi_timeout(result, $sformatf("write to %h waiting for BVALID", address));
    end
    result.done_cycle = cycle;
    coef_write_answered(result);
    bank_write_answered(address, data, strobe, result.response);
    drive_slot();
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read(input logic [15:0] address, input bit after_resets, output axi_result_t result);
    bit response_seen = 1'b0;
    int ready_delay;

    axi_begin(after_resets, result);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      sample_slot();
      if (s_axi_arready) break;
      drive_slot();
      if (axi_reset_serial != result.axi_serial_start) begin
        axi_drop();
        result.aborted = 1'b1;
        return;
      end
      axi_timeout(result, $sformatf("read of %h waiting for ARREADY", address));
    end
    result.accept_cycle = cycle;
    result.core_serial_accept = core_reset_serial;
    result.accepted_in_reset = !core_rst_n;

    ready_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0;
    drive_slot();
    s_axi_arvalid = 1'b0;
    s_axi_rready = ready_delay == 0;
    forever begin
      sample_slot();
      if (s_axi_rvalid && !response_seen) begin
        response_seen = 1'b1;
        result.response_edge = cycle - 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        result.response = s_axi_rresp;
        result.data = s_axi_rdata;
        break;
      end
      drive_slot();
      if (axi_reset_serial != result.axi_serial_start) begin
        axi_drop();
        result.aborted = 1'b1;
        return;
      end
      if (response_seen) begin
        if (ready_delay > 0) ready_delay--;
        s_axi_rready = ready_delay == 0;
      end
      axi_timeout(result, $sformatf("read of %h waiting for RVALID", address));
    end
    result.done_cycle = cycle;
    bank_read_answered(address, result.response);
    drive_slot();
    s_axi_rready = 1'b0;
  endtask

  // Write and read presented in the same cycle, to the same address
  task automatic serve_together(logic [15:0] address, logic [31:0] data, output axi_result_t write_result,
                                output axi_result_t read_result);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_done = 1'b0;
    bit write_answered = 1'b0;
    bit read_answered = 1'b0;

    axi_begin(1'b0, write_result);
    read_result = write_result;
    write_result.write_id = coef_write_started(address, data, 4'hF);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_answered && read_answered)) begin
      sample_slot();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) read_done = 1'b1;
      if (s_axi_bvalid && !write_answered) begin
        write_answered = 1'b1;
        write_result.response = s_axi_bresp;
        write_result.response_edge = cycle - 1;
      end
      if (s_axi_rvalid && !read_answered) begin
        read_answered = 1'b1;
        read_result.response = s_axi_rresp;
        read_result.data = s_axi_rdata;
        read_result.response_edge = cycle - 1;
      end
      drive_slot();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (read_done) s_axi_arvalid = 1'b0;
      if (write_answered) s_axi_bready = 1'b0;
      if (read_answered) s_axi_rready = 1'b0;
      axi_timeout(write_result, "read and write together");
    end
    coef_write_answered(write_result);
    bank_write_answered(address, data, 4'hF, write_result.response);
    bank_read_answered(address, read_result.response);
  endtask

  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_TOGETHER = 2;

  typedef struct {
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    bit after_resets;
    int ticket;
  } axi_request_t;

  axi_request_t axi_queue[$];
  axi_result_t axi_results[int];
  axi_result_t axi_second_results[int];
  int axi_tickets = 0;

  initial begin : axi_server
    axi_request_t request;
    axi_result_t result;
    axi_result_t second;
    forever begin
      @(negedge core_clk);
      while (axi_queue.size() != 0) begin
        request = axi_queue.pop_front();
        second = '{default: 0};
        case (request.kind)
          AXI_WRITE: serve_write(request.address, request.data, request.strobe, request.order,
                                 request.after_resets, result);
          AXI_READ: serve_read(request.address, request.after_resets, result);
          default: serve_together(request.address, request.data, result, second);
        endcase
        axi_results[request.ticket] = result;
        axi_second_results[request.ticket] = second;
      end
    end
  end

  task automatic axi_call(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                          bit after_resets, output axi_result_t result, output axi_result_t second);
    axi_request_t request;
    request = '{kind: kind, address: address, data: data, strobe: strobe, order: order,
                after_resets: after_resets, ticket: axi_tickets};
    axi_tickets++;
    axi_queue.push_back(request);
    while (!axi_results.exists(request.ticket)) @(negedge core_clk);
    result = axi_results[request.ticket];
    second = axi_second_results[request.ticket];
    axi_results.delete(request.ticket);
    axi_second_results.delete(request.ticket);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output axi_result_t result);
    axi_result_t second;
    axi_call(AXI_WRITE, address, data, strobe, order, 1'b0, result, second);
  endtask

  task automatic axi_read(input logic [15:0] address, output axi_result_t result);
    axi_result_t second;
    axi_call(AXI_READ, address, '0, '0, 0, 1'b0, result, second);
  endtask

  task automatic axi_read_after_resets(input logic [15:0] address, output axi_result_t result);
    axi_result_t second;
    axi_call(AXI_READ, address, '0, '0, 0, 1'b1, result, second);
  endtask

  task automatic axi_together(logic [15:0] address, logic [31:0] data, output axi_result_t write_result,
                              output axi_result_t read_result);
    axi_call(AXI_TOGETHER, address, data, 4'hF, 0, 1'b0, write_result, read_result);
  endtask

  // Checked accesses
  function automatic void update_shadow(logic [15:0] address, logic [31:0] data);
    case ({address[15:2], 2'b00})
      ADDR_CTRL: shadow_ctrl = data & CTRL_MASK;
      ADDR_EPOCH: shadow_epoch = data & EPOCH_MASK;
      ADDR_STEP: shadow_step = data & STEP_MASK;
      ADDR_TAP_LIMIT: shadow_tap_limit = data & TAP_LIMIT_MASK;
      default: ;
    endcase
  endfunction

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected);
    axi_result_t result;
    axi_write(address, data, 4'hF, $urandom_range(0, 2), result);
    if (result.aborted || axi_reset_serial != result.axi_serial_start) return;
    if (result.response != expected) begin
      report_error($sformatf("write of %h to %h answered %b, expected %b", data, address,
                             result.response, expected));
    end
    if (result.response == OKAY) update_shadow(address, data);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  axi_result_t axi_last_read;

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [1:0] response);
    axi_result_t result;
    axi_read(address, result);
    axi_last_read = result;
    if (result.aborted || axi_reset_serial != result.axi_serial_start) return;
    if (result.response != response || result.data != expected) begin
      report_error($sformatf("read of %h gave %h (response %b), expected %h (response %b)",
                             address, result.data, result.response, expected, response));
    end
  endtask

  // Checked read that also reports its latency, which the interface leaves free
  task automatic timed_read(logic [15:0] address, logic [31:0] expected, logic [1:0] response, string what);
    read_expect(address, expected, response);
    $display("NOTE %s takes %0d core_clk cycles from ARVALID to RVALID", what,
             axi_last_read.response_edge - axi_last_read.start_cycle);
  endtask

  task automatic read_response(logic [15:0] address, logic [1:0] response);
    axi_result_t result;
    axi_read(address, result);
    if (result.response != response) begin
      report_error($sformatf("read of %h answered %b, expected %b", address, result.response, response));
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (!result.aborted && result.response != OKAY) begin
      report_error($sformatf("read of %h answered %b", address, result.response));
    end
  endtask

  function automatic logic [31:0] coef_field(coef_t coef, logic [15:0] address);
    return {address[15:2], 2'b00} == ADDR_COEF_H ? {16'h0, coef.coef_h} : coef.coef_l;
  endfunction

  function automatic void settle_coefficients();
    if (pend_active && write_status[pend_id] == WRITE_APPLIED) begin
      cur_set = pend_set;
      pend_active = 1'b0;
    end else if (pend_active && write_status[pend_id] == WRITE_REJECTED) begin
      pend_active = 1'b0;
    end
  endfunction

  // Reads COEF_H and COEF_L with no words in flight, and settles a write
  // whose outcome only the register can tell
  task automatic check_coefficients();
    axi_result_t high;
    axi_result_t low;
    coef_t seen;
    settle_coefficients();
    axi_read(ADDR_COEF_H, high);
    axi_read(ADDR_COEF_L, low);
    if (high.aborted || low.aborted) return;
    if (high.response != OKAY || low.response != OKAY) begin
      report_error($sformatf("coefficient read answered %b and %b", high.response, low.response));
      return;
    end
    if (high.data[31:16] != 16'h0) report_error($sformatf("COEF_H unused bits read %h", high.data));
    seen = '{coef_h: high.data[15:0], coef_l: low.data};
    if (pend_active) begin
      pend_active = 1'b0;
      if (seen == pend_set) begin
        write_status[pend_id] = WRITE_APPLIED;
        write_deadline[pend_id] = cycle;
        cur_set = pend_set;
        return;
      end
      reject_write(pend_id);
    end
    if (seen != cur_set) begin
      report_error($sformatf("coefficients read %h %h, expected %h %h", seen.coef_h, seen.coef_l,
                             cur_set.coef_h, cur_set.coef_l));
      cur_set = seen;
    end
  endtask

  task automatic check_axi_registers();
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, shadow_ctrl, OKAY);
    read_expect(ADDR_EPOCH, shadow_epoch, OKAY);
    read_expect(ADDR_STEP, shadow_step, OKAY);
    read_expect(ADDR_TAP_LIMIT, shadow_tap_limit, OKAY);
  endtask

  // A coefficient write while frozen answers OKAY and takes effect, whatever
  // error the access before it answered
  task automatic coef_write_after_refusal(logic [15:0] address, logic [31:0] data);
    write_register(address, data);
    read_expect(address, address == ADDR_COEF_H ? {16'h0, data[15:0]} : data, OKAY);
  endtask

  task automatic write_coefficients(coef_t coef);
    write_register(ADDR_COEF_H, {16'h0, coef.coef_h});
    write_register(ADDR_COEF_L, coef.coef_l);
  endtask

  // AXI rules on the slave's outputs
  bit axi_checking = 1'b0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit last_axi_rst_n = 1'b1;

  int reset_axi_edges = 0;

  always @(posedge axi_clk) begin
    reset_axi_edges = (core_rst_n && axi_rst_n) ? 0 : reset_axi_edges + 1;
  end

  // A change is checked one sample after the axi_clk edge that made it. The
  // slave acts on axi_rst_n at the fourth edge that samples it low, which is
  // the last low edge of a minimum-length reset, so a change is excused only
  // if the pin was low at the previous sample, as that edge saw it.
  always @(negedge core_clk) begin
    if (!axi_clk && axi_checking) begin
      if (last_axi_rst_n) begin
        if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
          report_error("BVALID or BRESP changed before BREADY");
        end
        if (last_rvalid && !last_rready
            && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata)) begin
          report_error("RVALID, RRESP or RDATA changed before RREADY");
        end
      end
      if (reset_axi_edges > READY_SETTLE && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        report_error($sformatf("AXI READY high %0d axi_clk edges after a reset pin was sampled low",
                               reset_axi_edges - 1));
      end
      if ((s_axi_awready || s_axi_wready || s_axi_arready) && reset_axi_edges > 0) begin
        late_ready = late_ready > reset_axi_edges - 1 ? late_ready : reset_axi_edges - 1;
      end
      last_bvalid = s_axi_bvalid;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = s_axi_rvalid;
      last_rready = s_axi_rready;
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      last_axi_rst_n = axi_rst_n;
    end
  end

  // Capture buffer and histogram
  task automatic poll_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                               string what);
    logic [31:0] data;
    int unsigned start = cycle;
    forever begin
      read_register(address, data);
      if ((data & mask) == value) return;
      if (cycle - start > limit) begin
        report_error($sformatf("%s: %h still reads %h after %0d cycles", what, address, data, limit));
        return;
      end
    end
  endtask

  // Arms and triggers with no words flowing, so the capture takes the next 256 words the bench drives
  task automatic arm_capture();
    capture_count = 0;
    capture_tracking = 1'b1;
    write_register(ADDR_CAPTURE, 32'h3);
    wait_cycles(CONTROL_SETTLE);
  endtask

  task automatic wait_capture_done();
    while (capture_count < CAPTURE_WORDS) @(negedge core_clk);
    traffic_mode = TRAFFIC_OFF;
    drain();
    capture_tracking = 1'b0;
    poll_register(ADDR_CAPTURE, 32'h7, 32'h4, 64, "capture done");
  endtask

  task automatic clear_histogram();
    write_register(ADDR_HISTOGRAM, 32'h1);
    poll_register(ADDR_HISTOGRAM, 32'h1, 32'h0, CLEAR_CYCLES + 64, "histogram clear");
    clear_hist_expected();
  endtask

  // Reads every word on a rotating lane, and all lanes of every stride-th word
  task automatic check_capture_window(int stride);
    axi_result_t result;
    logic [31:0] expected;
    for (int j = 0; j < CAPTURE_WORDS; j++) begin
      for (int l = 0; l < 12; l++) begin
        if (!(j % stride == 0 || j == CAPTURE_WORDS - 1 || l == (j * 5) % 12)) continue;
        axi_read(ADDR_CAPTURE_WINDOW + 16'(64 * j + 4 * l), result);
        expected = capture_expected[j][32*l +: 32];
        if (result.response != OKAY || result.data != expected) begin
          report_error($sformatf("capture word %0d lane %0d read %h (response %b), expected %h",
                                 j, l, result.data, result.response, expected));
        end
      end
    end
  endtask

  function automatic logic [15:0] histogram_address(int bank, int bin, int half);
    return ADDR_HISTOGRAM_WINDOW + 16'(bank * 'h800 + bin * 8 + half * 4);
  endfunction

  // Sums both banks of every bin that expects a count and of every stride-th bin
  task automatic check_histogram(int stride);
    axi_result_t result;
    logic [31:0] bank_data[2];
    int unsigned seen;
    int unsigned expected;
    int unsigned read_hits[2] = '{0, 0};
    bit saturated = 1'b0;
    bit counted;
    for (int bin = 0; bin < BINS; bin++) begin
      counted = 1'b0;
      for (int k = 0; k < 4; k++) if (hist_expected[bin][k] != 0) counted = 1'b1;
      if (!(counted || bin % stride == 0)) continue;
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < 2; bank++) begin
          axi_read(histogram_address(bank, bin, half), result);
          bank_data[bank] = result.data;
          if (result.response != OKAY) begin
            report_error($sformatf("histogram bank %0d bin %0d half %0d answered %b", bank, bin, half,
                                   result.response));
          end
        end
        for (int k = 0; k < 2; k++) begin
          for (int bank = 0; bank < 2; bank++) begin
            read_hits[bank] += bank_data[bank][16*k +: 16];
            if (&bank_data[bank][16*k +: 16]) saturated = 1'b1;
          end
          seen = bank_data[0][16*k +: 16] + bank_data[1][16*k +: 16];
          expected = hist_expected[bin][2*half + k];
          if (seen != expected) begin
            report_error($sformatf("histogram bin %0d decision %0d counts %0d (banks %0d + %0d), expected %0d",
                                   bin, 2*half + k, seen, bank_data[0][16*k +: 16],
                                   bank_data[1][16*k +: 16], expected));
          end
        end
      end
    end
    hits_read_back = read_hits;
    if (saturated && enable_checking) begin
      report_error("a histogram counter saturated, so its bank's hits and enables can't be checked");
      enable_checking = 1'b0;
    end
    check_bank_enables();
  endtask

  // The check of the bank enables. Which bank takes a hit is free, so the
  // hits of a bank are the sum of its counters as read back: check_histogram
  // reads every bin that should hold a count and checks that its two banks
  // add up to the hits the bench made, and a hit outside those bins would
  // enable its bank beyond the count expected. A hit dropped during a clear
  // is neither counted nor enables its bank. The check runs just after a
  // read-back, with no hit since, and a saturated counter fails it.
  function automatic void start_enable_check();
    enable_start = bank_enables;
    enable_checking = 1'b1;
  endfunction

  function automatic int unsigned bank_hits(int bank);
    return hits_before_clear[bank] + hits_read_back[bank];
  endfunction

  function automatic int unsigned bank_enables_expected(int bank);
    return CLEAR_CYCLES * clears_issued + 2 * bank_hits(bank) + window_reads_served[bank];
  endfunction

  function automatic string enable_terms(int bank);
    string clears = $sformatf("%0d clears", clears_issued);
    if (clears_issued == 1) clears = "1 clear";
    return $sformatf("%s, %0d hits and %0d served window reads", clears, bank_hits(bank), window_reads_served[bank]);
  endfunction

  function automatic void check_bank_enables();
    int unsigned seen;
    if (!enable_checking) return;
    enable_checks++;
    for (int bank = 0; bank < 2; bank++) begin
      seen = bank_enables[bank] - enable_start[bank];
      if (!enable_failed[bank] && seen != bank_enables_expected(bank)) begin
        report_error($sformatf("histogram bank %0d enabled in %0d cycles, expected %0d from %s",
                               bank, seen, bank_enables_expected(bank), enable_terms(bank)));
        enable_failed[bank] = 1'b1;
      end
    end
  endfunction

  function automatic void report_bank_enables();
    if (!enable_checking) return;
    for (int bank = 0; bank < 2; bank++) begin
      $display("NOTE histogram bank %0d enabled in %0d cycles by the run's end, expected %0d from %s at the last of %0d checks",
               bank, bank_enables[bank] - enable_start[bank], bank_enables_expected(bank), enable_terms(bank),
               enable_checks);
    end
  endfunction

  // A clear zeroes the counts, so the hits read back so far are kept apart
  function automatic void bank_write_answered(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                              logic [1:0] response);
    if ({address[15:2], 2'b00} != ADDR_HISTOGRAM || strobe != 4'hF || !data[0] || response != OKAY) return;
    clears_issued++;
    for (int bank = 0; bank < 2; bank++) begin
      hits_before_clear[bank] += hits_read_back[bank];
      hits_read_back[bank] = 0;
    end
  endfunction

  function automatic void bank_read_answered(logic [15:0] address, logic [1:0] response);
    if (address[15:12] == 4'h8 && response == OKAY) window_reads_served[address[11]]++;
  endfunction

  // Test data register: strobes after the falling edge of TCK, tdo sampled just before the rising one
  int tdr_delay = -1;
  bit tdr_auto_release = 1'b0;
  int tdr_low_edges = 0;

  always @(posedge test_clk[0]) begin
    tdr_low_edges = tdr_rst_n ? 0 : tdr_low_edges + 1;
  end

  always @(negedge test_clk[0]) begin
    if (tdr_auto_release && !tdr_rst_n && tdr_low_edges >= TDR_RESET_TCK_CYCLES) tdr_rst_n = 1'b1;
  end

  task automatic tdr_cycle(bit capture, bit shift, bit update, bit tdi, output bit tdo);
    @(negedge test_clk[0]);
    tdr_sel = 1'b1;
    tdr_capture = capture;
    tdr_shift = shift;
    tdr_update = update;
    tdr_tdi = tdi;
    #2.0;
    tdo = tdr_tdo;
  endtask

  task automatic tdr_idle(int count);
    bit tdo;
    repeat (count) tdr_cycle(1'b0, 1'b0, 1'b0, 1'b0, tdo);
  endtask

  task automatic tdr_deselect();
    @(negedge test_clk[0]);
    tdr_sel = 1'b0;
    tdr_capture = 1'b0;
    tdr_shift = 1'b0;
    tdr_update = 1'b0;
    tdr_tdi = 1'b0;
  endtask

  // Captures the TDR and shifts it out followed by a known pattern, which
  // also shows the register's length. The TDR pins are registered, so the
  // bench finds their fixed delay on the first read and holds every later
  // read to it.
  localparam logic [7:0] TDR_PATTERN = 8'b0110_1001;

  task automatic serve_tdr_read(output logic [7:0] captured);
    bit samples[28];
    bit match;
    bit found = 1'b0;
    tdr_cycle(1'b1, 1'b0, 1'b0, 1'b0, samples[0]);
    for (int j = 1; j < 24; j++) tdr_cycle(1'b0, 1'b1, 1'b0, j <= 8 ? TDR_PATTERN[j-1] : 1'b0, samples[j]);
    for (int j = 24; j < 28; j++) tdr_cycle(1'b0, 1'b0, 1'b0, 1'b0, samples[j]);
    tdr_deselect();

    captured = 8'h00;
    for (int d = 0; d <= 3 && !found; d++) begin
      if (tdr_delay >= 0 && d != tdr_delay) continue;
      match = 1'b1;
      for (int i = 0; i < 8; i++) if (samples[9 + d + i] != TDR_PATTERN[i]) match = 1'b0;
      if (match) begin
        found = 1'b1;
        if (tdr_delay < 0) begin
          tdr_delay = d;
          $display("NOTE tdr_tdo shows captured bit 0 before the %0d. shift edge", d + 1);
        end
        for (int i = 0; i < 8; i++) captured[i] = samples[1 + d + i];
      end
    end
    if (!found) report_error("TDR shift-out does not return the shifted pattern after 8 bits");
  endtask

  task automatic serve_tdr_write(bit start, bit with_select);
    bit tdo;
    for (int j = 0; j < 8; j++) tdr_cycle(1'b0, 1'b1, 1'b0, j == 0 ? start : 1'b0, tdo);
    tdr_idle(3);
    @(negedge test_clk[0]);
    tdr_sel = with_select;
    tdr_update = 1'b1;
    @(negedge test_clk[0]);
    tdr_update = 1'b0;
    tdr_idle(4);
    tdr_deselect();
  endtask

  // Shifts in START = 0 and updates at TCK edge n, then passes Select-DR-Scan
  // at edge n + 1 and captures at edge n + 2, the earliest capture 1149.1 allows
  task automatic serve_tdr_clear_read(output logic [7:0] captured);
    bit tdo;
    for (int j = 0; j < 8; j++) tdr_cycle(1'b0, 1'b1, 1'b0, 1'b0, tdo);
    tdr_idle(1);
    tdr_cycle(1'b0, 1'b0, 1'b1, 1'b0, tdo);
    tdr_idle(1);
    serve_tdr_read(captured);
  endtask

  // TDR accesses, served in order by one process
  localparam int TDR_READ = 0;
  localparam int TDR_WRITE = 1;
  localparam int TDR_IDLE = 2;
  localparam int TDR_CLEAR_READ = 3;

  int tdr_queue[$];
  int tdr_tickets = 0;
  int tdr_served = 0;
  logic [7:0] tdr_results[int];

  initial begin : tdr_server
    int request;
    logic [7:0] captured;
    forever begin
      @(negedge core_clk);
      while (tdr_queue.size() != 0) begin
        request = tdr_queue.pop_front();
        captured = 8'h00;
        case (request & 3)
          TDR_READ: serve_tdr_read(captured);
          TDR_WRITE: serve_tdr_write(request[2], request[3]);
          TDR_CLEAR_READ: serve_tdr_clear_read(captured);
          default: tdr_idle(request >> 4);
        endcase
        tdr_results[tdr_served] = captured;
        tdr_served++;
      end
    end
  end

  task automatic tdr_call(int request, output logic [7:0] captured);
    int ticket = tdr_tickets;
    tdr_tickets++;
    tdr_queue.push_back(request);
    while (!tdr_results.exists(ticket)) @(negedge core_clk);
    captured = tdr_results[ticket];
    tdr_results.delete(ticket);
  endtask

  task automatic tdr_read(output logic [7:0] captured);
    tdr_call(TDR_READ, captured);
  endtask

  task automatic tdr_write_start(bit start, bit with_select);
    logic [7:0] captured;
    if (start && with_select && enable_checking) begin
      $display("NOTE a memory test takes the macros: bank enables no longer checked");
      report_bank_enables();
      enable_checking = 1'b0;
    end
    tdr_call(TDR_WRITE | (int'(start) << 2) | (int'(with_select) << 3), captured);
  endtask

  task automatic tdr_wait(int count);
    logic [7:0] captured;
    tdr_call(TDR_IDLE | (count << 4), captured);
  endtask

  task automatic tdr_expect(logic [7:0] expected, string what);
    logic [7:0] captured;
    tdr_read(captured);
    if (captured != expected) begin
      report_error($sformatf("%s: TDR captured %b, expected %b", what, captured, expected));
    end
  endtask

  // Polls until the BIST shows its result
  task automatic await_bist(logic [7:0] expected, string what);
    logic [7:0] captured;
    int unsigned start = cycle;
    forever begin
      wait_cycles(400);
      tdr_read(captured);
      if (captured == expected) return;
      if (captured != 8'b0000_0001) begin
        report_error($sformatf("%s: BIST status %b, expected running (00000001) or %b", what, captured, expected));
        return;
      end
      if (cycle - start > 8000) begin
        report_error($sformatf("%s: BIST never set DONE", what));
        return;
      end
    end
  endtask

  // Clears START after a finished run and captures two TCK edges after the
  // update. The status may still be the old result with START cleared, or all
  // zeros, but never DONE without PASS or a FAIL bit.
  task automatic tdr_clear_check(logic [7:0] result, string what);
    logic [7:0] captured;
    tdr_call(TDR_CLEAR_READ, captured);
    if (captured != 8'h00 && captured != (result & ~8'h01)) begin
      report_error($sformatf("TDR capture after the clearing update, %s, TCK %0.1f ns: captured %b, expected 00000000 or %b",
                             what, 2.0 * tck_half_ns, captured, result & ~8'h01));
    end
  endtask

  // Figures
  task automatic print_time_figure(string name);
    $display("FIGURE %s %0.3f", name, $realtime);
  endtask

  // Resets against one AXI transfer to a core-side register
  localparam int RESET_CORE = 1;
  localparam int RESET_AXI = 2;
  localparam int RESET_TDR = 4;

  localparam int TRANSFER_COEF_H = 0;
  localparam int TRANSFER_COEF_L = 1;
  localparam int TRANSFER_READ = 2;

  task automatic request_resets(int which);
    if ((which & RESET_CORE) != 0) core_reset_request = CORE_RESET_CYCLES;
    if ((which & RESET_AXI) != 0) axi_reset_request = AXI_RESET_CYCLES;
    if ((which & RESET_TDR) != 0) tdr_reset_request = 1'b1;
  endtask

  task automatic wait_resets_done();
    @(negedge core_clk);
    while (core_reset_left > 0 || axi_reset_left > 0 || !core_rst_n || !axi_rst_n) @(negedge core_clk);
  endtask

  // Common steps of the runs
  task automatic start_up(bit tck);
    tck_running = tck;
    while (core_reset_left > 0 || axi_reset_left > 0 || !core_rst_n || !axi_rst_n) @(negedge core_clk);
    axi_checking = 1'b1;
    wait_cycles(4);
  endtask

  // Configuration words from `first`: COEF_H, COEF_L, EPOCH, STEP,
  // TAP_LIMIT, CTRL, then the final COEF_H and COEF_L
  task automatic setup_from_config(int first);
    write_coefficients('{coef_h: config_vectors[first][15:0], coef_l: config_vectors[first + 1]});
    write_register(ADDR_EPOCH, config_vectors[first + 2]);
    write_register(ADDR_STEP, config_vectors[first + 3]);
    write_register(ADDR_TAP_LIMIT, config_vectors[first + 4]);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    write_register(ADDR_CTRL, config_vectors[first + 5]);
    wait_cycles(CONTROL_SETTLE);
  endtask

  task automatic setup_settings(int first);
    write_register(ADDR_EPOCH, config_vectors[first + 2]);
    write_register(ADDR_STEP, config_vectors[first + 3]);
    write_register(ADDR_TAP_LIMIT, config_vectors[first + 4]);
    write_register(ADDR_CTRL, config_vectors[first + 5]);
    wait_cycles(CONTROL_SETTLE);
  endtask

  task automatic expect_final_coefficients(int first);
    write_register(ADDR_CTRL, config_vectors[first + 5] & ~32'h3);
    wait_cycles(CONTROL_SETTLE);
    cur_set = '{coef_h: config_vectors[first + 6][15:0], coef_l: config_vectors[first + 7]};
    pend_active = 1'b0;
    check_coefficients();
  endtask

  task automatic random_traffic(int density);
    traffic_density = density;
    traffic_mode = TRAFFIC_RANDOM;
  endtask

  task automatic constant_traffic(logic [383:0] samples, int count);
    @(negedge core_clk);
    constant_word = samples;
    constant_left = count;
    traffic_mode = TRAFFIC_CONSTANT;
    while (constant_left > 0) @(negedge core_clk);
    traffic_mode = TRAFFIC_OFF;
  endtask

  function automatic void expect_histogram(int image);
    for (int b = 0; b < BINS; b++) begin
      for (int k = 0; k < 4; k++) hist_expected[b][k] = int'(histogram_vectors[image*BINS + b][16*k +: 16]);
    end
  endfunction

  // Reads both banks of every bin into hist_seen
  int unsigned hist_seen[BINS][4];

  task automatic read_whole_histogram();
    axi_result_t result;
    int unsigned read_hits[2] = '{0, 0};
    for (int bin = 0; bin < BINS; bin++) begin
      for (int k = 0; k < 4; k++) hist_seen[bin][k] = 0;
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < 2; bank++) begin
          axi_read(histogram_address(bank, bin, half), result);
          if (result.response != OKAY) begin
            report_error($sformatf("histogram bank %0d bin %0d half %0d answered %b", bank, bin, half,
                                   result.response));
          end
          for (int k = 0; k < 2; k++) begin
            hist_seen[bin][2*half + k] += result.data[16*k +: 16];
            read_hits[bank] += result.data[16*k +: 16];
          end
        end
      end
    end
    hits_read_back = read_hits;
    check_bank_enables();
  endtask

  // Monitor tap moved by one CTRL write while words flow. Samples 8, 13 and
  // 14 and the rest fall in four different bins, so a count of a sample that
  // neither setting selects shows. Each word is counted under the old
  // settings or under the new ones, and with MON_EN low before the write the
  // old settings count nothing.
  localparam int SWITCH_WORDS = 96;

  task automatic monitor_switch_case(logic [31:0] first_ctrl, logic [31:0] second_ctrl, string name);
    logic [383:0] word;
    logic [95:0] decisions;
    int state = 0;
    int taps[2] = '{int'(first_ctrl[13:8]), int'(second_ctrl[13:8])};
    int tap_bins[2];
    int symbols[2];
    int unsigned counts[2];
    bit allowed;

    for (int n = 0; n < SAMPLES; n++) word[8*n +: 8] = 8'd60;
    word[8*8 +: 8] = 8'(-100);
    word[8*13 +: 8] = 8'd110;
    word[8*14 +: 8] = 8'd20;
    decisions = serial_word(word, cur_set, state);
    for (int i = 0; i < 2; i++) begin
      tap_bins[i] = monitor_bin(error_value(word, decisions, 0, cur_set, taps[i]));
      symbols[i] = int'(decisions[2*taps[i] +: 2]);
    end

    clear_histogram();
    write_register(ADDR_CTRL, first_ctrl);
    wait_cycles(CONTROL_SETTLE);
    fork
      constant_traffic(word, SWITCH_WORDS);
      begin
        wait_cycles(SWITCH_WORDS / 3);
        write_register(ADDR_CTRL, second_ctrl);
      end
    join
    drain();
    write_register(ADDR_CTRL, second_ctrl & ~32'h2);
    wait_cycles(CONTROL_SETTLE);
    read_whole_histogram();

    for (int i = 0; i < 2; i++) counts[i] = hist_seen[tap_bins[i]][symbols[i]];
    for (int bin = 0; bin < BINS; bin++) begin
      for (int k = 0; k < 4; k++) begin
        allowed = (bin == tap_bins[1] && k == symbols[1]) || (first_ctrl[1] && bin == tap_bins[0] && k == symbols[0]);
        if (hist_seen[bin][k] != 0 && !allowed) begin
          report_error($sformatf("monitor switch %s: bin %0d decision %0d counts %0d, but only sample %0d (bin %0d decision %0d)%s may count",
                                 name, bin, k, hist_seen[bin][k], taps[1], tap_bins[1], symbols[1],
                                 first_ctrl[1] ? $sformatf(" and sample %0d (bin %0d decision %0d)", taps[0], tap_bins[0], symbols[0]) : ""));
        end
      end
    end
    if (first_ctrl[1]) begin
      if (counts[0] + counts[1] != SWITCH_WORDS) begin
        report_error($sformatf("monitor switch %s: samples %0d and %0d count %0d and %0d words, expected %0d together",
                               name, taps[0], taps[1], counts[0], counts[1], SWITCH_WORDS));
      end
      if (counts[0] == 0 || counts[1] == 0) report_error($sformatf("bench: the CTRL write of %s fell outside the words", name));
    end else begin
      if (counts[1] == 0 || counts[1] > SWITCH_WORDS) begin
        report_error($sformatf("monitor switch %s: sample %0d counts %0d of %0d words", name, taps[1], counts[1], SWITCH_WORDS));
      end
    end
    $display("NOTE monitor switch %s: %0d and %0d of %0d words counted on samples %0d and %0d", name, counts[0], counts[1],
             SWITCH_WORDS, taps[0], taps[1]);
  endtask

  task automatic check_monitor_switch();
    write_coefficients(COEF_RESET);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    monitor_switch_case(32'h0802, 32'h0D02, "from tile 1 to tile 2");
    monitor_switch_case(32'h0800, 32'h0D02, "from tile 1 to tile 2 as MON_EN rises");
    monitor_switch_case(32'h0E00, 32'h0D02, "within tile 2 as MON_EN rises");
  endtask

  // Workload: sustained traffic with adaptation, capture and monitor, from the model's vectors
  task automatic run_workload();
    int unsigned cycles;
    int unsigned words;
    int unsigned delivered;
    int unsigned span;
    load_vectors("workload");
    cycles = config_vectors[0];
    words = config_vectors[1];
    start_up(1'b0);
    start_enable_check();
    read_expect(ADDR_ID, ID_VALUE, OKAY);

    clear_histogram();
    arm_capture();
    setup_from_config(2);

    print_time_figure("workload_start_ns");
    decision_index = 0;
    mark_first_drive = 1'b1;
    mark_first_output = 1'b1;
    delivered = words_seen;
    run_vectors(0, cycles);
    drain();
    print_time_figure("workload_end_ns");
    delivered = words_seen - delivered;
    span = last_output_cycle - first_output_cycle + 1;

    expect_final_coefficients(2);
    capture_tracking = 1'b0;
    read_expect(ADDR_CAPTURE, 32'h4, OKAY);
    check_capture_window(16);
    expect_histogram(0);
    check_histogram(1);

    if (delivered != words) report_error($sformatf("%0d of %0d words delivered", delivered, words));
    $display("FIGURE symbols_per_cycle %0.3f", real'(delivered * SAMPLES) / real'(span));
    $display("FIGURE latency_cycles %0d", first_output_cycle - first_drive_cycle);

    check_monitor_switch();
  endtask

  // Idle: a long window with no valid samples, then wake-up bursts from known samples
  task automatic run_idle();
    load_vectors("idle");
    start_up(1'b0);
    quiet_idle = 1'b1;
    write_coefficients('{coef_h: config_vectors[0][15:0], coef_l: config_vectors[1]});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();

    decision_index = 0;
    run_vectors(0, 16);
    drain();

    print_time_figure("idle_start_ns");
    wait_cycles(2000);
    print_time_figure("idle_end_ns");

    mark_first_drive = 1'b1;
    mark_first_output = 1'b1;
    run_vectors(16, 16);
    wait_cycles(100 - 1);
    run_vectors(32, 32);
    drain();
    if (words_seen != 64) report_error($sformatf("%0d of 64 words delivered", words_seen));
    if (first_output_cycle - first_drive_cycle != LATENCY) report_error("first word after idle late");
  endtask

  // Idle with noise: as idle, but with random samples on every cycle that
  // ffe_valid is low, the idle stretch and the gap taken from the vectors
  task automatic run_idle_noise();
    int unsigned length[5];
    int unsigned first = 0;
    int unsigned words = 0;
    load_vectors("idle_noise");
    for (int i = 0; i < 5; i++) length[i] = config_vectors[2 + i];
    words = length[0] + length[2] + length[4];
    start_up(1'b0);
    write_coefficients('{coef_h: config_vectors[0][15:0], coef_l: config_vectors[1]});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();

    decision_index = 0;
    run_vectors(first, length[0]);
    drain();
    first += length[0];

    print_time_figure("idle_noise_start_ns");
    run_vectors(first, length[1]);
    print_time_figure("idle_noise_end_ns");
    first += length[1];

    mark_first_drive = 1'b1;
    mark_first_output = 1'b1;
    run_vectors(first, length[2] + length[3] + length[4]);
    drain();
    if (words_seen != words) report_error($sformatf("%0d of %0d words delivered", words_seen, words));
    if (first_output_cycle - first_drive_cycle != LATENCY) report_error("first word after idle late");
  endtask

  // Gaps, in parts that start from a core reset with ffe_valid low
  task automatic run_gaps();
    int unsigned length[7];
    int unsigned first_cycle = 0;
    load_vectors("gaps");
    for (int i = 0; i < 7; i++) length[i] = config_vectors[i];

    // The first part starts at the power-up reset's release: 20 idle cycles, then words
    vector_index = 0;
    vector_end = length[0];
    decision_index = 0;
    vectors_at_release = 1'b1;
    start_up(1'b0);
    wait_vectors_done();
    drain();
    first_cycle += length[0];

    // Strong taps, written during the reset and held by the slave until it ends
    core_reset_request = CORE_RESET_CYCLES;
    @(negedge core_clk);
    write_coefficients('{coef_h: config_vectors[7][15:0], coef_l: config_vectors[8]});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    run_vectors(first_cycle, length[1]);
    drain();
    first_cycle += length[1];

    // Adaptation across gaps, frozen mid-epoch by an AXI reset and resumed
    pulse_core_reset();
    setup_from_config(9);
    run_vectors(first_cycle, length[2]);
    drain();
    first_cycle += length[2];
    request_resets(RESET_AXI);
    wait_resets_done();
    check_axi_registers();
    cur_set = '{coef_h: config_vectors[15][15:0], coef_l: config_vectors[16]};
    check_coefficients();
    setup_settings(17);
    run_vectors(first_cycle, length[3]);
    drain();
    first_cycle += length[3];
    expect_final_coefficients(17);

    // One longest epoch with every statistic at its largest sum
    setup_from_config(25);
    run_vectors(first_cycle, length[4]);
    drain();
    first_cycle += length[4];
    expect_final_coefficients(25);

    // Epochs whose last word follows a gap, with the sums carried by one tile at a time
    setup_from_config(33);
    run_vectors(first_cycle, length[5]);
    drain();
    first_cycle += length[5];
    expect_final_coefficients(33);

    // H_MIN above H_MAX
    setup_from_config(41);
    run_vectors(first_cycle, length[6]);
    drain();
    expect_final_coefficients(41);
    if (words_seen != decision_index) begin
      report_error($sformatf("%0d of %0d words delivered", words_seen, decision_index));
    end
  endtask

  // Random register accesses for the reset runs, checked against the shadows
  int unsigned last_coef_write = 0;

  task automatic random_axi_operation();
    axi_result_t result;
    logic [31:0] data;
    logic [15:0] address;
    int unsigned serial_start = core_reset_serial;
    int pick = $urandom_range(0, 9);
    case (pick)
      0: read_expect(ADDR_ID, ID_VALUE, OKAY);
      1: write_register(ADDR_CTRL, $urandom() & ~32'h1);
      2: write_register(ADDR_EPOCH, $urandom());
      3: write_register(ADDR_STEP, $urandom());
      4: write_register(ADDR_TAP_LIMIT, $urandom());
      5, 6: begin
        if (cycle - last_coef_write < 48 || pend_active) begin
          read_expect(ADDR_STEP, shadow_step, OKAY);
        end else begin
          if (pick == 5) begin
            address = ADDR_COEF_H;
            data = {16'h0, 8'($urandom_range(0, 60) - 30), 8'($urandom_range(0, 100) - 50)};
          end else begin
            address = ADDR_COEF_L;
            data = {8'($urandom_range(85, 105)), 8'($urandom_range(20, 40)),
                    8'(-$urandom_range(20, 40)), 8'(-$urandom_range(85, 105))};
          end
          axi_write(address, data, 4'hF, $urandom_range(0, 2), result);
          last_coef_write = cycle;
          if (!result.aborted && core_reset_serial == serial_start && result.response != OKAY) begin
            report_error($sformatf("write of %h to %h answered %b", data, address, result.response));
          end
        end
      end
      7: begin
        address = $urandom_range(0, 1) ? ADDR_COEF_H : ADDR_COEF_L;
        axi_read(address, result);
        if (!result.aborted && core_reset_serial == serial_start) begin
          if (result.response != OKAY || (result.data != coef_field(cur_set, address)
              && !(pend_active && result.data == coef_field(pend_set, address)))) begin
            report_error($sformatf("read of %h gave %h (response %b)", address, result.data, result.response));
          end
        end
      end
      8: read_expect({4'($urandom_range(5, 7)), 12'($urandom()) & 12'hFFC}, 32'h0, DECERR);
      default: begin
        axi_write(ADDR_STEP, $urandom(), 4'($urandom_range(1, 14)), 0, result);
        if (!result.aborted && result.response != SLVERR) begin
          report_error($sformatf("partial-strobe write answered %b", result.response));
        end
      end
    endcase
  endtask

  // The reset pins fall `offset` core_clk cycles after the transfer's first
  // cycle, or -offset cycles before it
  task automatic reset_case(int which, int transfer, int offset);
    axi_result_t result;
    axi_result_t after;
    logic [31:0] data;
    logic [15:0] address;
    coef_t previous_set;
    int unsigned starts;

    // Random start state
    random_traffic($urandom_range(40, 100));
    force_first_word = 1'b1;
    repeat ($urandom_range(1, 3)) random_axi_operation();
    while (cycle - last_coef_write < 48) @(negedge core_clk);
    settle_coefficients();
    wait_cycles($urandom_range(0, 3));

    address = transfer == TRANSFER_COEF_L ? ADDR_COEF_L : ADDR_COEF_H;
    case (transfer)
      TRANSFER_COEF_H: data = {16'h0, 8'($urandom_range(0, 60) - 30), 8'($urandom_range(0, 100) - 50)};
      TRANSFER_COEF_L: data = {8'($urandom_range(85, 105)), 8'($urandom_range(20, 40)),
                               8'(-$urandom_range(20, 40)), 8'(-$urandom_range(85, 105))};
      default: data = '0;
    endcase
    previous_set = cur_set;
    starts = axi_starts;
    fork
      begin
        if (transfer == TRANSFER_READ) axi_read(address, result);
        else axi_write(address, data, 4'hF, 0, result);
      end
      begin
        if (offset < 0) begin
          request_resets(which);
          wait_cycles(-offset);
        end else begin
          while (axi_starts == starts) @(negedge core_clk);
          while (cycle < axi_start_cycle + offset - 1) @(negedge core_clk);
          request_resets(which);
        end
      end
    join
    last_coef_write = cycle;
    if (result.aborted) outcome_aborted++;
    else if (result.response == OKAY) outcome_okay++;
    else outcome_slverr++;
    if (trace) $display("TRACE reset case %0d %0d %0d: started %0d, resets fell %0d, answered %b%s", which, transfer,
                        offset, result.start_cycle, core_fall_cycle, result.response, result.aborted ? " (aborted)" : "");

    // The outcome of the swept transfer
    if (transfer == TRANSFER_READ) begin
      if (!result.aborted) begin
        if (result.response == SLVERR && result.data != 0) report_error("coefficient read answered SLVERR with data");
        if (result.response == SLVERR && core_reset_serial == result.core_serial_start) begin
          report_error("coefficient read answered SLVERR with no core reset");
        end
        if (result.response == OKAY && result.data != coef_field(previous_set, address)
            && result.data != coef_field(COEF_RESET, address)) begin
          report_error($sformatf("coefficient read through a reset gave %h", result.data));
        end
        if (result.response != OKAY && result.response != SLVERR) begin
          report_error($sformatf("coefficient read answered %b", result.response));
        end
      end
    end else if (!result.aborted) begin
      if (result.response != OKAY && result.response != SLVERR) begin
        report_error($sformatf("coefficient write answered %b", result.response));
      end
      if (result.response == SLVERR && core_reset_serial == result.core_serial_start) begin
        report_error("coefficient write answered SLVERR with no core reset");
      end
    end

    // An access in the first cycle after the resets end, on AXI and on the TDR
    axi_read_after_resets(address, after);
    if (after.response != OKAY) report_error($sformatf("first read after the reset answered %b", after.response));
    if ((which & RESET_TDR) != 0) begin
      wait (tdr_rst_n);
      tdr_expect(8'h00, "after a TDR reset");
    end

    wait_cycles(40);
    traffic_mode = TRAFFIC_OFF;
    force_first_word = 1'b0;
    drain();
    wait_cycles(COEF_WRITE_CYCLES);
    check_coefficients();
    check_axi_registers();
  endtask

  task automatic measure_write_cycles(output int length);
    axi_result_t result;
    axi_write(ADDR_COEF_H, {16'h0, cur_set.coef_h}, 4'hF, 0, result);
    if (result.response != OKAY) report_error($sformatf("COEF_H write answered %b", result.response));
    length = result.done_cycle - result.start_cycle;
    $display("NOTE a coefficient write takes %0d core_clk cycles from AWVALID to the B handshake", length);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
  endtask

  // Every reset case of a run, from one call site
  typedef struct {
    int which;
    int transfer;
    int offset;
  } reset_case_t;

  reset_case_t reset_cases[$];
  int outcome_okay = 0;
  int outcome_slverr = 0;
  int outcome_aborted = 0;

  task automatic sweep(int which, int transfer, int first, int last, int step);
    for (int offset = first; offset <= last; offset += step) begin
      reset_cases.push_back('{which: which, transfer: transfer, offset: offset});
    end
  endtask

  task automatic run_reset_cases();
    reset_case_t next;
    int count = reset_cases.size();
    while (reset_cases.size() != 0) begin
      next = reset_cases.pop_front();
      reset_case(next.which, next.transfer, next.offset);
    end
    $display("NOTE %0d reset cases: the swept transfer answered OKAY %0d times, SLVERR %0d times, and was abandoned %0d times",
             count, outcome_okay, outcome_slverr, outcome_aborted);
  endtask

  task automatic run_reset_core();
    int length;
    start_up(1'b0);
    measure_write_cycles(length);
    sweep(RESET_CORE, TRANSFER_COEF_H, -3, length + 2, 1);
    sweep(RESET_CORE, TRANSFER_COEF_L, -1, length + 2, 2);
    sweep(RESET_CORE, TRANSFER_READ, 0, length + 2, 1);
    run_reset_cases();
  endtask

  task automatic run_reset_axi();
    int length;
    start_up(1'b0);
    measure_write_cycles(length);
    sweep(RESET_AXI, TRANSFER_COEF_H, -3, length + 2, 1);
    sweep(RESET_AXI, TRANSFER_READ, 0, length + 2, 2);
    run_reset_cases();

    // A capture in progress completes through an AXI reset
    drain();
    arm_capture();
    random_traffic(100);
    wait_cycles(40);
    request_resets(RESET_AXI);
    wait_resets_done();
    check_axi_registers();
    while (capture_count < CAPTURE_WORDS) @(negedge core_clk);
    traffic_mode = TRAFFIC_OFF;
    drain();
    wait_cycles(16);
    capture_tracking = 1'b0;
    check_capture_window(64);

    // An AXI reset starts no capture and no clear: the window and the counts stay
    clear_histogram();
    write_register(ADDR_CTRL, 32'h2 | (32'd44 << 8));
    wait_cycles(CONTROL_SETTLE);
    monitor_sample_index = 44;
    random_traffic(100);
    wait_cycles(150);
    traffic_mode = TRAFFIC_OFF;
    drain();
    monitor_sample_index = -1;
    write_register(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 3; i++) begin
      random_traffic(100);
      wait_cycles($urandom_range(20, 60));
      request_resets(RESET_AXI);
      wait_resets_done();
      wait_cycles(20);
      traffic_mode = TRAFFIC_OFF;
      drain();
    end
    check_capture_window(64);
    check_histogram(64);

    check_withdrawn_transfers();
    check_held_transfers();
  endtask

  // Transfers that the master withdraws at an AXI reset (AMBA AXI4, A3.1.2).
  // VALID rises after an axi_clk edge, and axi_rst_n falls `offset` core_clk
  // cycles later, with VALID dropped at once. Only a transfer whose VALID and
  // READY were both high at one edge may act or answer.
  localparam int WITHDRAW_CLEAR = 0;
  localparam int WITHDRAW_CAPTURE = 1;
  localparam int WITHDRAW_COEF = 2;
  localparam int WITHDRAW_READ = 3;
  localparam int WITHDRAW_LAST = 7;

  int withdrawn_cases = 0;
  int withdrawn_ready = 0;
  int withdrawn_taken = 0;

  task automatic withdrawn_case(int kind, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit taken = 1'b0;
    bit answered = 1'b0;
    bit ready_late = 1'b0;
    bit watching = 1'b1;
    string name;

    case (kind)
      WITHDRAW_CLEAR: name = "write of CLEAR to HISTOGRAM";
      WITHDRAW_CAPTURE: name = "write of ARM|TRIGGER to CAPTURE";
      WITHDRAW_COEF: name = "write to COEF_H";
      default: name = "read of COEF_H";
    endcase
    name = $sformatf("withdrawn %s, axi_rst_n falling %0d cycles after VALID", name, offset);
    if (kind == WITHDRAW_CAPTURE) read_register(ADDR_CAPTURE, old_value);
    if (kind == WITHDRAW_COEF) read_register(ADDR_COEF_H, old_value);
    data = {16'h0, ~cur_set.coef_h};

    drive_slot();
    case (kind)
      WITHDRAW_CLEAR: begin
        s_axi_awaddr = ADDR_HISTOGRAM;
        s_axi_wdata = 32'h1;
      end
      WITHDRAW_CAPTURE: begin
        s_axi_awaddr = ADDR_CAPTURE;
        s_axi_wdata = 32'h3;
      end
      WITHDRAW_COEF: begin
        s_axi_awaddr = ADDR_COEF_H;
        s_axi_wdata = data;
      end
      default: s_axi_araddr = ADDR_COEF_H;
    endcase
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = kind != WITHDRAW_READ;
    s_axi_wvalid = kind != WITHDRAW_READ;
    s_axi_arvalid = kind == WITHDRAW_READ;
    fork
      begin
        wait_cycles(offset);
        request_resets(RESET_AXI);
        @(negedge axi_rst_n);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        wait_resets_done();
        wait_cycles(24);
        watching = 1'b0;
      end
      while (watching) begin
        @(negedge core_clk);
        if (!axi_clk && ((s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
                         || (s_axi_arvalid && s_axi_arready))) taken = 1'b1;
        if (!taken && (s_axi_awready || s_axi_wready || s_axi_arready) && !s_axi_awvalid && !s_axi_arvalid) begin
          ready_late = 1'b1;
        end
        if (s_axi_bvalid || s_axi_rvalid) answered = 1'b1;
      end
    join
    withdrawn_cases++;
    if (taken) withdrawn_taken++;
    if (ready_late) withdrawn_ready++;
    if (answered && !taken) report_error($sformatf("%s: the slave answered with %s", name, kind == WITHDRAW_READ ? "RVALID" : "BVALID"));

    // What the transfer changed, read by ordinary transfers
    case (kind)
      WITHDRAW_CLEAR: begin
        read_register(ADDR_HISTOGRAM, new_value);
        if (new_value[0] && !taken) report_error($sformatf("%s: the histogram is clearing", name));
        if (new_value[0]) begin
          poll_register(ADDR_HISTOGRAM, 32'h1, 32'h0, CLEAR_CYCLES + 64, "histogram clear");
          clear_hist_expected();
        end
      end
      WITHDRAW_CAPTURE: begin
        wait_cycles(CONTROL_SETTLE);
        read_register(ADDR_CAPTURE, new_value);
        if (new_value != old_value && !taken) report_error($sformatf("%s: CAPTURE read %h, and %h before", name, new_value, old_value));
        if (new_value[1]) begin
          random_traffic(100);
          poll_register(ADDR_CAPTURE, 32'h7, 32'h4, 2 * CAPTURE_WORDS, "capture done");
          traffic_mode = TRAFFIC_OFF;
          drain();
        end
      end
      WITHDRAW_COEF: begin
        wait_cycles(COEF_WRITE_CYCLES);
        read_register(ADDR_COEF_H, new_value);
        if (new_value != old_value && !taken) report_error($sformatf("%s: COEF_H read %h, and %h before", name, new_value, old_value));
        cur_set.coef_h = new_value[15:0];
      end
      default: ;
    endcase
    if (trace) $display("TRACE %s: taken %b, READY after the withdrawal %b, answered %b", name, taken, ready_late, answered);
  endtask

  task automatic check_withdrawn_transfers();
    drain();
    wait_cycles(COEF_WRITE_CYCLES);
    settle_coefficients();
    for (int kind = WITHDRAW_CLEAR; kind <= WITHDRAW_READ; kind++) begin
      for (int offset = 0; offset <= WITHDRAW_LAST; offset++) withdrawn_case(kind, offset);
    end
    $display("NOTE %0d transfers met an AXI reset: %0d were taken before it, and in %0d READY rose after VALID was withdrawn",
             withdrawn_cases, withdrawn_taken, withdrawn_ready);
    if (withdrawn_ready == 0) report_error("bench: no withdrawn transfer met a READY");

    // Ordinary transfers after them
    check_axi_registers();
    check_coefficients();
    write_register(ADDR_COEF_H, 32'h0000_0C1A);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    check_coefficients();
    clear_histogram();
    check_histogram(64);
    arm_capture();
    random_traffic(100);
    wait_capture_done();
    check_capture_window(64);
  endtask

  // Writes that the master holds through an AXI reset (interface, "Resets").
  // VALID rises after an axi_clk edge, axi_rst_n falls `offset` core_clk
  // cycles later, and the master keeps AWVALID and WVALID high until their
  // handshake and drops them after it. A write whose handshake completes
  // acts, whether the handshake falls just before the reset or after it; its
  // response may drop at the reset.
  int held_cases = 0;
  int held_in_reset = 0;

  task automatic held_case(int kind, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit taken = 1'b0;
    bit during_reset = 1'b0;
    bit watching = 1'b1;
    int start;
    string name;

    case (kind)
      WITHDRAW_CLEAR: name = "write of CLEAR to HISTOGRAM";
      WITHDRAW_CAPTURE: name = "write of ARM|TRIGGER to CAPTURE";
      default: name = "write to COEF_H";
    endcase
    name = $sformatf("held %s, axi_rst_n falling %0d cycles after VALID", name, offset);
    if (kind == WITHDRAW_CAPTURE) begin
      read_register(ADDR_CAPTURE, old_value);
      if (old_value[1:0] != 2'b00) report_error($sformatf("bench: %s starts with CAPTURE %h", name, old_value));
    end
    if (kind == WITHDRAW_COEF) read_register(ADDR_COEF_H, old_value);
    data = {16'h0, ~cur_set.coef_h};

    drive_slot();
    case (kind)
      WITHDRAW_CLEAR: begin
        s_axi_awaddr = ADDR_HISTOGRAM;
        s_axi_wdata = 32'h1;
      end
      WITHDRAW_CAPTURE: begin
        s_axi_awaddr = ADDR_CAPTURE;
        s_axi_wdata = 32'h3;
      end
      default: begin
        s_axi_awaddr = ADDR_COEF_H;
        s_axi_wdata = data;
      end
    endcase
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    start = cycle;
    fork
      begin
        wait_cycles(offset);
        request_resets(RESET_AXI);
        wait_resets_done();
        while (!taken && cycle - start < AXI_TIMEOUT) @(negedge core_clk);
        wait_cycles(24);
        watching = 1'b0;
      end
      while (watching) begin
        @(negedge core_clk);
        // Sampled just before an axi_clk edge; VALID drops at the drive slot
        // after the handshake's edge
        if (!axi_clk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
          taken = 1'b1;
          during_reset = !axi_rst_n || axi_reset_left > 0;
          drive_slot();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
    join
    s_axi_bready = 1'b0;
    held_cases++;
    if (during_reset) held_in_reset++;
    if (!taken) report_error($sformatf("%s: no handshake", name));

    // What the write changed, read by ordinary transfers
    case (kind)
      WITHDRAW_CLEAR: begin
        read_register(ADDR_HISTOGRAM, new_value);
        if (!new_value[0]) report_error($sformatf("%s: the handshake completed, but the histogram is not clearing", name));
        poll_register(ADDR_HISTOGRAM, 32'h1, 32'h0, CLEAR_CYCLES + 64, "histogram clear");
        clear_hist_expected();
      end
      WITHDRAW_CAPTURE: begin
        wait_cycles(CONTROL_SETTLE);
        read_register(ADDR_CAPTURE, new_value);
        if (!new_value[1]) begin
          report_error($sformatf("%s: the handshake completed, but CAPTURE read %h, and %h before", name, new_value, old_value));
        end
        if (new_value[1]) begin
          random_traffic(100);
          poll_register(ADDR_CAPTURE, 32'h7, 32'h4, 2 * CAPTURE_WORDS, "capture done");
          traffic_mode = TRAFFIC_OFF;
          drain();
        end
      end
      default: begin
        wait_cycles(COEF_WRITE_CYCLES);
        read_register(ADDR_COEF_H, new_value);
        if (new_value[15:0] != data[15:0]) begin
          report_error($sformatf("%s: the handshake completed, but COEF_H read %h, and %h before", name, new_value, old_value));
        end
        cur_set.coef_h = new_value[15:0];
      end
    endcase
    if (trace) $display("TRACE %s: taken %b, within the reset %b", name, taken, during_reset);
  endtask

  task automatic check_held_transfers();
    drain();
    wait_cycles(COEF_WRITE_CYCLES);
    settle_coefficients();
    for (int kind = WITHDRAW_CLEAR; kind <= WITHDRAW_COEF; kind++) begin
      for (int offset = 0; offset <= WITHDRAW_LAST; offset++) held_case(kind, offset);
    end
    $display("NOTE %0d writes were held through an AXI reset: %0d completed their handshake while the reset pin was low",
             held_cases, held_in_reset);
    if (held_in_reset == 0) report_error("bench: no held write completed its handshake while the reset pin was low");
    check_axi_registers();
    check_coefficients();
  endtask

  task automatic run_reset_all();
    int length;
    start_up(1'b1);
    wait_cycles(30);
    tdr_rst_n = 1'b1;
    tdr_auto_release = 1'b1;
    wait_cycles(20);
    tdr_expect(8'h00, "after power-up");
    measure_write_cycles(length);
    sweep(RESET_CORE | RESET_AXI | RESET_TDR, TRANSFER_COEF_H, -2, length + 2, 1);
    run_reset_cases();

    // The TDR reset alone in mid-traffic, with a TDR read right after its release
    for (int i = 0; i < 3; i++) begin
      random_traffic(90);
      fork
        random_axi_operation();
        begin
          wait_cycles($urandom_range(0, 8));
          request_resets(RESET_TDR);
          wait_cycles(2);
          wait (tdr_rst_n);
          tdr_expect(8'h00, "after a TDR reset in mid-traffic");
        end
      join
      wait_cycles(30);
      drain();
      check_axi_registers();
    end

    // Core and AXI resets at random points of random traffic and register accesses
    for (int i = 0; i < 6; i++) begin
      random_traffic($urandom_range(50, 100));
      force_first_word = 1'b1;
      fork
        repeat (4) random_axi_operation();
        begin
          wait_cycles($urandom_range(5, 60));
          request_resets(i % 3 == 0 ? RESET_CORE : (i % 3 == 1 ? RESET_AXI : RESET_CORE | RESET_AXI));
        end
      join
      wait_resets_done();
      wait_cycles(40);
      force_first_word = 1'b0;
      drain();
      wait_cycles(COEF_WRITE_CYCLES);
      check_coefficients();
      check_axi_registers();
    end
  endtask

  // Handshakes against the synchronized resets
  //
  // The master presents one transfer and holds VALID while the reset pins
  // fall a swept number of core_clk cycles around it. No AW, W or AR
  // handshake may complete at an edge at which either domain is in reset.
  //
  // The reset windows are taken from the pins and outputs, so that netlist
  // runs can use them. Under full traffic the core domain is in reset from the
  // edge at which fec_valid falls to the last edge that ignores ffe_valid after
  // the release. The AXI domain is in reset from the edge at which an output
  // held away from its reset value returns to it (RDATA for a write, BRESP for
  // a read), and leaves it as many edges after axi_rst_n rises as it entered
  // after axi_rst_n fell. A read that is answered first uses up its BRESP, but
  // the answer shows that the AXI domain was not yet in reset. RTL runs built
  // with +define+ERFT_RESET_PROBE also read the synchronized resets inside the
  // DUT. Netlist runs must leave it undefined, because those names are gone.
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 7;
  localparam int HANDSHAKE_LIMIT = 300;
  localparam int HANDSHAKE_WRITE = 0;
  localparam int HANDSHAKE_READ = 1;
  localparam logic [31:0] CAPTURE_ARM = 32'h1;

  typedef struct {
    bit requested;
    bit seen;
    bit hidden;
    int unsigned first;
    int unsigned last;
  } window_t;

  typedef struct {
    int unsigned at;
    string name;
  } handshake_t;

  bit reset_watch = 1'b0;
  bit watch_rdata = 1'b0;
  window_t core_window;
  window_t axi_window;
  window_t probe_core;
  window_t probe_axi;
  handshake_t handshakes[$];
  handshake_t probe_flags[$];
  int unsigned axi_fall_edge = 0;
  int unsigned axi_rise_edge = 0;
  int unsigned response_edge = 0;
  bit marker_used = 1'b0;
  bit last_core_pin = 1'b1;
  bit last_axi_pin = 1'b1;
  bit last_fec_valid = 1'b0;
  int handshakes_before = 0;
  int handshakes_after = 0;
  int handshakes_inside = 0;

  function automatic bit in_window(window_t window, int unsigned at);
    return window.seen && at >= window.first && at <= window.last;
  endfunction

  function automatic void probe_mark(ref window_t window, input int unsigned at);
    if (!window.seen) window.first = at;
    window.requested = 1'b1;
    window.seen = 1'b1;
    window.last = at;
  endfunction

  function automatic bit marker_reset();
    return watch_rdata ? s_axi_rdata == '0 : s_axi_bresp == OKAY;
  endfunction

  // Outputs as edge `cycle` left them, handshakes and probes as edge `cycle` + 1 samples them
  always @(negedge core_clk) begin
    if (reset_watch) begin
      if (response_edge == 0 && (s_axi_bvalid || s_axi_rvalid)) begin
        response_edge = cycle;
        marker_used = marker_reset();
      end

      // Core domain
      if (last_core_pin && !core_rst_n) begin
        core_window.requested = 1'b1;
        if (!fec_valid) report_error("fec_valid is low as core_rst_n falls, so the core reset can't be seen");
      end
      if (core_window.requested && !core_window.seen && last_fec_valid && !fec_valid) begin
        core_window.seen = 1'b1;
        core_window.first = cycle;
      end
      if (!last_core_pin && core_rst_n) core_window.last = cycle + HONOUR_EDGE;

      // AXI domain, edges counted in core_clk cycles
      if (last_axi_pin && !axi_rst_n) begin
        axi_window.requested = 1'b1;
        axi_fall_edge = axi_clk ? cycle + 2 : cycle + 1;
        if (marker_reset() && !marker_used) begin
          report_error("RDATA or BRESP is at its reset value as axi_rst_n falls, so the AXI reset can't be seen");
        end
      end
      if (axi_window.requested && !axi_window.seen && !axi_window.hidden && marker_reset()) begin
        if (marker_used) begin
          axi_window.hidden = 1'b1;
          axi_window.first = response_edge + 1;
        end else begin
          axi_window.seen = 1'b1;
          axi_window.first = cycle;
        end
      end
      if (!last_axi_pin && axi_rst_n) axi_rise_edge = axi_clk ? cycle + 2 : cycle + 1;

      if (!axi_clk) begin
        if (s_axi_awvalid && s_axi_awready) handshakes.push_back('{at: cycle + 1, name: "AW"});
        if (s_axi_wvalid && s_axi_wready) handshakes.push_back('{at: cycle + 1, name: "W"});
        if (s_axi_arvalid && s_axi_arready) handshakes.push_back('{at: cycle + 1, name: "AR"});
      end

`ifdef ERFT_RESET_PROBE
      if (dut.core_reset || dut.g_tile[0].u_tile.reset) probe_mark(probe_core, cycle + 1);
      if (!axi_clk && dut.axi_reset) probe_mark(probe_axi, cycle + 1);
      if (!axi_clk && (dut.core_reset || dut.g_tile[0].u_tile.reset || dut.axi_reset)) begin
        if (s_axi_awvalid && s_axi_awready) probe_flags.push_back('{at: cycle + 1, name: "AW"});
        if (s_axi_wvalid && s_axi_wready) probe_flags.push_back('{at: cycle + 1, name: "W"});
        if (s_axi_arvalid && s_axi_arready) probe_flags.push_back('{at: cycle + 1, name: "AR"});
      end
      if (trace) begin
        $display("TRACE edge %0d: core_rst_n %b axi_rst_n %b fec_valid %b AW %b%b W %b%b AR %b%b B %b%b R %b%b, core_reset %b tile reset %b axi_reset %b before edge %0d",
                 cycle, core_rst_n, axi_rst_n, fec_valid, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                 s_axi_arvalid, s_axi_arready, s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready,
                 dut.core_reset, dut.g_tile[0].u_tile.reset, dut.axi_reset, cycle + 1);
      end
`else
      if (trace) begin
        $display("TRACE edge %0d: core_rst_n %b axi_rst_n %b fec_valid %b AW %b%b W %b%b AR %b%b B %b%b R %b%b",
                 cycle, core_rst_n, axi_rst_n, fec_valid, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                 s_axi_arvalid, s_axi_arready, s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready);
      end
`endif
    end
    last_core_pin = core_rst_n;
    last_axi_pin = axi_rst_n;
    last_fec_valid = fec_valid;
  end

  function automatic string window_text(window_t window);
    if (window.hidden) return $sformatf("from after edge %0d", window.first - 1);
    if (!window.requested) return "none";
    if (!window.seen) return "not seen";
    return $sformatf("edges %0d to %0d", window.first, window.last);
  endfunction

  function automatic void compare_windows(string domain, window_t pins, window_t probe);
    bit differ;
    if (pins.hidden) differ = !probe.seen || probe.first < pins.first;
    else differ = pins.requested != probe.seen || (pins.seen && (pins.first != probe.first || pins.last != probe.last));
    if (differ) begin
      report_error($sformatf("%s reset from the pins %s, inside the DUT %s", domain, window_text(pins),
                             window_text(probe)));
    end
  endfunction

  // The pins fall after core_clk edge `valid_edge` + `offset`, where
  // `valid_edge` is the axi_clk edge after which VALID rises
  task automatic handshake_case(int which, int transfer, int offset);
    logic [31:0] status;
    logic [31:0] data = '0;
    logic [1:0] response = OKAY;
    bit answered = 1'b0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_done = 1'b0;
    int unsigned valid_edge;
    int unsigned accepted = 0;
    int unsigned last_in_reset;
    int run_length = 0;
    coef_t previous_set;
    string what;
    string names = "";
    string outcome;

    // Random start state
    random_traffic(100);
    force_first_word = 1'b1;
    repeat ($urandom_range(1, 3)) random_axi_operation();
    while (cycle - last_coef_write < 48) @(negedge core_clk);
    settle_coefficients();
    previous_set = cur_set;

    // RDATA and BRESP away from their reset values
    write_expect(ADDR_ID, 32'h0, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    while (run_length < 4) begin
      @(negedge core_clk);
      run_length = fec_valid ? run_length + 1 : 0;
    end

    core_window = '{default: 0};
    axi_window = '{default: 0};
    probe_core = '{default: 0};
    probe_axi = '{default: 0};
    handshakes.delete();
    probe_flags.delete();
    response_edge = 0;
    marker_used = 1'b0;
    watch_rdata = transfer == HANDSHAKE_WRITE;
    reset_watch = 1'b1;
    valid_edge = axi_clk ? cycle + 10 : cycle + 11;
    what = transfer == HANDSHAKE_WRITE ? "write of ARM to CAPTURE" : "read of COEF_H";

    fork
      begin
        while (cycle < valid_edge + offset - 1) @(negedge core_clk);
        request_resets(which);
      end
      begin
        while (cycle < valid_edge) @(negedge core_clk);
        if (transfer == HANDSHAKE_WRITE) begin
          s_axi_awaddr = ADDR_CAPTURE;
          s_axi_wdata = CAPTURE_ARM;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
        end else begin
          s_axi_araddr = ADDR_COEF_H;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
        end
        while (!answered && cycle - valid_edge < HANDSHAKE_LIMIT) begin
          sample_slot();
          if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
          if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
          if (s_axi_arvalid && s_axi_arready) read_done = 1'b1;
          if (s_axi_bvalid && s_axi_bready) begin
            answered = 1'b1;
            response = s_axi_bresp;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            answered = 1'b1;
            response = s_axi_rresp;
            data = s_axi_rdata;
          end
          drive_slot();
          if (address_done) s_axi_awvalid = 1'b0;
          if (data_done) s_axi_wvalid = 1'b0;
          if (read_done) s_axi_arvalid = 1'b0;
        end
        axi_drop();
      end
    join
    wait_resets_done();
    wait_cycles(8);
    reset_watch = 1'b0;
    if (transfer == HANDSHAKE_WRITE) begin
      wait_cycles(CONTROL_SETTLE);
      read_register(ADDR_CAPTURE, status);
    end

    // Windows
    if (core_window.requested && !core_window.seen) report_error("fec_valid never fell after core_rst_n fell");
    if (axi_window.seen) axi_window.last = axi_rise_edge + axi_window.first - axi_fall_edge - 2;
    if (axi_window.requested && !axi_window.seen && !axi_window.hidden) begin
      report_error("neither RDATA nor BRESP returned to reset after axi_rst_n fell");
    end
`ifdef ERFT_RESET_PROBE
    compare_windows("core", core_window, probe_core);
    compare_windows("AXI", axi_window, probe_axi);
`endif
    last_in_reset = core_window.seen ? core_window.last : 0;
    if (axi_window.seen && axi_window.last > last_in_reset) last_in_reset = axi_window.last;
    if (axi_window.hidden) last_in_reset = 32'hFFFF_FFFF;

    // Handshakes
    foreach (handshakes[i]) begin
      accepted = handshakes[i].at;
      if (in_window(core_window, accepted) || in_window(axi_window, accepted)) begin
        names = {names, names == "" ? "" : " ", handshakes[i].name};
      end
    end
`ifdef ERFT_RESET_PROBE
    foreach (probe_flags[i]) begin
      if (!in_window(core_window, probe_flags[i].at) && !in_window(axi_window, probe_flags[i].at)) begin
        report_error($sformatf("%s handshake at edge %0d in a reset that the pins did not show", probe_flags[i].name,
                               probe_flags[i].at));
      end
    end
`endif
    if (transfer == HANDSHAKE_WRITE) begin
      outcome = $sformatf("%s, CAPTURE then read %h", answered ? $sformatf("answered %b", response) : "never answered",
                          status);
    end else begin
      outcome = answered ? $sformatf("answered %b with %h", response, data) : "never answered";
    end
    if (trace) begin
      $display("TRACE handshake case %0d %0d %0d: accepted at edge %0d, VALID after edge %0d, core reset %s, AXI reset %s, %s",
               which, transfer, offset, accepted, valid_edge, window_text(core_window), window_text(axi_window), outcome);
    end

    if (!address_done && !data_done && !read_done) begin
      report_error($sformatf("%s held for %0d cycles and never accepted (resets %0d, offset %0d)", what,
                             HANDSHAKE_LIMIT, which, offset));
    end else if (names != "") begin
      handshakes_inside++;
      report_error($sformatf("%s handshake at edge %0d in reset (core %s, AXI %s, VALID after edge %0d, pins fell after edge %0d): %s %s",
                             names, accepted, window_text(core_window), window_text(axi_window), valid_edge,
                             valid_edge + offset, what, outcome));
    end else if (accepted > last_in_reset) begin
      handshakes_after++;
      if (!answered || response != OKAY
          || (transfer == HANDSHAKE_WRITE && !status[0])
          || (transfer == HANDSHAKE_READ && data != coef_field(cur_set, ADDR_COEF_H)
              && !(pend_active && data == coef_field(pend_set, ADDR_COEF_H)))) begin
        report_error($sformatf("%s accepted after the reset at edge %0d was not served normally: %s", what, accepted,
                               outcome));
      end
    end else begin
      handshakes_before++;
      if (!answered && !(axi_window.seen && axi_window.first > accepted)) begin
        report_error($sformatf("%s accepted at edge %0d before the reset was never answered", what, accepted));
      end
      if (answered && transfer == HANDSHAKE_WRITE && response != OKAY) begin
        report_error($sformatf("%s accepted before the reset answered %b", what, response));
      end
      if (answered && transfer == HANDSHAKE_READ) begin
        if (response == SLVERR ? (data != '0 || !(core_window.requested || axi_window.requested))
            : (response != OKAY || (data != coef_field(previous_set, ADDR_COEF_H)
                                    && data != coef_field(COEF_RESET, ADDR_COEF_H)))) begin
          report_error($sformatf("%s accepted before the reset %s", what, outcome));
        end
      end
    end

    wait_cycles(40);
    traffic_mode = TRAFFIC_OFF;
    force_first_word = 1'b0;
    drain();
    wait_cycles(COEF_WRITE_CYCLES);
    check_coefficients();
    check_axi_registers();
  endtask

  task automatic run_reset_handshake();
    string selection = "all";
    int kinds[$];
    if ($value$plusargs("resets=%s", selection)) ;
    if (selection == "all" || selection == "core") kinds.push_back(RESET_CORE);
    if (selection == "all" || selection == "axi") kinds.push_back(RESET_AXI);
    if (selection == "all" || selection == "both") kinds.push_back(RESET_CORE | RESET_AXI);
    if (kinds.size() == 0) begin
      report_error($sformatf("unknown +resets=%s", selection));
      return;
    end
`ifdef ERFT_RESET_PROBE
    $display("NOTE reset windows from the pins, compared with the synchronized resets inside the DUT");
`else
    $display("NOTE reset windows from the pins only, the DUT's synchronized resets are not probed");
`endif
    start_up(1'b0);
    foreach (kinds[k]) begin
      for (int transfer = HANDSHAKE_WRITE; transfer <= HANDSHAKE_READ; transfer++) begin
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) handshake_case(kinds[k], transfer, offset);
      end
    end
    $display("NOTE %0d handshake cases: accepted before the reset %0d, held until after it %0d, inside it %0d",
             handshakes_before + handshakes_after + handshakes_inside, handshakes_before, handshakes_after,
             handshakes_inside);
  endtask

  // AXI: register map, responses and conflicts
  task automatic run_axi();
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] data;
    logic [15:0] address;

    start_up(1'b0);
    start_enable_check();

    // Reset values, and address bits [1:0] ignored
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CTRL, CTRL_RESET, OKAY);
    read_expect(ADDR_EPOCH, EPOCH_RESET, OKAY);
    read_expect(ADDR_STEP, STEP_RESET, OKAY);
    read_expect(ADDR_TAP_LIMIT, TAP_LIMIT_RESET, OKAY);
    read_expect(ADDR_COEF_H, 32'h0, OKAY);
    read_expect(ADDR_COEF_L, 32'h6020_E0A0, OKAY);
    read_expect(ADDR_CAPTURE, 32'h0, OKAY);
    read_expect(ADDR_HISTOGRAM, 32'h0, OKAY);
    read_expect(ADDR_ID + 16'h3, ID_VALUE, OKAY);

    // Writes and reads, unused fields included, in every handshake order
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_CTRL, i % 2 ? 32'hFFFF_FFFC : $urandom() & ~32'h3);
      read_expect(ADDR_CTRL, shadow_ctrl, OKAY);
      write_register(ADDR_EPOCH, i % 2 ? 32'hFFFF_FFFF : $urandom());
      read_expect(ADDR_EPOCH, shadow_epoch, OKAY);
      write_register(ADDR_STEP, i % 2 ? 32'hFFFF_FFFF : $urandom());
      read_expect(ADDR_STEP, shadow_step, OKAY);
      write_register(ADDR_TAP_LIMIT + 16'h2, i % 2 ? 32'hFFFF_FFFF : $urandom());
      read_expect(ADDR_TAP_LIMIT + 16'h1, shadow_tap_limit, OKAY);
    end
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_COEF_H, 32'hFFFF_1C0D);
    read_expect(ADDR_COEF_H, 32'h0000_1C0D, OKAY);
    write_register(ADDR_COEF_L, 32'h5A1E_E2A5);
    read_expect(ADDR_COEF_L, 32'h5A1E_E2A5, OKAY);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();

    // Partial strobes answer SLVERR and change nothing
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(strobe % 2 ? ADDR_STEP : ADDR_COEF_L, 32'hFFFF_FFFF, 4'(strobe), strobe % 3, write_result);
      if (write_result.response != SLVERR) begin
        report_error($sformatf("write with strobe %b answered %b", 4'(strobe), write_result.response));
      end
    end
    read_expect(ADDR_STEP, shadow_step, OKAY);
    check_coefficients();

    // Unmapped addresses, capture lanes 12 to 15 among them
    for (int i = 0; i < 12; i++) begin
      case (i)
        0: address = 16'h0024;
        1: address = 16'h0FFC;
        2: address = 16'h5000;
        3: address = 16'h7FFC;
        4: address = 16'h9000;
        5: address = 16'hFFFC;
        6: address = 16'h1030;
        7: address = 16'h103C;
        8: address = 16'h4FFC;
        9: address = 16'h1000 + 16'(64 * $urandom_range(0, 255) + 4 * $urandom_range(12, 15));
        10: address = 16'h0400;
        default: address = 16'hC000;
      endcase
      read_expect(address, 32'h0, DECERR);
      write_expect(address, 32'hFFFF_FFFF, DECERR);
    end
    check_axi_registers();
    check_write_decode();

    // A read and a write waiting together: the write is served first
    for (int i = 0; i < 4; i++) begin
      data = $urandom() & STEP_MASK;
      axi_together(ADDR_STEP, data, write_result, read_result);
      if (write_result.response != OKAY) report_error("write beside a read answered an error");
      if (read_result.data != data) begin
        report_error($sformatf("read beside a write gave %h, expected the written %h", read_result.data, data));
      end
      if (write_result.response_edge > read_result.response_edge) begin
        report_error("the read beside a write was answered first");
      end
      update_shadow(ADDR_STEP, data);
    end
    axi_together(ADDR_COEF_H, 32'h0000_1020, write_result, read_result);
    if (write_result.response != OKAY) report_error("COEF_H write beside a read answered an error");
    if (read_result.data != 32'h0000_1020) begin
      report_error($sformatf("COEF_H read beside its write gave %h", read_result.data));
    end
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();

    // Decisions with the written set
    random_traffic(80);
    wait_cycles(200);
    drain();

    // A coefficient write while adapting answers SLVERR and changes neither register nor slicers
    write_register(ADDR_EPOCH, 32'hC);
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(CONTROL_SETTLE);
    write_expect(ADDR_COEF_H, 32'h0000_4040, SLVERR);
    write_expect(ADDR_COEF_L, 32'h7030_D090, SLVERR);
    random_traffic(100);
    wait_cycles(120);
    drain();
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CONTROL_SETTLE);
    check_coefficients();

    // Capture: a trigger while not armed does nothing, and the window answers SLVERR while busy
    write_register(ADDR_CAPTURE, 32'h2);
    wait_cycles(CONTROL_SETTLE);
    read_expect(ADDR_CAPTURE, 32'h0, OKAY);
    write_register(ADDR_CAPTURE, 32'h1);
    read_expect(ADDR_CAPTURE, 32'h1, OKAY);
    capture_count = 0;
    capture_tracking = 1'b1;
    write_register(ADDR_CAPTURE, 32'h2);
    wait_cycles(CONTROL_SETTLE);
    random_traffic(50);
    wait_cycles(60);
    read_expect(ADDR_CAPTURE, 32'h3, OKAY);
    read_expect(ADDR_CAPTURE_WINDOW + 16'h0044, 32'h0, SLVERR);
    coef_write_after_refusal(ADDR_COEF_H, 32'h0000_F41A);
    write_register(ADDR_CAPTURE, 32'h2);
    wait_capture_done();
    check_capture_window(32);

    // A trigger while done and not armed changes nothing, and ARM clears done
    write_register(ADDR_CAPTURE, 32'h2);
    random_traffic(100);
    wait_cycles(40);
    drain();
    read_expect(ADDR_CAPTURE, 32'h4, OKAY);
    check_capture_window(128);
    write_register(ADDR_CAPTURE, 32'h1);
    read_expect(ADDR_CAPTURE, 32'h1, OKAY);

    // Eye monitor: consecutive hits in one bin, a tile's first sample, the last sample and no tap
    clear_histogram();
    timed_read(histogram_address(1, 77, 1), 32'h0, OKAY, "a histogram window read");
    monitor_and_check(6'd0, 1'b1);
    monitor_and_check(6'd47, 1'b0);
    monitor_and_check(6'd50, 1'b0);

    // Taps of -1 and of 127/128 push errors beyond the 8-bit code, into bins 0 and 255
    write_register(ADDR_COEF_H, 32'h0000_8080);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    monitor_and_check(6'd19, 1'b0);
    write_register(ADDR_COEF_H, 32'h0000_7F7F);
    wait_cycles(COEF_WRITE_CYCLES + 4);
    monitor_and_check(6'd36, 1'b0);
    if (hist_expected[0][0] + hist_expected[0][1] + hist_expected[0][2] + hist_expected[0][3] == 0
        || hist_expected[255][0] + hist_expected[255][1] + hist_expected[255][2] + hist_expected[255][3] == 0) begin
      report_error("bench: no tapped error reached bins 0 and 255");
    end

    // The histogram window while counting and while clearing
    write_register(ADDR_CTRL, 32'h2 | (32'd13 << 8));
    timed_read(histogram_address(0, 128, 0), 32'h0, SLVERR, "a histogram window read refused while counting");
    read_expect(histogram_address(1, 7, 1), 32'h0, SLVERR);
    coef_write_after_refusal(ADDR_COEF_L, 32'h5E1C_E4A2);
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CONTROL_SETTLE);
    write_register(ADDR_HISTOGRAM, 32'h1);
    read_expect(ADDR_HISTOGRAM, 32'h1, OKAY);
    read_expect(histogram_address(0, 3, 0), 32'h0, SLVERR);
    poll_register(ADDR_HISTOGRAM, 32'h1, 32'h0, CLEAR_CYCLES + 64, "histogram clear");
    clear_hist_expected();
    check_histogram(16);

    // Monitor updates that arrive during a clear are dropped
    write_register(ADDR_CTRL, 32'h2 | (32'd30 << 8));
    wait_cycles(CONTROL_SETTLE);
    write_register(ADDR_HISTOGRAM, 32'h1);
    read_expect(ADDR_HISTOGRAM, 32'h1, OKAY);
    random_traffic(100);
    wait_cycles(100);
    traffic_mode = TRAFFIC_OFF;
    drain();
    read_expect(ADDR_HISTOGRAM, 32'h1, OKAY);
    write_register(ADDR_CTRL, 32'd30 << 8);
    poll_register(ADDR_HISTOGRAM, 32'h1, 32'h0, CLEAR_CYCLES + 64, "histogram clear");
    check_histogram(8);

    check_capture_end();
  endtask

  // One write driven on the pins from a drive slot, address and data together
  // with BREADY high, so that its timing against the words is fixed
  task automatic pin_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int unsigned start = cycle;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      sample_slot();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      drive_slot();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (cycle - start > AXI_TIMEOUT) begin
        report_error($sformatf("AXI write of %h to %h on the pins hangs", data, address));
        finish_run();
      end
    end
    drive_slot();
    s_axi_bready = 1'b0;
  endtask

  // A second CAPTURE write swept across the end of a capture of 256 words in
  // consecutive cycles. The write goes out at a fixed drive slot and the words
  // start `offset` cycles earlier for each step, so its action in the core
  // domain meets every cycle around the edge that writes the last word.
  // END_ALIGN puts that edge within a few offsets of 0.
  localparam int END_SWEEP = 15;
  localparam int END_ALIGN = 253;

  int end_before[4] = '{0, 0, 0, 0};
  int end_after[4] = '{0, 0, 0, 0};

  task automatic capture_end_case(logic [31:0] command, int offset);
    logic [31:0] status;
    logic [1:0] response;
    axi_result_t result;
    int unsigned write_start;
    int unsigned word_start;
    bit allowed;
    string name = $sformatf("capture end: second CAPTURE write of %0h at sweep offset %0d", command, offset);

    drain();
    write_register(ADDR_CAPTURE, 32'h3);
    wait_cycles(CONTROL_SETTLE);
    write_start = cycle + CAPTURE_WORDS + 2 * END_SWEEP + 4;
    if (!axi_clk) write_start++;
    word_start = write_start - END_ALIGN - offset;
    fork
      begin
        while (cycle < word_start - 1) @(negedge core_clk);
        capture_count = 0;
        capture_tracking = 1'b1;
        random_traffic(100);
        while (capture_count < CAPTURE_WORDS) @(negedge core_clk);
        traffic_mode = TRAFFIC_OFF;
        capture_tracking = 1'b0;
      end
      begin
        while (cycle < write_start) @(negedge core_clk);
        pin_write(ADDR_CAPTURE, command, response);
        if (response != OKAY) report_error($sformatf("%s answered %b", name, response));
      end
    join
    drain();
    wait_cycles(CONTROL_SETTLE);
    read_register(ADDR_CAPTURE, status);

    case (command)
      32'h3: allowed = status == 32'h4 || status == 32'h3;
      32'h1: allowed = status == 32'h4 || status == 32'h1;
      default: allowed = status == 32'h4;
    endcase
    if (!allowed) begin
      report_error($sformatf("%s: CAPTURE read %h, expected %s", name, status,
                             command == 32'h3 ? "4 or 3" : (command == 32'h1 ? "4 or 1" : "4")));
    end
    if (status == 32'h4) end_before[command]++;
    else if (allowed) end_after[command]++;
    if (trace) $display("TRACE %s: CAPTURE read %h", name, status);

    // A capture started after the end takes the next 256 words
    if (status[1]) begin
      capture_count = 0;
      capture_tracking = 1'b1;
      random_traffic(100);
      while (capture_count < CAPTURE_WORDS) @(negedge core_clk);
      traffic_mode = TRAFFIC_OFF;
      capture_tracking = 1'b0;
      drain();
      wait_cycles(CONTROL_SETTLE);
      read_register(ADDR_CAPTURE, status);
      if (status != 32'h4) begin
        report_error($sformatf("%s: the capture it started reads %h after 256 more words, expected done (4)", name, status));
      end else begin
        for (int j = 0; j < CAPTURE_WORDS; j += CAPTURE_WORDS - 1) begin
          axi_read(ADDR_CAPTURE_WINDOW + 16'(64 * j + 4 * (j % 12)), result);
          if (result.response != OKAY || result.data != capture_expected[j][32*(j%12) +: 32]) begin
            report_error($sformatf("%s: word %0d of the capture it started read %h (response %b), expected %h", name, j,
                                   result.data, result.response, capture_expected[j][32*(j%12) +: 32]));
          end
        end
      end
    end
  endtask

  task automatic check_capture_end();
    logic [31:0] commands[3] = '{32'h3, 32'h1, 32'h2};
    foreach (commands[c]) begin
      for (int offset = -END_SWEEP; offset <= END_SWEEP; offset++) capture_end_case(commands[c], offset);
    end
    $display("NOTE capture end sweep: ARM|TRIGGER landed before the end %0d times and after it %0d times, ARM %0d and %0d times, TRIGGER %0d times with done",
             end_before[3], end_after[3], end_before[1], end_after[1], end_before[2]);
    if (end_before[3] == 0 || end_after[3] == 0 || end_before[1] == 0 || end_after[1] == 0) begin
      report_error("bench: the capture end sweep did not reach both sides of the end");
    end
  endtask

  // Writes to ID, to both windows and to unmapped addresses, at every
  // register index and with full and partial strobes, answer their error and
  // change no register. Each carries data that the register at its index
  // would show.
  function automatic logic [31:0] alias_data(int index);
    case (index)
      1: return ~shadow_ctrl & ~32'h1;
      2: return ~shadow_epoch;
      3: return ~shadow_step;
      4: return ~shadow_tap_limit;
      5: return {16'h0, ~cur_set.coef_h};
      6: return ~cur_set.coef_l;
      7: return 32'h3;
      8: return 32'h1;
      default: return $urandom();
    endcase
  endfunction

  task automatic check_write_decode();
    axi_result_t result;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] expected;
    int unmapped = 0;
    int refused = 0;
    for (int index = 0; index < 16; index++) begin
      for (int place = 0; place < 4; place++) begin
        // A later page of the register space, the two windows, and ID and
        // the offsets beyond HISTOGRAM in the first page
        if (place == 3 && index >= 1 && index <= 8) continue;
        case (place)
          0: address = 16'h0040 * 16'($urandom_range(1, 63)) + 16'(4 * index);
          1: address = ADDR_CAPTURE_WINDOW + 16'(64 * $urandom_range(0, 255) + 4 * index);
          2: address = ADDR_HISTOGRAM_WINDOW + 16'(64 * $urandom_range(0, 63) + 4 * index);
          default: address = 16'(4 * index);
        endcase
        if (place == 2 || (place == 1 && index < 12) || (place == 3 && index == 0)) expected = SLVERR;
        else expected = DECERR;
        for (int partial = 0; partial < 2; partial++) begin
          strobe = partial ? 4'($urandom_range(0, 14)) : 4'hF;
          data = alias_data(index);
          axi_write(address, data, strobe, $urandom_range(0, 2), result);
          if (result.response != expected) begin
            report_error($sformatf("write of %h to %h with strobe %b answered %b, expected %b",
                                   data, address, strobe, result.response, expected));
          end
          if (expected == DECERR) unmapped++;
          else refused++;
        end
        if (index == 8) read_expect(ADDR_HISTOGRAM, 32'h0, OKAY);
      end
    end
    $display("NOTE %0d writes to unmapped addresses answered DECERR and %0d to ID and the windows SLVERR",
             unmapped, refused);
    check_axi_registers();
    check_coefficients();
    read_expect(ADDR_CAPTURE, 32'h0, OKAY);
    read_expect(ADDR_HISTOGRAM, 32'h0, OKAY);
  endtask

  // Counts words on one tap with MON_EN set while no words flow, and checks the bins

  task automatic monitor_and_check(logic [5:0] tap, bit constant);
    logic [383:0] samples;
    write_register(ADDR_CTRL, 32'h2 | (32'(tap) << 8));
    wait_cycles(CONTROL_SETTLE);
    monitor_sample_index = int'(tap);
    if (constant) begin
      // Every sample sits on L3, so the tapped error repeats from word to word
      for (int n = 0; n < SAMPLES; n++) samples[8*n +: 8] = 8'(level(cur_set, 3));
      same_bin_hits = 0;
      constant_traffic(samples, 24);
    end
    random_traffic(70);
    wait_cycles(120);
    traffic_mode = TRAFFIC_OFF;
    drain();
    monitor_sample_index = -1;
    if (constant && same_bin_hits < 16) report_error("bench: the constant words did not repeat their bin");
    write_register(ADDR_CTRL, 32'(tap) << 8);
    wait_cycles(CONTROL_SETTLE);
    check_histogram(tap == 6'd50 ? 4 : 32);
  endtask

  // Epochs: segments of the model's words, each after its register writes and
  // followed by a read of the coefficients it should leave. Tile 0 holds
  // samples 0 to 5, and the words are built so that every epoch's step turns
  // on tile 0's exact sums.
  localparam int SEGMENT_FIELDS = 10;
  localparam int UPDATE_SETTLE = 24;

  localparam int SEGMENT_CORE_RESET = 0;
  localparam int SEGMENT_COEFFICIENTS = 1;
  localparam int SEGMENT_SETTINGS = 2;
  localparam int SEGMENT_CLEAR = 3;
  localparam int SEGMENT_CTRL = 4;
  localparam int SEGMENT_HISTOGRAM = 5;

  task automatic run_segment(int base, int first, inout int image);
    logic [31:0] flags = config_vectors[base];
    int cycles = int'(config_vectors[base + 1]);

    if (flags[SEGMENT_CORE_RESET]) begin
      pulse_core_reset();
      wait_cycles(CONTROL_SETTLE);
    end
    if (flags[SEGMENT_COEFFICIENTS]) begin
      write_coefficients('{coef_h: config_vectors[base + 6][15:0], coef_l: config_vectors[base + 7]});
      wait_cycles(COEF_WRITE_CYCLES + 4);
      settle_coefficients();
    end
    if (flags[SEGMENT_SETTINGS]) begin
      write_register(ADDR_EPOCH, config_vectors[base + 3]);
      write_register(ADDR_STEP, config_vectors[base + 4]);
      write_register(ADDR_TAP_LIMIT, config_vectors[base + 5]);
    end
    if (flags[SEGMENT_CLEAR]) clear_histogram();
    if (flags[SEGMENT_CTRL]) write_register(ADDR_CTRL, config_vectors[base + 2]);
    wait_cycles(CONTROL_SETTLE);

    if (cycles > 0) begin
      run_vectors(first, cycles);
      drain();
    end

    // The last epoch's step lands 20 edges after its last word
    wait_cycles(UPDATE_SETTLE);
    cur_set = '{coef_h: config_vectors[base + 8][15:0], coef_l: config_vectors[base + 9]};
    pend_active = 1'b0;
    check_coefficients();

    if (flags[SEGMENT_HISTOGRAM]) begin
      if (image >= HISTOGRAM_IMAGES) report_error("bench: epochs_config.hex asks for more histograms than the bench holds");
      write_register(ADDR_CTRL, shadow_ctrl & ~32'h2);
      wait_cycles(CONTROL_SETTLE);
      expect_histogram(image);
      check_histogram(16);
      image++;
    end
  endtask

  task automatic run_epochs();
    int segments;
    int first = 0;
    int image = 0;
    load_vectors("epochs");
    segments = int'(config_vectors[0]);
    if (1 + SEGMENT_FIELDS * segments > CONFIG_DEPTH) report_error("bench: epochs_config.hex holds too many segments");
    start_up(1'b0);

    decision_index = 0;
    for (int s = 0; s < segments && 1 + SEGMENT_FIELDS * s < CONFIG_DEPTH; s++) begin
      run_segment(1 + SEGMENT_FIELDS * s, first, image);
      first += int'(config_vectors[2 + SEGMENT_FIELDS * s]);
    end
    if (words_seen != decision_index) begin
      report_error($sformatf("%0d of %0d words delivered", words_seen, decision_index));
    end
    $display("NOTE test=epochs ran %0d segments of the model's words and checked %0d histograms", segments, image);

    // Random words with the monitor on tile 0's last sample
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CONTROL_SETTLE);
    write_coefficients('{coef_h: 16'hF131, coef_l: 32'h5E1C_E4A2});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    clear_histogram();
    write_register(ADDR_CTRL, 32'h2 | (32'd5 << 8));
    wait_cycles(CONTROL_SETTLE);
    monitor_sample_index = 5;
    random_traffic(80);
    wait_cycles(300);
    traffic_mode = TRAFFIC_OFF;
    drain();
    monitor_sample_index = -1;
    write_register(ADDR_CTRL, 32'd5 << 8);
    wait_cycles(CONTROL_SETTLE);
    check_histogram(16);

    // Coefficient writes while words flow
    random_traffic(100);
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(20, 40));
      if (i % 2 == 0) begin
        write_register(ADDR_COEF_H, {16'h0, 8'($urandom_range(0, 80) - 40), 8'($urandom_range(0, 120) - 60)});
      end else begin
        write_register(ADDR_COEF_L, {8'($urandom_range(85, 105)), 8'($urandom_range(20, 40)),
                                     8'(-$urandom_range(20, 40)), 8'(-$urandom_range(85, 105))});
      end
    end
    wait_cycles(40);
    traffic_mode = TRAFFIC_OFF;
    drain();
    wait_cycles(COEF_WRITE_CYCLES);
    check_coefficients();

    check_level_collision();
  endtask

  // L2 and L3 both step to the clamp at 127 while L0 steps down, so the new
  // levels are not strictly ordered. L2 and L3 keep their values and L0 still
  // takes its step, 8 codes down in every epoch of 16 words. The decisions
  // stay 0, 2 and 3 throughout, so the scoreboard's set still slices them.
  localparam logic [31:0] COLLISION_LEVELS = 32'h7D78_F6EC;
  localparam int COLLISION_EPOCHS = 3;

  task automatic check_level_collision();
    logic [383:0] word;
    logic [31:0] seen;
    logic [31:0] expected;
    for (int n = 0; n < SAMPLES; n++) word[8*n +: 8] = n % 3 == 0 ? 8'(-100) : (n % 3 == 1 ? 8'd121 : 8'd127);

    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_EPOCH, 32'h4);
    write_register(ADDR_STEP, 32'h0800);
    write_register(ADDR_TAP_LIMIT, TAP_LIMIT_RESET);
    write_coefficients('{coef_h: 16'h0, coef_l: COLLISION_LEVELS});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(CONTROL_SETTLE);

    for (int round = 1; round <= 2; round++) begin
      constant_traffic(word, COLLISION_EPOCHS * 16);
      drain();
      wait_cycles(UPDATE_SETTLE);
      read_register(ADDR_COEF_L, seen);
      expected = {COLLISION_LEVELS[31:8], 8'(-20 - 8 * COLLISION_EPOCHS * round)};
      if (seen != expected) begin
        report_error($sformatf("level collision: COEF_L read %h after %0d epochs, expected %h (L0 %0d, L1 to L3 held)",
                               seen, COLLISION_EPOCHS * round, expected, -20 - 8 * COLLISION_EPOCHS * round));
      end
    end

    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CONTROL_SETTLE);
    cur_set = '{coef_h: 16'h0, coef_l: expected};
    pend_active = 1'b0;
    check_coefficients();
  endtask

  // MBIST through the TDR, and capture after a power-up with the TDR held in reset
  task automatic run_mbist();
    logic [7:0] captured;
    int unsigned start;
    bit done = 1'b0;

    // Power-up with the TAP in Test-Logic-Reset and TCK stopped
    start_up(1'b0);
    write_coefficients('{coef_h: 16'hEC46, coef_l: 32'h5C1F_E2A1});
    wait_cycles(COEF_WRITE_CYCLES + 4);
    settle_coefficients();
    capture_and_check(5, 32);

    // TCK starts and the TAP releases the TDR
    tck_running = 1'b1;
    repeat (TDR_RESET_TCK_CYCLES + 1) @(posedge test_clk[0]);
    @(negedge test_clk[0]);
    tdr_rst_n = 1'b1;
    tdr_wait(3);
    tdr_expect(8'b0000_0000, "after the TDR reset");

    // An update with tdr_sel low does nothing
    tdr_write_start(1'b1, 1'b0);
    tdr_expect(8'b0000_0000, "after an update with tdr_sel low");
    read_expect(ADDR_CAPTURE_WINDOW, capture_expected[0][31:0], OKAY);

    // A BIST run while traffic, a capture and the monitor ask for the macros
    tdr_write_start(1'b1, 1'b1);
    start = cycle;
    wait_cycles(16);
    tdr_expect(8'b0000_0001, "BIST running");
    read_expect(ADDR_CAPTURE_WINDOW + 16'h0104, 32'h0, SLVERR);
    read_expect(histogram_address(1, 200, 1), 32'h0, SLVERR);
    coef_write_after_refusal(ADDR_COEF_H, 32'h0000_EA44);
    write_register(ADDR_CTRL, 32'h2 | (32'd40 << 8));
    write_register(ADDR_CAPTURE, 32'h3);
    random_traffic(100);
    wait_cycles(300);
    traffic_mode = TRAFFIC_OFF;
    drain();
    read_expect(ADDR_CAPTURE, 32'h4, OKAY);
    read_expect(ADDR_CAPTURE_WINDOW + 16'h2008, 32'h0, SLVERR);
    write_register(ADDR_CTRL, 32'h0);

    while (!done) begin
      wait_cycles(400);
      tdr_read(captured);
      if (captured == 8'b0000_0111) begin
        done = 1'b1;
        $display("NOTE BIST showed DONE and PASS within %0d core_clk cycles of the update", cycle - start);
      end else if (captured != 8'b0000_0001) begin
        report_error($sformatf("BIST status %b, expected running (00000001) or passed (00000111)", captured));
        done = 1'b1;
      end else if (cycle - start > 8000) begin
        report_error("BIST never set DONE");
        done = 1'b1;
      end
    end

    // Clearing START hands the macros back, and the status is consistent from the first capture
    tdr_clear_check(8'b0000_0111, "after a passing run");
    wait_cycles(8);
    tdr_expect(8'b0000_0000, "after START is cleared");
    capture_and_check(23, 64);

    // A TDR reset during a BIST run, with TCK stopped, hands the macros back within three cycles
    tdr_write_start(1'b1, 1'b1);
    wait_cycles(600);
    tdr_expect(8'b0000_0001, "second BIST run");
    read_expect(ADDR_CAPTURE_WINDOW + 16'h0010, 32'h0, SLVERR);
    tck_running = 1'b0;
    wait_cycles(10);
    tdr_rst_n = 1'b0;
    wait_cycles(3);
    read_response(ADDR_CAPTURE_WINDOW + 16'h0010, OKAY);
    wait_cycles(40);
    tck_running = 1'b1;
    repeat (TDR_RESET_TCK_CYCLES) @(posedge test_clk[0]);
    @(negedge test_clk[0]);
    tdr_rst_n = 1'b1;
    tdr_wait(3);
    tdr_expect(8'b0000_0000, "after a TDR reset during BIST");
    capture_and_check(47, 64);

    // A passing run cleared at a slower TCK
    tck_half_ns = TCK_SLOW_HALF_NS;
    tdr_write_start(1'b1, 1'b1);
    await_bist(8'b0000_0111, "third BIST run");
    tdr_clear_check(8'b0000_0111, "after a passing run");
    tdr_expect(8'b0000_0000, "after START is cleared at the slower TCK");
    tck_half_ns = TCK_HALF_NS;

    // A core reset after a finished run with START still set clears the
    // engine's result while the synchronized DONE still reads 1. Captures
    // swept across that window show the old result or a run in progress.
    tdr_write_start(1'b1, 1'b1);
    await_bist(8'b0000_0111, "BIST run before the core resets");
    for (int offset = 0; offset < 16; offset += 3) begin
      fork
        pulse_core_reset();
        begin
          wait_cycles(offset);
          tdr_read(captured);
        end
      join
      if (captured != 8'b0000_0111 && captured != 8'b0000_0001) begin
        report_error($sformatf("TDR capture %0d core_clk cycles after a core reset that followed a passing run: captured %b, expected 00000111 or 00000001",
                               offset, captured));
      end
      await_bist(8'b0000_0111, "BIST run restarted by a core reset");
    end
    tdr_clear_check(8'b0000_0111, "after the runs restarted by core resets");
  endtask

  // MBIST with a stuck bit in one macro. The SRAM models and the bench both
  // read +sram_fault=M:ADDRESS:BIT:VALUE, where M is the macro's FAIL bit.
  task automatic run_mbist_fault();
    string setting;
    int macro = -1;
    int address;
    int position;
    int value;
    logic [7:0] expected;
    logic [7:0] captured;
    int unsigned start;
    bit done = 1'b0;

    if (!$value$plusargs("sram_fault=%s", setting)
        || $sscanf(setting, "%d:%d:%d:%d", macro, address, position, value) != 4 || macro < 0 || macro > 4) begin
      report_error("test=mbist_fault needs +sram_fault=M:ADDRESS:BIT:VALUE with M from 0 to 4");
      return;
    end
    expected = {5'(1 << macro), 3'b011};

    start_up(1'b1);
    repeat (TDR_RESET_TCK_CYCLES + 1) @(posedge test_clk[0]);
    @(negedge test_clk[0]);
    tdr_rst_n = 1'b1;
    tdr_wait(3);
    tdr_expect(8'b0000_0000, "after the TDR reset");

    // FAIL and PASS read 0 until DONE, whatever the engine has found
    tdr_write_start(1'b1, 1'b1);
    start = cycle;
    wait_cycles(16);
    tdr_expect(8'b0000_0001, "BIST running");
    while (!done) begin
      wait_cycles(400);
      tdr_read(captured);
      if (captured == expected) begin
        done = 1'b1;
        $display("NOTE BIST showed DONE and FAIL %b within %0d core_clk cycles of the update, bit %0d of word %0d in macro %0d stuck at %0d",
                 captured[7:3], cycle - start, position, address, macro, value);
      end else if (captured != 8'b0000_0001) begin
        report_error($sformatf("BIST status %b with a stuck bit in macro %0d, expected running (00000001) or %b",
                               captured, macro, expected));
        done = 1'b1;
      end else if (cycle - start > 8000) begin
        report_error("BIST never set DONE");
        done = 1'b1;
      end
    end

    // Clearing START clears the result, which no capture shows without its FAIL bit
    tdr_clear_check(expected, "after a failing run");
    wait_cycles(8);
    tdr_expect(8'b0000_0000, "after START is cleared");

    // The same at a slower TCK
    tck_half_ns = TCK_SLOW_HALF_NS;
    tdr_write_start(1'b1, 1'b1);
    await_bist(expected, "second BIST run with a stuck bit");
    tdr_clear_check(expected, "after a failing run");
    tdr_expect(8'b0000_0000, "after START is cleared at the slower TCK");
    tck_half_ns = TCK_HALF_NS;
  endtask

  task automatic capture_and_check(int tap, int stride);
    clear_histogram();
    arm_capture();
    write_register(ADDR_CTRL, 32'h2 | (32'(tap) << 8));
    wait_cycles(CONTROL_SETTLE);
    monitor_sample_index = tap;
    random_traffic(100);
    while (capture_count < CAPTURE_WORDS) @(negedge core_clk);
    traffic_mode = TRAFFIC_OFF;
    drain();
    monitor_sample_index = -1;
    write_register(ADDR_CTRL, 32'h0);
    wait_cycles(CONTROL_SETTLE);
    capture_tracking = 1'b0;
    read_expect(ADDR_CAPTURE, 32'h4, OKAY);
    check_capture_window(stride);
    check_histogram(stride);
  endtask

  // Serial reference against the model's vectors
  task automatic check_reference();
    logic [915:0] entry;
    logic [95:0] decisions;
    coef_t coef;
    int state;
    int start_state;
    $readmemh("tb/vectors/serial_check.hex", serial_vectors);
    for (int i = 0; i < 64; i++) begin
      entry = serial_vectors[i];
      coef = '{coef_h: entry[911:896], coef_l: entry[895:864]};
      start_state = int'(entry[915:912]);
      state = start_state;
      decisions = serial_word(entry[863:480], coef, state);
      if (decisions != entry[479:384]) report_error($sformatf("bench reference disagrees with the model on vector %0d", i));
      for (int n = 0; n < SAMPLES; n++) begin
        if (monitor_bin(error_value(entry[863:480], decisions, start_state, coef, n)) != int'(entry[8*n +: 8])) begin
          report_error($sformatf("bench error or bin disagrees with the model on vector %0d sample %0d", i, n));
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog: test=%s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

  initial begin
    real requested = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", requested) || requested <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    clear_hist_expected();
    check_reference();
    period_ns = requested;

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "idle_noise": run_idle_noise();
      "gaps": run_gaps();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_all": run_reset_all();
      "reset_handshake": run_reset_handshake();
      "axi": run_axi();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "epochs": run_epochs();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    report_bank_enables();
    $display("NOTE test=%s checked %0d words and %0d AXI accesses in %0d core_clk cycles",
             test_name, words_seen, axi_tickets, cycle);
    if (core_reset_serial > 0) begin
      $display("NOTE %0d words in flight left the macro after a core reset pin fell, the last %0d cycles after it",
               late_words, late_span);
    end
    if (core_reset_serial > 0 || axi_reset_serial > 0) begin
      $display("NOTE READY was seen high up to %0d axi_clk edges after a reset was sampled", late_ready);
    end
    finish_run();
  end

endmodule
