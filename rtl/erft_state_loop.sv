// State loop and tile states
//
// The state before a word's first sample advances through the registered word
// map once per valid word. This 16:1 select of the word map by the state is
// the only recurrence of the design, so nothing else sits between the two
// registers. The same state selects every tile's exclusive prefix, which gives
// the state each tile starts its six samples from.
module erft_state_loop
  import erft_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            test_enable,
  input  logic [TILES-1:1][MAP_WIDTH-1:0] prefix_map,
  input  logic [MAP_WIDTH-1:0]            word_map,
  input  logic                            word_valid,
  output logic [TILES-1:0][3:0]           tile_state,
  output logic                            tile_state_valid
);

  logic [3:0] state;
  logic       tile_state_clock;

  // Loop, edge 10
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= '0;
    end else if (word_valid) begin
      state <= word_map[4*state +: 4];
    end
  end

  // Tile states
  erft_clock_gate u_tile_state_gate (
    .clock       (clock),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clock (tile_state_clock)
  );

  always_ff @(posedge tile_state_clock) begin
    tile_state[0] <= state;
  end

  for (genvar t = 1; t < TILES; t++) begin : g_tile_state
    always_ff @(posedge tile_state_clock) begin
      tile_state[t] <= prefix_map[t][4*state +: 4];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tile_state_valid <= 1'b0;
    end else begin
      tile_state_valid <= word_valid;
    end
  end

endmodule
