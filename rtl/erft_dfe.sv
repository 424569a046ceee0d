// Erft-DFE macro: eight tiles and the top's own logic
//
// Each tile slices its six samples and returns its tile map. The top composes
// the eight maps into the tiles' exclusive prefixes and the word map, closes
// the state loop and sends every tile its incoming state, then registers the
// decisions for the FEC. Around this path sit the adaptation, the AXI register
// file, the capture buffer, the eye monitor and the memory test with its TDR.
module erft_dfe
  import erft_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            axi_clk,
  input  logic [3:0]                      test_clk,
  input  logic                            core_rst_n,
  input  logic                            axi_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,

  // Samples and decisions
  input  logic [SAMPLES*SAMPLE_WIDTH-1:0] ffe_sample,
  input  logic                            ffe_valid,
  output logic [2*SAMPLES-1:0]            fec_symbol,
  output logic                            fec_valid,

  // AXI4-Lite
  input  logic [15:0]                     s_axi_awaddr,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic [3:0]                      s_axi_wstrb,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  output logic [1:0]                      s_axi_bresp,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  input  logic [15:0]                     s_axi_araddr,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,

  // Scan
  input  logic [CHAINS-1:0]               scan_in,
  output logic [CHAINS-1:0]               scan_out,

  // Test data register
  input  logic                            tdr_sel,
  input  logic                            tdr_capture,
  input  logic                            tdr_shift,
  input  logic                            tdr_update,
  input  logic                            tdr_tdi,
  input  logic                            tdr_rst_n,
  output logic                            tdr_tdo
);

  localparam int GROUPS = 4;
  localparam int TILE_WIDTH = SAMPLES_PER_TILE * SAMPLE_WIDTH;

  // Clock groups
  logic [GROUPS-1:0] group_clock;
  logic              core_clock;
  logic              axi_clock;
  logic              test_enable;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    erft_clock_mux u_clock_mux (
      .clock_0   (core_clk),
      .clock_1   (test_clk[g]),
      .select    (test_mode),
      .clock_out (group_clock[g])
    );
  end

  erft_clock_mux u_axi_clock_mux (
    .clock_0   (axi_clk),
    .clock_1   (test_clk[0]),
    .select    (test_mode),
    .clock_out (axi_clock)
  );

  assign core_clock = group_clock[0];
  assign test_enable = scan_en | test_mode;

  // Resets
  logic core_reset_sync_n;
  logic core_reset_n;
  logic core_reset;
  logic axi_reset_sync_n;
  logic axi_reset_n;
  logic axi_reset;
  logic axi_reset_request;

  erft_reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  // Distribution registers, the tiles register it once more
  // The AXI slave sees the synchronized request two core edges before the
  // core logic is in reset, one axi_clk period. A READY raised just before the
  // request then ends its handshake while the core logic still runs.
  logic core_reset_delay_n;
  logic core_reset_request;

  always_ff @(posedge core_clock) begin
    core_reset_delay_n <= core_reset_sync_n;
    core_reset_n <= core_reset_delay_n;
  end

  assign core_reset = !core_reset_n;
  assign core_reset_request = !core_reset_sync_n;

  erft_reset_sync u_axi_reset_sync (
    .clock       (axi_clock),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_sync_n)
  );

  // The AXI slave drops READY on the synchronized request and acts on its
  // reset one axi_clk edge later, so no handshake ends at an edge where it
  // is already in reset.
  always_ff @(posedge axi_clock) begin
    axi_reset_n <= axi_reset_sync_n;
  end

  assign axi_reset = !axi_reset_n;
  assign axi_reset_request = !axi_reset_sync_n;

  // Tiles
  logic [TILES-1:0][MAP_WIDTH-1:0]          tile_map;
  logic [TILES-1:0]                         tile_map_valid;
  logic [TILES-1:0][3:0]                    tile_state;
  logic                                     tile_state_valid;
  logic [TILES-1:0][2*SAMPLES_PER_TILE-1:0] tile_symbol;
  logic [TILES-1:0]                         tile_symbol_valid;
  logic [TILES-1:0][TILE_WIDTH-1:0]         capture_data;
  logic [TILES-1:0]                         capture_valid;
  logic [7:0]                               coef_h1;
  logic [7:0]                               coef_h2;
  logic [4*SAMPLE_WIDTH-1:0]                coef_level;
  logic                                     coef_update;
  logic                                     lms_enable;
  logic [3:0]                               epoch_log2;
  logic [TILES-1:0][STAT_WIDTH-1:0]         stat_h1;
  logic [TILES-1:0][STAT_WIDTH-1:0]         stat_h2;
  logic [TILES-1:0][4*STAT_WIDTH-1:0]       stat_level;
  logic [TILES-1:0]                         stat_valid;
  logic [2:0]                               monitor_select;
  logic [TILES-1:0][SAMPLE_WIDTH-1:0]       monitor_error;
  logic [TILES-1:0][1:0]                    monitor_symbol;
  logic [TILES-1:0]                         monitor_valid;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    erft_tile u_tile (
      .clk               (group_clock[t/2]),
      .reset_n           (core_reset_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[TOP_CHAINS+TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out          (scan_out[TOP_CHAINS+TILE_CHAINS*t +: TILE_CHAINS]),
      .sample_in         (ffe_sample[TILE_WIDTH*t +: TILE_WIDTH]),
      .sample_valid_in   (ffe_valid),
      .map_out           (tile_map[t]),
      .map_valid_out     (tile_map_valid[t]),
      .state_in          (tile_state[t]),
      .state_valid_in    (tile_state_valid),
      .symbol_out        (tile_symbol[t]),
      .symbol_valid_out  (tile_symbol_valid[t]),
      .capture_out       (capture_data[t]),
      .capture_valid_out (capture_valid[t]),
      .coef_h1           (coef_h1),
      .coef_h2           (coef_h2),
      .coef_level        (coef_level),
      .coef_update       (coef_update),
      .lms_enable        (lms_enable),
      .epoch_log2        (epoch_log2),
      .stat_h1           (stat_h1[t]),
      .stat_h2           (stat_h2[t]),
      .stat_level        (stat_level[t]),
      .stat_valid        (stat_valid[t]),
      .monitor_select    (monitor_select),
      .monitor_error     (monitor_error[t]),
      .monitor_symbol    (monitor_symbol[t]),
      .monitor_valid     (monitor_valid[t])
    );
  end

  // The top's chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Word prefix and state loop, edges 7 to 10
  logic [TILES-1:1][MAP_WIDTH-1:0] prefix_map;
  logic [MAP_WIDTH-1:0]            word_map;
  logic                            word_valid;

  erft_word_prefix u_word_prefix (
    .clock          (core_clock),
    .reset          (core_reset),
    .test_enable    (test_enable),
    .tile_map       (tile_map),
    .tile_map_valid (tile_map_valid[0]),
    .prefix_map     (prefix_map),
    .word_map       (word_map),
    .word_valid     (word_valid)
  );

  erft_state_loop u_state_loop (
    .clock            (core_clock),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .prefix_map       (prefix_map),
    .word_map         (word_map),
    .word_valid       (word_valid),
    .tile_state       (tile_state),
    .tile_state_valid (tile_state_valid)
  );

  // Output register, edge 13, zero while not valid
  logic symbol_take;
  logic output_clock;

  assign symbol_take = tile_symbol_valid[0] && !core_reset;

  erft_clock_gate u_output_gate (
    .clock       (core_clock),
    .enable      (symbol_take || fec_valid || core_reset),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fec_symbol <= symbol_take ? tile_symbol : '0;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= tile_symbol_valid[0];
    end
  end

  // Register file
  logic        adapt_enable;
  logic        monitor_enable;
  logic [5:0]  monitor_sample;
  logic [3:0]  epoch_log2_setting;
  logic [3:0]  step_h;
  logic [3:0]  step_l;
  logic [7:0]  h_min;
  logic [7:0]  h_max;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        coef_request;
  logic        coef_acknowledge;
  logic [31:0] coef_read_data;
  logic        capture_request;
  logic        capture_acknowledge;
  logic [31:0] capture_read_data;
  logic        capture_error;
  logic        histogram_request;
  logic        histogram_acknowledge;
  logic [31:0] histogram_read_data;
  logic        histogram_error;
  logic        capture_command;
  logic        histogram_command;
  logic        capture_armed;
  logic        capture_busy;
  logic        capture_done;
  logic        histogram_clearing;

  erft_axi_regs u_axi_regs (
    .clock                 (axi_clock),
    .axi_reset             (axi_reset),
    .axi_reset_request     (axi_reset_request),
    .core_reset            (core_reset),
    .core_reset_request    (core_reset_request),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .adapt_enable          (adapt_enable),
    .monitor_enable        (monitor_enable),
    .monitor_sample        (monitor_sample),
    .epoch_log2            (epoch_log2_setting),
    .step_h                (step_h),
    .step_l                (step_l),
    .h_min                 (h_min),
    .h_max                 (h_max),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_write         (request_write),
    .coef_request          (coef_request),
    .coef_acknowledge      (coef_acknowledge),
    .coef_read_data        (coef_read_data),
    .capture_request       (capture_request),
    .capture_acknowledge   (capture_acknowledge),
    .capture_read_data     (capture_read_data),
    .capture_error         (capture_error),
    .histogram_request     (histogram_request),
    .histogram_acknowledge (histogram_acknowledge),
    .histogram_read_data   (histogram_read_data),
    .histogram_error       (histogram_error),
    .capture_command       (capture_command),
    .histogram_command     (histogram_command),
    .capture_armed         (capture_armed),
    .capture_busy          (capture_busy),
    .capture_done          (capture_done),
    .histogram_clearing    (histogram_clearing)
  );

  // Adaptation
  erft_adapt u_adapt (
    .clock              (core_clock),
    .reset              (core_reset),
    .test_enable        (test_enable),
    .adapt_enable       (adapt_enable),
    .epoch_log2_setting (epoch_log2_setting),
    .step_h             (step_h),
    .step_l             (step_l),
    .h_min              (h_min),
    .h_max              (h_max),
    .stat_h1            (stat_h1),
    .stat_h2            (stat_h2),
    .stat_level         (stat_level),
    .stat_valid         (stat_valid[0]),
    .lms_enable         (lms_enable),
    .epoch_log2         (epoch_log2),
    .coef_h1            (coef_h1),
    .coef_h2            (coef_h2),
    .coef_level         (coef_level),
    .coef_update        (coef_update),
    .coef_request       (coef_request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .coef_acknowledge   (coef_acknowledge),
    .coef_read_data     (coef_read_data)
  );

  // Memory test signals, shared by the five macros
  logic              bist_start;
  logic              bist_owner;
  logic              bist_chip_enable;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic              bist_pattern;
  logic              bist_done;
  logic              bist_pass;
  logic [4:0]        bist_fail;
  logic [2:0][127:0] capture_macro_data;
  logic [1:0][63:0]  histogram_macro_data;

  // Capture buffer
  erft_capture u_capture (
    .clock               (core_clock),
    .reset               (core_reset),
    .axi_reset           (axi_reset),
    .test_enable         (test_enable),
    .capture_data        (capture_data),
    .capture_valid       (capture_valid[0]),
    .capture_command     (capture_command),
    .capture_request     (capture_request),
    .request_address     (request_address),
    .request_data        (request_data),
    .capture_acknowledge (capture_acknowledge),
    .capture_read_data   (capture_read_data),
    .capture_error       (capture_error),
    .armed               (capture_armed),
    .busy                (capture_busy),
    .done                (capture_done),
    .test_owner          (bist_owner),
    .test_chip_enable    (bist_chip_enable),
    .test_write          (bist_write),
    .test_address        (bist_address),
    .test_pattern        (bist_pattern),
    .macro_read_data     (capture_macro_data)
  );

  // Eye monitor
  erft_eye_monitor u_eye_monitor (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .axi_reset             (axi_reset),
    .test_enable           (test_enable),
    .monitor_enable        (monitor_enable),
    .monitor_sample        (monitor_sample),
    .monitor_error         (monitor_error),
    .monitor_symbol        (monitor_symbol),
    .monitor_valid         (monitor_valid),
    .monitor_select        (monitor_select),
    .histogram_command     (histogram_command),
    .histogram_request     (histogram_request),
    .request_address       (request_address),
    .request_data          (request_data),
    .histogram_acknowledge (histogram_acknowledge),
    .histogram_read_data   (histogram_read_data),
    .histogram_error       (histogram_error),
    .clearing              (histogram_clearing),
    .test_owner            (bist_owner),
    .test_chip_enable      (bist_chip_enable),
    .test_write            (bist_write),
    .test_address          (bist_address),
    .test_pattern          (bist_pattern),
    .macro_read_data       (histogram_macro_data)
  );

  // Memory test
  erft_mbist u_mbist (
    .clock               (core_clock),
    .reset               (core_reset),
    .start               (bist_start),
    .owner               (bist_owner),
    .chip_enable         (bist_chip_enable),
    .write_enable        (bist_write),
    .address             (bist_address),
    .pattern             (bist_pattern),
    .capture_read_data   (capture_macro_data),
    .histogram_read_data (histogram_macro_data),
    .done                (bist_done),
    .pass                (bist_pass),
    .fail                (bist_fail)
  );

  erft_tdr u_tdr (
    .test_clock  (test_clk[0]),
    .core_clock  (core_clock),
    .tdr_reset_n (tdr_rst_n),
    .select      (tdr_sel),
    .capture     (tdr_capture),
    .shift       (tdr_shift),
    .update      (tdr_update),
    .data_in     (tdr_tdi),
    .data_out    (tdr_tdo),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .bist_fail   (bist_fail)
  );

endmodule
