// Hardened tile of Erft-DFE
//
// The tile slices six samples, composes their decision maps, resolves their
// decisions once the top returns the incoming state, and gathers their share
// of the adaptation statistics.
// Every input except the clock, test and scan pins is registered at the
// boundary, and every output except scan_out comes straight from a register.
// The registered reset_n is the tile's only reset stage. Each stage after the
// input register is clocked through a gate that opens only for a valid word.
// The slicers read the second sample register, which is gated, so samples
// that change while ffe_valid is low never reach them.
module erft_tile
  import erft_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     test_mode,
  input  logic                                     scan_en,
  input  logic [TILE_CHAINS-1:0]                   scan_in,
  output logic [TILE_CHAINS-1:0]                   scan_out,
  input  logic [SAMPLES_PER_TILE*SAMPLE_WIDTH-1:0] sample_in,
  input  logic                                     sample_valid_in,
  output logic [MAP_WIDTH-1:0]                     map_out,
  output logic                                     map_valid_out,
  input  logic [3:0]                               state_in,
  input  logic                                     state_valid_in,
  output logic [2*SAMPLES_PER_TILE-1:0]            symbol_out,
  output logic                                     symbol_valid_out,
  output logic [SAMPLES_PER_TILE*SAMPLE_WIDTH-1:0] capture_out,
  output logic                                     capture_valid_out,
  input  logic [7:0]                               coef_h1,
  input  logic [7:0]                               coef_h2,
  input  logic [4*SAMPLE_WIDTH-1:0]                coef_level,
  input  logic                                     coef_update,
  input  logic                                     lms_enable,
  input  logic [3:0]                               epoch_log2,
  output logic [STAT_WIDTH-1:0]                    stat_h1,
  output logic [STAT_WIDTH-1:0]                    stat_h2,
  output logic [4*STAT_WIDTH-1:0]                  stat_level,
  output logic                                     stat_valid,
  input  logic [2:0]                               monitor_select,
  output logic [SAMPLE_WIDTH-1:0]                  monitor_error,
  output logic [1:0]                               monitor_symbol,
  output logic                                     monitor_valid
);

  localparam int WORD_WIDTH = SAMPLES_PER_TILE * SAMPLE_WIDTH;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Boundary registers
  logic                      reset_n_registered;
  logic                      reset;
  logic [WORD_WIDTH-1:0]     sample_registered;
  logic [3:0]                state_registered;
  logic                      state_valid;
  logic [7:0]                tap1;
  logic [7:0]                tap2;
  logic [4*SAMPLE_WIDTH-1:0] levels;
  logic                      update;
  logic                      lms_enable_registered;
  logic [3:0]                epoch_length;
  logic [2:0]                monitor_sample;

  assign reset = ~reset_n_registered;

  always_ff @(posedge clk) begin
    reset_n_registered <= reset_n;
    sample_registered <= sample_in;
    state_registered <= state_in;
    tap1 <= coef_h1;
    tap2 <= coef_h2;
    levels <= coef_level;
    update <= coef_update;
    lms_enable_registered <= lms_enable;
    epoch_length <= epoch_log2;
    monitor_sample <= monitor_select;
  end

  // Valid bits by edge
  // word_valid[k] marks the data registered at edge k, and the word at edge 12
  // is valid only when its incoming state was valid too.
  logic [12:1] word_valid;
  logic        decision_enable;

  assign decision_enable = word_valid[11] & state_valid;

  always_ff @(posedge clk) begin
    word_valid[1] <= sample_valid_in & ~reset;
    for (int k = 2; k <= 11; k++) begin
      word_valid[k] <= word_valid[k-1] & ~reset;
    end
    word_valid[12] <= decision_enable & ~reset;
    state_valid <= state_valid_in & ~reset;
  end

  // Sample delay line, edges 2 to 12
  // Stage 2 is the second sample register, which feeds the slicers.
  logic [12:2][WORD_WIDTH-1:0] sample_delay;
  logic [12:2]                 delay_enable;

  assign delay_enable = {decision_enable, word_valid[10:1]};

  for (genvar k = 2; k <= 12; k++) begin : delay
    logic                  delay_clock;
    logic [WORD_WIDTH-1:0] stage;

    assign sample_delay[k] = stage;

    erft_clock_gate delay_gate (
      .clock       (clk),
      .enable      (delay_enable[k]),
      .test_enable (test_enable),
      .gated_clock (delay_clock)
    );

    if (k == 2) begin : first
      always_ff @(posedge delay_clock) begin
        stage <= sample_registered;
      end
    end else begin : next
      always_ff @(posedge delay_clock) begin
        stage <= sample_delay[k-1];
      end
    end
  end

  // Active coefficient set
  logic [THRESHOLDS*THRESHOLD_WIDTH-1:0] thresholds;
  logic [4*SAMPLE_WIDTH-1:0]             next_levels;
  logic [4*PRODUCT_WIDTH-1:0]            next_products1;
  logic [4*PRODUCT_WIDTH-1:0]            next_products2;

  erft_threshold_builder threshold_builder (
    .clk            (clk),
    .test_enable    (test_enable),
    .update         (update),
    .tap1           (tap1),
    .tap2           (tap2),
    .levels         (levels),
    .thresholds     (thresholds),
    .next_levels    (next_levels),
    .next_products1 (next_products1),
    .next_products2 (next_products2)
  );

  // Slicer, edge 3
  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] sample_maps;

  erft_slicer_bank slicer_bank (
    .clk          (clk),
    .test_enable  (test_enable),
    .sample_valid (word_valid[2]),
    .samples      (sample_delay[2]),
    .thresholds   (thresholds),
    .sample_maps  (sample_maps)
  );

  // Prefix tree, edges 4 to 6
  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] prefix_decisions;

  erft_tile_prefix tile_prefix (
    .clk              (clk),
    .test_enable      (test_enable),
    .maps_valid       (word_valid[3]),
    .span2_valid      (word_valid[4]),
    .span4_valid      (word_valid[5]),
    .sample_maps      (sample_maps),
    .prefix_decisions (prefix_decisions),
    .tile_map         (map_out)
  );

  // Final select, edges 7 to 12
  logic [2*SAMPLES_PER_TILE-1:0] selected_decisions;

  erft_final_select final_select (
    .clk                (clk),
    .test_enable        (test_enable),
    .hold_valid         (word_valid[10:6]),
    .decision_enable    (decision_enable),
    .prefix_decisions   (prefix_decisions),
    .state              (state_registered),
    .selected_decisions (selected_decisions),
    .decisions          (symbol_out)
  );

  // Error and statistics, edges 12 to 14
  erft_lms lms (
    .clk                (clk),
    .test_enable        (test_enable),
    .reset              (reset),
    .word_enable        (decision_enable),
    .word_valid         (word_valid[12]),
    .selected_decisions (selected_decisions),
    .state              (state_registered),
    .next_levels        (next_levels),
    .next_products1     (next_products1),
    .next_products2     (next_products2),
    .samples            (sample_delay[12]),
    .decisions          (symbol_out),
    .lms_enable         (lms_enable_registered),
    .epoch_log2         (epoch_length),
    .monitor_select     (monitor_sample),
    .stat_h1            (stat_h1),
    .stat_h2            (stat_h2),
    .stat_level         (stat_level),
    .stat_valid         (stat_valid),
    .monitor_error      (monitor_error),
    .monitor_symbol     (monitor_symbol),
    .monitor_valid      (monitor_valid)
  );

  // Outputs
  assign map_valid_out = word_valid[6];
  assign symbol_valid_out = word_valid[12];
  assign capture_out = sample_delay[2];
  assign capture_valid_out = word_valid[2];

endmodule
