// Error and sign-sign statistics of one tile
//
// The error e = y - (L_d + p(h1, L_d1) + p(h2, L_d2)) of every decided sample
// is registered at edge 13 with the active set held before that edge. The
// three terms are selected a cycle early, from the decisions as they leave the
// final select and from the set that will be held after edge 12. At edge 14
// the signs are summed into the epoch's statistics, whose registers are the
// stat outputs themselves.
module erft_lms
  import erft_pkg::*;
#(
  localparam int COUNT_WIDTH = 4,
  localparam int STEP_WIDTH = 5
)
(
  input  logic                                     clk,
  input  logic                                     test_enable,
  input  logic                                     reset,
  input  logic                                     word_enable,
  input  logic                                     word_valid,
  input  logic [2*SAMPLES_PER_TILE-1:0]            selected_decisions,
  input  logic [3:0]                               state,
  input  logic [4*SAMPLE_WIDTH-1:0]                next_levels,
  input  logic [4*PRODUCT_WIDTH-1:0]               next_products1,
  input  logic [4*PRODUCT_WIDTH-1:0]               next_products2,
  input  logic [SAMPLES_PER_TILE*SAMPLE_WIDTH-1:0] samples,
  input  logic [2*SAMPLES_PER_TILE-1:0]            decisions,
  input  logic                                     lms_enable,
  input  logic [3:0]                               epoch_log2,
  input  logic [2:0]                               monitor_select,
  output logic [STAT_WIDTH-1:0]                    stat_h1,
  output logic [STAT_WIDTH-1:0]                    stat_h2,
  output logic [4*STAT_WIDTH-1:0]                  stat_level,
  output logic                                     stat_valid,
  output logic [SAMPLE_WIDTH-1:0]                  monitor_error,
  output logic [1:0]                               monitor_symbol,
  output logic                                     monitor_valid
);

  // Population count
  function automatic logic [COUNT_WIDTH-1:0] ones(input logic [SAMPLES_PER_TILE-1:0] bits);
    ones = '0;
    for (int i = 0; i < SAMPLES_PER_TILE; i++) begin
      ones = ones + COUNT_WIDTH'(bits[i]);
    end
  endfunction

  // Sum plus a step of -6 to 6
  // Only the lower four bits are added. The upper bits take their value plus
  // one, minus one or unchanged by the lower carry, so the step's popcount does
  // not wait for a 16-bit carry chain.
  function automatic logic [STAT_WIDTH-1:0] accumulated(input logic [STAT_WIDTH-1:0] base,
                                                        input logic [STEP_WIDTH-1:0] step);
    logic [5:0]            lower;
    logic [STAT_WIDTH-5:0] upper;
    lower = 6'(base[3:0]) + 6'(signed'(step));
    upper = base[STAT_WIDTH-1:4];
    if (lower[5]) begin
      accumulated = {upper - 1'b1, lower[3:0]};
    end else if (lower[4]) begin
      accumulated = {upper + 1'b1, lower[3:0]};
    end else begin
      accumulated = {upper, lower[3:0]};
    end
  endfunction

  // Decision history of every sample
  // The two decisions before samples 0 and 1 come from the incoming state.
  logic [SAMPLES_PER_TILE-1:-2][1:0] history;

  assign history = {selected_decisions, state[3:2], state[1:0]};

  // Level and products, edge 12
  logic                                           select_clock;
  logic [SAMPLES_PER_TILE-1:0][SAMPLE_WIDTH-1:0]  selected_levels;
  logic [SAMPLES_PER_TILE-1:0][PRODUCT_WIDTH-1:0] selected_products1;
  logic [SAMPLES_PER_TILE-1:0][PRODUCT_WIDTH-1:0] selected_products2;
  logic [SAMPLES_PER_TILE-1:0]                    level1_negative;
  logic [SAMPLES_PER_TILE-1:0]                    level2_negative;

  erft_clock_gate select_gate (
    .clock       (clk),
    .enable      (word_enable),
    .test_enable (test_enable),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int i = 0; i < SAMPLES_PER_TILE; i++) begin
      selected_levels[i] <= next_levels[SAMPLE_WIDTH*history[i] +: SAMPLE_WIDTH];
      selected_products1[i] <= next_products1[PRODUCT_WIDTH*history[i-1] +: PRODUCT_WIDTH];
      selected_products2[i] <= next_products2[PRODUCT_WIDTH*history[i-2] +: PRODUCT_WIDTH];
      level1_negative[i] <= next_levels[SAMPLE_WIDTH*history[i-1]+SAMPLE_WIDTH-1];
      level2_negative[i] <= next_levels[SAMPLE_WIDTH*history[i-2]+SAMPLE_WIDTH-1];
    end
  end

  // Error stage, edge 13
  logic                                         error_clock;
  logic [SAMPLES_PER_TILE-1:0][ERROR_WIDTH-1:0] errors;
  logic [SAMPLES_PER_TILE-1:0][1:0]             error_decisions;
  logic [SAMPLES_PER_TILE-1:0]                  h1_agree;
  logic [SAMPLES_PER_TILE-1:0]                  h2_agree;

  erft_clock_gate error_gate (
    .clock       (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clock (error_clock)
  );

  for (genvar i = 0; i < SAMPLES_PER_TILE; i++) begin : sample
    logic signed [ERROR_WIDTH-1:0] error;

    assign error = ERROR_WIDTH'(signed'(samples[SAMPLE_WIDTH*i +: SAMPLE_WIDTH]))
                 - ERROR_WIDTH'(signed'(selected_levels[i]))
                 - ERROR_WIDTH'(signed'(selected_products1[i]))
                 - ERROR_WIDTH'(signed'(selected_products2[i]));

    always_ff @(posedge error_clock) begin
      errors[i] <= error;
      error_decisions[i] <= decisions[2*i +: 2];
      h1_agree[i] <= error[ERROR_WIDTH-1] == level1_negative[i];
      h2_agree[i] <= error[ERROR_WIDTH-1] == level2_negative[i];
    end
  end

  // Control flags
  logic error_valid;
  logic lms_active;
  logic lms_was_active;
  logic count_word;
  logic epoch_end;

  assign lms_active = lms_enable & ~reset;
  assign count_word = error_valid & lms_active;

  always_ff @(posedge clk) begin
    error_valid <= word_valid & ~reset;
    lms_was_active <= lms_active;
  end

  // Epoch counter
  // Epoch lengths below 2^4 act as 2^4 and above 2^12 as 2^12.
  logic [EPOCH_LOG2_MAX-1:0] epoch_count;
  logic [EPOCH_LOG2_MAX-1:0] epoch_mask;

  always_comb begin
    for (int j = 0; j < EPOCH_LOG2_MAX; j++) begin
      epoch_mask[j] = (j < EPOCH_LOG2_MIN) || (j < epoch_log2);
    end
  end

  assign epoch_end = &(epoch_count | ~epoch_mask);

  always_ff @(posedge clk) begin
    if (!lms_active) begin
      epoch_count <= '0;
    end else if (count_word && epoch_end) begin
      epoch_count <= '0;
    end else if (count_word) begin
      epoch_count <= epoch_count + 1'b1;
    end
    stat_valid <= count_word & epoch_end;
  end

  // Statistic sums
  // Sums 0 to 3 are the levels' and sums 4 and 5 the taps'. The gate opens for
  // a counted word, for the cycle after an epoch end and for the cycle after
  // adaptation stops, so that the sums restart or clear without clocking them
  // while idle.
  logic                       sum_clock;
  logic                       sum_enable;
  logic [5:0][STAT_WIDTH-1:0] sum_base;
  logic [5:0][STEP_WIDTH-1:0] sum_step;
  logic [5:0][STAT_WIDTH-1:0] sums;

  assign sum_enable = count_word | stat_valid | (lms_was_active & ~lms_active) | reset;

  // sgn(e) sgn(L) over six samples is 2 x agreements - 6
  assign sum_step[4] = STEP_WIDTH'(2 * ones(h1_agree)) - STEP_WIDTH'(SAMPLES_PER_TILE);
  assign sum_step[5] = STEP_WIDTH'(2 * ones(h2_agree)) - STEP_WIDTH'(SAMPLES_PER_TILE);

  for (genvar k = 0; k < 4; k++) begin : level_sum
    logic [SAMPLES_PER_TILE-1:0] positive;
    logic [SAMPLES_PER_TILE-1:0] negative;

    for (genvar i = 0; i < SAMPLES_PER_TILE; i++) begin : sample
      assign positive[i] = error_decisions[i] == k && !errors[i][ERROR_WIDTH-1];
      assign negative[i] = error_decisions[i] == k && errors[i][ERROR_WIDTH-1];
    end

    assign sum_step[k] = STEP_WIDTH'(ones(positive)) - STEP_WIDTH'(ones(negative));
  end

  erft_clock_gate sum_gate (
    .clock       (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  for (genvar j = 0; j < 6; j++) begin : sum
    assign sum_base[j] = stat_valid ? '0 : sums[j];

    always_ff @(posedge sum_clock) begin
      if (count_word) begin
        sums[j] <= accumulated(sum_base[j], sum_step[j]);
      end else begin
        sums[j] <= '0;
      end
    end
  end

  assign stat_level = sums[3:0];
  assign stat_h1 = sums[4];
  assign stat_h2 = sums[5];

  // Eye monitor tap, edge 14
  logic                          monitor_tap;
  logic                          monitor_clock;
  logic signed [ERROR_WIDTH-1:0] tapped_error;

  assign monitor_tap = monitor_select < 3'(SAMPLES_PER_TILE);
  assign tapped_error = errors[monitor_select];

  erft_clock_gate monitor_gate (
    .clock       (clk),
    .enable      (error_valid & monitor_tap),
    .test_enable (test_enable),
    .gated_clock (monitor_clock)
  );

  always_ff @(posedge monitor_clock) begin
    if (tapped_error > 127) begin
      monitor_error <= 8'sd127;
    end else if (tapped_error < -128) begin
      monitor_error <= -8'sd128;
    end else begin
      monitor_error <= tapped_error[SAMPLE_WIDTH-1:0];
    end
    monitor_symbol <= error_decisions[monitor_select];
  end

  always_ff @(posedge clk) begin
    monitor_valid <= error_valid & monitor_tap & ~reset;
  end

endmodule
