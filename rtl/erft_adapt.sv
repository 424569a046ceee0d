// Sign-sign adaptation of the taps and levels
//
// At the end of an epoch the eight tiles' sums are added in two stages, pairs
// of tiles first and then the four pair sums, of which only the sign and
// whether the total is zero are kept. Each coefficient's stepped and clamped
// candidates, and the order of neighbouring level candidates, are kept ready
// while adaptation runs, so the third stage only selects by the signs. The
// coefficients leave through one repeater register, which puts the tiles'
// switch of the active set 20 edges after the epoch's last word.
module erft_adapt
  import erft_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               test_enable,

  // Settings
  input  logic                               adapt_enable,
  input  logic [3:0]                         epoch_log2_setting,
  input  logic [3:0]                         step_h,
  input  logic [3:0]                         step_l,
  input  logic signed [7:0]                  h_min,
  input  logic signed [7:0]                  h_max,

  // Tile statistics
  input  logic [TILES-1:0][STAT_WIDTH-1:0]   stat_h1,
  input  logic [TILES-1:0][STAT_WIDTH-1:0]   stat_h2,
  input  logic [TILES-1:0][4*STAT_WIDTH-1:0] stat_level,
  input  logic                               stat_valid,

  // Tile controls and coefficients
  output logic                               lms_enable,
  output logic [3:0]                         epoch_log2,
  output logic [7:0]                         coef_h1,
  output logic [7:0]                         coef_h2,
  output logic [4*SAMPLE_WIDTH-1:0]          coef_level,
  output logic                               coef_update,

  // Register access
  input  logic                               coef_request,
  input  logic                               request_write,
  input  logic [15:2]                        request_address,
  input  logic [31:0]                        request_data,
  output logic                               coef_acknowledge,
  output logic [31:0]                        coef_read_data
);

  localparam int STATISTICS = 6;
  localparam int PAIRS = TILES / 2;
  localparam int PAIR_WIDTH = STAT_WIDTH + 1;
  localparam int TOTAL_WIDTH = STAT_WIDTH + 3;

  // Statistic 0 is h1, 1 is h2 and 2 + k is level k
  logic [STATISTICS-1:0][TILES-1:0][STAT_WIDTH-1:0] statistic;

  for (genvar t = 0; t < TILES; t++) begin : g_statistic
    assign statistic[0][t] = stat_h1[t];
    assign statistic[1][t] = stat_h2[t];
    for (genvar k = 0; k < 4; k++) begin : g_level
      assign statistic[2+k][t] = stat_level[t][STAT_WIDTH*k +: STAT_WIDTH];
    end
  end

  // Settings in the core domain
  logic [3:0]        step_h_core;
  logic [3:0]        step_l_core;
  logic signed [7:0] h_min_core;
  logic signed [7:0] h_max_core;

  always_ff @(posedge clock) begin
    epoch_log2 <= epoch_log2_setting;
    step_h_core <= step_h;
    step_l_core <= step_l;
    h_min_core <= h_min;
    h_max_core <= h_max;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lms_enable <= 1'b0;
    end else begin
      lms_enable <= adapt_enable;
    end
  end

  // Coefficients
  logic signed [7:0] h1;
  logic signed [7:0] h2;
  logic [3:0][7:0]   level;

  // Stepped candidates, kept current while adaptation runs
  //
  // The candidates and their order depend only on the coefficients and the
  // settings, so they are rebuilt every cycle and the step only selects. They
  // trail a change by two cycles, which is harmless because the coefficients
  // change at most once in an epoch of 16 or more words, and a settings write
  // simply applies from the next step that follows it by three cycles.
  logic                   candidate_clock;
  logic [2:0][7:0]        h1_candidate;
  logic [2:0][7:0]        h2_candidate;
  logic [3:0][7:0]        level_up;
  logic [3:0][7:0]        level_down;
  logic [3:0][2:0][7:0]   level_candidate;
  logic [26:0]            below;

  function automatic logic signed [7:0] clamp_tap(
    input logic signed [8:0] value,
    input logic signed [7:0] lower,
    input logic signed [7:0] upper
  );
    if (value < lower) begin
      return lower;
    end else if (value > upper) begin
      return upper;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic signed [7:0] clamp_level(
    input logic signed [8:0] value
  );
    if (value < -9'sd128) begin
      return -8'sd128;
    end else if (value > 9'sd127) begin
      return 8'sd127;
    end else begin
      return value[7:0];
    end
  endfunction

  erft_clock_gate u_candidate_gate (
    .clock       (clock),
    .enable      (lms_enable),
    .test_enable (test_enable),
    .gated_clock (candidate_clock)
  );

  // Candidate 0 steps down, 1 holds and 2 steps up
  always_ff @(posedge candidate_clock) begin
    h1_candidate[0] <= clamp_tap(9'(h1) - 9'($signed({1'b0, step_h_core})), h_min_core, h_max_core);
    h1_candidate[1] <= clamp_tap(9'(h1), h_min_core, h_max_core);
    h1_candidate[2] <= clamp_tap(9'(h1) + 9'($signed({1'b0, step_h_core})), h_min_core, h_max_core);
    h2_candidate[0] <= clamp_tap(9'(h2) - 9'($signed({1'b0, step_h_core})), h_min_core, h_max_core);
    h2_candidate[1] <= clamp_tap(9'(h2), h_min_core, h_max_core);
    h2_candidate[2] <= clamp_tap(9'(h2) + 9'($signed({1'b0, step_h_core})), h_min_core, h_max_core);
  end

  for (genvar k = 0; k < 4; k++) begin : g_level_candidate
    always_ff @(posedge candidate_clock) begin
      level_down[k] <= clamp_level(9'($signed(level[k])) - 9'($signed({1'b0, step_l_core})));
      level_up[k] <= clamp_level(9'($signed(level[k])) + 9'($signed({1'b0, step_l_core})));
    end

    assign level_candidate[k] = {level_up[k], level[k], level_down[k]};
  end

  // Order of neighbouring candidates, bit 9k + 3a + b for level k choice a
  // below level k + 1 choice b
  for (genvar k = 0; k < 3; k++) begin : g_order
    for (genvar a = 0; a < 3; a++) begin : g_lower
      for (genvar b = 0; b < 3; b++) begin : g_upper
        always_ff @(posedge candidate_clock) begin
          below[9*k+3*a+b] <= $signed(level_candidate[k][a]) < $signed(level_candidate[k+1][b]);
        end
      end
    end
  end

  // Stage 1, pair sums
  logic [STATISTICS-1:0][PAIRS-1:0][PAIR_WIDTH-1:0] pair_sum;
  logic                                             pair_valid;
  logic                                             pair_clock;

  erft_clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (stat_valid),
    .test_enable (test_enable),
    .gated_clock (pair_clock)
  );

  for (genvar c = 0; c < STATISTICS; c++) begin : g_pair
    for (genvar p = 0; p < PAIRS; p++) begin : g_sum
      always_ff @(posedge pair_clock) begin
        pair_sum[c][p] <= PAIR_WIDTH'($signed(statistic[c][2*p])) + PAIR_WIDTH'($signed(statistic[c][2*p+1]));
      end
    end
  end

  // Stage 2, sign of the total and whether it is zero
  //
  // The four pair sums are compressed to two words, and only the carry into
  // the sign bit is propagated. The total of two words is zero exactly when
  // each bit of their XOR equals the OR of the two bits below it, which needs
  // no carry at all.
  logic [STATISTICS-1:0] negative;
  logic [STATISTICS-1:0] nonzero;
  logic                  total_valid;
  logic                  total_clock;

  erft_clock_gate u_total_gate (
    .clock       (clock),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clock (total_clock)
  );

  for (genvar c = 0; c < STATISTICS; c++) begin : g_total
    logic [PAIRS-1:0][TOTAL_WIDTH-1:0] term;
    logic [TOTAL_WIDTH-1:0]            partial_sum;
    logic [TOTAL_WIDTH-1:0]            partial_carry;
    logic [TOTAL_WIDTH-1:0]            sum_word;
    logic [TOTAL_WIDTH-1:0]            carry_word;
    logic [TOTAL_WIDTH-1:0]            total;

    for (genvar p = 0; p < PAIRS; p++) begin : g_term
      assign term[p] = TOTAL_WIDTH'($signed(pair_sum[c][p]));
    end

    assign partial_sum = term[0] ^ term[1] ^ term[2];
    assign partial_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign sum_word = partial_sum ^ partial_carry ^ term[3];
    assign carry_word = ((partial_sum & partial_carry) | (partial_sum & term[3]) | (partial_carry & term[3])) << 1;
    assign total = sum_word + carry_word;

    always_ff @(posedge total_clock) begin
      negative[c] <= total[TOTAL_WIDTH-1];
      nonzero[c] <= (sum_word ^ carry_word) != {(sum_word[TOTAL_WIDTH-2:0] | carry_word[TOTAL_WIDTH-2:0]), 1'b0};
    end
  end

  // Stage 3, step
  logic [STATISTICS-1:0][1:0] choice;
  logic signed [7:0]          h1_next;
  logic signed [7:0]          h2_next;
  logic [3:0][7:0]            level_next;
  logic [2:0][8:0]            clear_below;
  logic [2:0][8:0]            clear_above;
  logic                       ordered;
  logic [3:0]                 level_take;
  logic                       step;

  for (genvar c = 0; c < STATISTICS; c++) begin : g_choice
    assign choice[c] = !nonzero[c] ? 2'd1 : negative[c] ? 2'd0 : 2'd2;
  end

  assign h1_next = (choice[0] == 2'd0) ? h1_candidate[0] : (choice[0] == 2'd1) ? h1_candidate[1] : h1_candidate[2];
  assign h2_next = (choice[1] == 2'd0) ? h2_candidate[0] : (choice[1] == 2'd1) ? h2_candidate[1] : h2_candidate[2];

  for (genvar k = 0; k < 4; k++) begin : g_level_next
    assign level_next[k] = (choice[2+k] == 2'd0) ? level_down[k] : (choice[2+k] == 2'd1) ? level[k] : level_up[k];
  end

  // Level k choice a below both values of level k + 1 choice b, and level
  // k + 1 choice b above both values of level k choice a, where choice 1 is
  // the held value. These come from registers alone, so only the selects
  // below lie on the path from the signs.
  for (genvar k = 0; k < 3; k++) begin : g_clear
    for (genvar a = 0; a < 3; a++) begin : g_lower
      for (genvar b = 0; b < 3; b++) begin : g_upper
        assign clear_below[k][3*a+b] = below[9*k+3*a+b] && below[9*k+3*a+1];
        assign clear_above[k][3*a+b] = below[9*k+3*a+b] && below[9*k+3+b];
      end
    end
  end

  // A level that collides keeps its value, and so does one whose stepped
  // value would cross a neighbour that keeps its own. Checking both values of
  // each neighbour keeps the levels strictly ordered whenever they were.
  assign ordered = below[3*choice[2] + choice[3]] && below[9 + 3*choice[3] + choice[4]] && below[18 + 3*choice[4] + choice[5]];
  assign level_take[0] = ordered || clear_below[0][3*choice[2] + choice[3]];
  assign level_take[1] = ordered || (clear_above[0][3*choice[2] + choice[3]] && clear_below[1][3*choice[3] + choice[4]]);
  assign level_take[2] = ordered || (clear_above[1][3*choice[3] + choice[4]] && clear_below[2][3*choice[4] + choice[5]]);
  assign level_take[3] = ordered || clear_above[2][3*choice[4] + choice[5]];
  assign step = total_valid && lms_enable;

  // Register access, applied in the cycle the toggle is seen
  logic coef_request_seen;
  logic coef_access;
  logic coef_write_h;
  logic coef_write_l;

  always_ff @(posedge clock) begin
    coef_request_seen <= coef_request;
  end

  assign coef_access = (coef_request != coef_request_seen) && !reset;
  assign coef_write_h = coef_access && request_write && !request_address[3];
  assign coef_write_l = coef_access && request_write && request_address[3];
  assign coef_acknowledge = coef_request_seen;

  always_ff @(posedge clock) begin
    if (coef_access) begin
      coef_read_data <= request_address[3] ? level : {16'b0, h2, h1};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      h1 <= '0;
      h2 <= '0;
      level <= {LEVEL3_RESET, LEVEL2_RESET, LEVEL1_RESET, LEVEL0_RESET};
    end else if (coef_write_h) begin
      h1 <= request_data[7:0];
      h2 <= request_data[15:8];
    end else if (coef_write_l) begin
      level <= request_data;
    end else if (step) begin
      h1 <= h1_next;
      h2 <= h2_next;
      for (int k = 0; k < 4; k++) begin
        if (level_take[k]) begin
          level[k] <= level_next[k];
        end
      end
    end
  end

  // Valids and update strobe
  logic update;

  always_ff @(posedge clock) begin
    if (reset) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      update <= 1'b1;
    end else begin
      pair_valid <= stat_valid;
      total_valid <= pair_valid;
      update <= coef_write_h || coef_write_l || step;
    end
  end

  // Repeater to the tiles
  always_ff @(posedge clock) begin
    coef_h1 <= h1;
    coef_h2 <= h2;
    coef_level <= level;
    coef_update <= update;
  end

endmodule
