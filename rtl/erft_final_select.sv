// Final select of the tile's decisions
//
// The decision parts of the six prefixes wait from edge 6 to edge 11 in a
// delay line, so that they meet the incoming state s_t registered at edge 11.
// Decision i is then bits [3:2] of Q_i[s_t], registered at edge 12. Every delay
// stage is gated by the valid bit of the word that it takes in. The selected
// decisions are also given ahead of their register, for the error stage.
module erft_final_select
  import erft_pkg::*;
#(
  localparam int HOLD_STAGES = 5
)
(
  input  logic                                         clk,
  input  logic                                         test_enable,
  input  logic [HOLD_STAGES-1:0]                       hold_valid,
  input  logic                                         decision_enable,
  input  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] prefix_decisions,
  input  logic [3:0]                                   state,
  output logic [2*SAMPLES_PER_TILE-1:0]                selected_decisions,
  output logic [2*SAMPLES_PER_TILE-1:0]                decisions
);

  logic [HOLD_STAGES-1:0][SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] held;

  // Prefix delay line, edges 7 to 11
  for (genvar k = 0; k < HOLD_STAGES; k++) begin : hold
    logic                                         hold_clock;
    logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] stage;

    assign held[k] = stage;

    erft_clock_gate hold_gate (
      .clock       (clk),
      .enable      (hold_valid[k]),
      .test_enable (test_enable),
      .gated_clock (hold_clock)
    );

    if (k == 0) begin : first
      always_ff @(posedge hold_clock) begin
        stage <= prefix_decisions;
      end
    end else begin : next
      always_ff @(posedge hold_clock) begin
        stage <= held[k-1];
      end
    end
  end

  // Select by the incoming state
  logic decision_clock;

  always_comb begin
    for (int i = 0; i < SAMPLES_PER_TILE; i++) begin
      selected_decisions[2*i +: 2] = held[HOLD_STAGES-1][SAMPLE_MAP_WIDTH*i+2*state +: 2];
    end
  end

  erft_clock_gate decision_gate (
    .clock       (clk),
    .enable      (decision_enable),
    .test_enable (test_enable),
    .gated_clock (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decisions <= selected_decisions;
  end

endmodule
