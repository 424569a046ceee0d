// Scan load, one capture pulse and unload on the gate-level netlist, with scan_en switched between them
//
// The load shifts a random pattern into every chain with the staggered test
// clocks. Just before the capture edge the testbench checks that every flop
// holds its bit of the pattern and samples every flop's D and SI. All four
// clocks then pulse together once, and the unload must return the sampled D
// of each flop in chain order.
`timescale 1ns/10ps

module scan_capture_tb;

  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer PROBES = `SCAN_PROBES;
  localparam integer GROUPS = 4;
  localparam integer MAX_LENGTH = 400;
  localparam real PERIOD = 5.0;
  localparam real STAGGER = 1.25;
  localparam real START = 20.0;
  localparam real STROBE = 0.5;
  localparam real SAMPLE = 0.01;

  // Chain table: length, scan_out parity and stagger group of each chain
  reg [31:0] chain_table [0:3*CHAINS-1];
  integer    chain_length [0:CHAINS-1];
  reg        chain_parity [0:CHAINS-1];
  integer    chain_group [0:CHAINS-1];

  // Probe table: chain, position from scan_in and SI parity of each flop
  reg [31:0] probe_table [0:3*PROBES-1];
  integer    probe_chain [0:PROBES-1];
  integer    probe_position [0:PROBES-1];
  reg        probe_parity [0:PROBES-1];

  reg        stimulus [0:CHAINS-1][1:MAX_LENGTH];
  reg        expected [0:CHAINS-1][0:MAX_LENGTH-1];
  reg        known [0:CHAINS-1][0:MAX_LENGTH-1];

  integer seed;
  integer cycles;
  real    fall_offset;
  real    rise_offset;
  real    capture_gap;
  real    unload_gap;
  real    last_load_edge;
  real    capture_edge;
  real    unload_start;
  reg     running;

  integer load_errors [0:CHAINS-1];
  integer unload_errors [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer telling [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer done [0:GROUPS-1];

  reg  [GROUPS-1:0] test_clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Device
`ifdef TOP_LEVEL
  erft_dfe dut (
    .core_clk      (1'b0),
    .axi_clk       (1'b0),
    .test_clk      (test_clk),
    .core_rst_n    (1'b0),
    .axi_rst_n     (1'b0),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .ffe_sample    (384'd0),
    .ffe_valid     (1'b0),
    .fec_symbol    (),
    .fec_valid     (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tdr_sel       (1'b0),
    .tdr_capture   (1'b0),
    .tdr_shift     (1'b0),
    .tdr_update    (1'b0),
    .tdr_tdi       (1'b0),
    .tdr_rst_n     (1'b0),
    .tdr_tdo       ()
  );
`else
  // The tile alone is clocked as one of its stagger group's tiles
  erft_tile dut (
    .clk               (test_clk[`TILE_GROUP]),
    .reset_n           (1'b0),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .sample_in         (48'd0),
    .sample_valid_in   (1'b0),
    .map_out           (),
    .map_valid_out     (),
    .state_in          (4'd0),
    .state_valid_in    (1'b0),
    .symbol_out        (),
    .symbol_valid_out  (),
    .capture_out       (),
    .capture_valid_out (),
    .coef_h1           (8'd0),
    .coef_h2           (8'd0),
    .coef_level        (32'd0),
    .coef_update       (1'b0),
    .lms_enable        (1'b0),
    .epoch_log2        (4'd0),
    .stat_h1           (),
    .stat_h2           (),
    .stat_level        (),
    .stat_valid        (),
    .monitor_select    (3'd0),
    .monitor_error     (),
    .monitor_symbol    (),
    .monitor_valid     ()
  );
`endif

  // D, SI and QN of every scan flop, in probe table order
  wire [PROBES-1:0] probe_d;
  wire [PROBES-1:0] probe_si;
  wire [PROBES-1:0] probe_qn;
`include `PROBE_ASSIGNS

  // Tables and load pattern
  integer c;
  integer j;
  integer k;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fall=%f", fall_offset)) fall_offset = 10.0;
    if (!$value$plusargs("rise=%f", rise_offset)) rise_offset = 3.75;
    if (!$value$plusargs("capture_gap=%f", capture_gap)) capture_gap = 15.0;
    if (!$value$plusargs("unload_gap=%f", unload_gap)) unload_gap = 10.0;
    $readmemh(`CHAIN_TABLE, chain_table);
    $readmemh(`PROBE_TABLE, probe_table);
    cycles = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      chain_length[c] = chain_table[3*c];
      chain_parity[c] = chain_table[3*c+1][0];
      chain_group[c] = chain_table[3*c+2];
      if (chain_length[c] > cycles) cycles = chain_length[c];
      if (chain_length[c] < 1 || chain_length[c] > MAX_LENGTH || chain_group[c] >= GROUPS) begin
        $display("CAPTURE FAIL: chain %0d has length %0d and group %0d in the table", c, chain_length[c], chain_group[c]);
        $finish;
      end
      for (k = 1; k <= MAX_LENGTH; k = k + 1)
        stimulus[c][k] = $random(seed) >>> 16;
      scan_in[c] = stimulus[c][1];
      load_errors[c] = 0;
      unload_errors[c] = 0;
      unknowns[c] = 0;
      telling[c] = 0;
      first_error[c] = -1;
    end
    for (j = 0; j < PROBES; j = j + 1) begin
      probe_chain[j] = probe_table[3*j];
      probe_position[j] = probe_table[3*j+1];
      probe_parity[j] = probe_table[3*j+2][0];
      if (probe_chain[j] >= CHAINS || probe_position[j] >= chain_length[probe_chain[j]]) begin
        $display("CAPTURE FAIL: probe %0d at chain %0d position %0d is outside the chain table", j, probe_chain[j], probe_position[j]);
        $finish;
      end
    end

    // Group 0's last load edge is the reference for the scan_en fall
    last_load_edge = START + (cycles - 1) * PERIOD;
    capture_edge = last_load_edge + capture_gap;
    unload_start = capture_edge + unload_gap;
    $display("sequence: %0d load cycles, last load edge %.2f ns, scan_en falls at %.2f ns, capture at %.2f ns, scan_en rises at %.2f ns, unload from %.2f ns",
             cycles, last_load_edge, last_load_edge + fall_offset, capture_edge, capture_edge + rise_offset, unload_start);
    scan_en = 1'b1;
    test_clk = '0;
    #(START / 2);
    running = 1'b1;
  end

  // scan_en
  initial begin
    wait (running === 1'b1);
    #(last_load_edge + fall_offset - $realtime) scan_en = 1'b0;
    #(capture_edge + rise_offset - $realtime) scan_en = 1'b1;
  end

  // Load check and samples just before the capture edge
  // Flop i of a chain took load bit cycles - i, and its Q is that bit with
  // the SI parity of its position. What it then unloads is its D with that
  // parity and the chain's scan_out parity.
  reg sampled_d;
  reg sampled_si;
  reg loaded;
  initial begin
    wait (running === 1'b1);
    #(capture_edge - SAMPLE - $realtime);
    for (j = 0; j < PROBES; j = j + 1) begin
      c = probe_chain[j];
      k = probe_position[j];
      sampled_d = probe_d[j];
      sampled_si = probe_si[j];
      loaded = stimulus[c][cycles - k] ^ probe_parity[j];
      if (probe_qn[j] !== ~loaded) begin
        load_errors[c] = load_errors[c] + 1;
        if (first_error[c] < 0) first_error[c] = k;
      end
      known[c][k] = sampled_d === 1'b0 || sampled_d === 1'b1;
      expected[c][k] = sampled_d ^ probe_parity[j] ^ chain_parity[c];
      if (!known[c][k])
        unknowns[c] = unknowns[c] + 1;
      else if ((sampled_si === 1'b0 || sampled_si === 1'b1) && sampled_si !== sampled_d)
        telling[c] = telling[c] + 1;
    end
  end

  // Test clocks: staggered load, one aligned capture pulse, staggered unload
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : clock
      integer cycle;
      integer chain;
      integer position;
      initial begin
        done[g] = 0;
        wait (running === 1'b1);
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
          #(START + (cycle - 1) * PERIOD + g * STAGGER - $realtime) test_clk[g] = 1'b1;
          #(PERIOD / 2) test_clk[g] = 1'b0;
          for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (chain_group[chain] == g)
              scan_in[chain] = cycle < cycles ? stimulus[chain][cycle + 1] : 1'b0;
        end

        #(capture_edge - $realtime) test_clk[g] = 1'b1;
        #(PERIOD / 2) test_clk[g] = 1'b0;

        // Before unload edge n the chain shows the flop n places from its end
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
          #(unload_start + cycle * PERIOD + g * STAGGER - STROBE - $realtime);
          for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            position = chain_length[chain] - 1 - cycle;
            if (chain_group[chain] == g && position >= 0 && known[chain][position]
                && scan_out[chain] !== expected[chain][position]) begin
              unload_errors[chain] = unload_errors[chain] + 1;
              if (first_error[chain] < 0) first_error[chain] = position;
            end
          end
          #(STROBE) test_clk[g] = 1'b1;
          #(PERIOD / 2) test_clk[g] = 1'b0;
        end
        done[g] = 1;
      end
    end
  endgenerate

  // Report
  integer failed;
  integer group;
  integer flops [0:GROUPS-1];
  integer told [0:GROUPS-1];
  integer wrong [0:GROUPS-1];
  initial begin
    wait (running === 1'b1);
    wait (done[0] && done[1] && done[2] && done[3]);
    failed = 0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      flops[group] = 0;
      told[group] = 0;
      wrong[group] = 0;
    end
    for (c = 0; c < CHAINS; c = c + 1) begin
      group = chain_group[c];
      flops[group] = flops[group] + chain_length[c];
      told[group] = told[group] + telling[c];
      wrong[group] = wrong[group] + load_errors[c] + unload_errors[c];
      if (load_errors[c] != 0 || unload_errors[c] != 0) begin
        failed = failed + 1;
        $display("chain %0d group %0d length %0d: FAIL, %0d load and %0d unload mismatches, first at position %0d, %0d flops with D unknown",
                 c, group, chain_length[c], load_errors[c], unload_errors[c], first_error[c], unknowns[c]);
      end else begin
        $display("chain %0d group %0d length %0d: pass, %0d flops compared, %0d with D != SI, %0d with D unknown",
                 c, group, chain_length[c], chain_length[c] - unknowns[c], telling[c], unknowns[c]);
      end
    end
    for (group = 0; group < GROUPS; group = group + 1)
      if (flops[group] != 0)
        $display("group %0d: %0d flops, %0d with D != SI at the capture edge, %0d mismatches",
                 group, flops[group], told[group], wrong[group]);
    $display("CAPTURE %s: %0d chains, %0d passed, %0d failed", failed == 0 ? "PASS" : "FAIL", CHAINS, CHAINS - failed, failed);
    $finish;
  end

endmodule
