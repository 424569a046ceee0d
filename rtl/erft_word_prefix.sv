// Word-level prefix tree over the eight tile maps
//
// The tile maps are combined in a three-level Sklansky tree, one level per
// edge from 7 to 9, so that the registers of each level hold prefixes that span
// 2, 4 and 8 tiles. The last level holds the inclusive prefix of every tile,
// which is the exclusive prefix of the tile after it, and the word map. Each
// level's maps are clocked through a gate that opens only for a valid word.
module erft_word_prefix
  import erft_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            test_enable,
  input  logic [TILES-1:0][MAP_WIDTH-1:0] tile_map,
  input  logic                            tile_map_valid,
  output logic [TILES-1:1][MAP_WIDTH-1:0] prefix_map,
  output logic [MAP_WIDTH-1:0]            word_map,
  output logic                            word_valid
);

  logic [TILES-1:0][MAP_WIDTH-1:0] span2_next;
  logic [TILES-1:0][MAP_WIDTH-1:0] span2;
  logic                            span2_valid;
  logic                            span2_clock;
  logic [TILES-1:0][MAP_WIDTH-1:0] span4_next;
  logic [TILES-1:0][MAP_WIDTH-1:0] span4;
  logic                            span4_valid;
  logic                            span4_clock;
  logic [TILES-1:0][MAP_WIDTH-1:0] span8_next;
  logic [TILES-1:0][MAP_WIDTH-1:0] span8;
  logic                            span8_clock;

  // Span 2, edge 7
  for (genvar t = 0; t < TILES; t++) begin : g_span2
    if (t % 2 == 1) begin : g_compose
      erft_map_compose u_compose (
        .later    (tile_map[t]),
        .earlier  (tile_map[t-1]),
        .composed (span2_next[t])
      );
    end else begin : g_pass
      assign span2_next[t] = tile_map[t];
    end
  end

  erft_clock_gate u_span2_gate (
    .clock       (clock),
    .enable      (tile_map_valid),
    .test_enable (test_enable),
    .gated_clock (span2_clock)
  );

  always_ff @(posedge span2_clock) begin
    span2 <= span2_next;
  end

  // Span 4, edge 8
  for (genvar t = 0; t < TILES; t++) begin : g_span4
    if (t % 4 >= 2) begin : g_compose
      erft_map_compose u_compose (
        .later    (span2[t]),
        .earlier  (span2[t/4*4+1]),
        .composed (span4_next[t])
      );
    end else begin : g_pass
      assign span4_next[t] = span2[t];
    end
  end

  erft_clock_gate u_span4_gate (
    .clock       (clock),
    .enable      (span2_valid),
    .test_enable (test_enable),
    .gated_clock (span4_clock)
  );

  always_ff @(posedge span4_clock) begin
    span4 <= span4_next;
  end

  // Span 8, edge 9
  for (genvar t = 0; t < TILES; t++) begin : g_span8
    if (t >= 4) begin : g_compose
      erft_map_compose u_compose (
        .later    (span4[t]),
        .earlier  (span4[3]),
        .composed (span8_next[t])
      );
    end else begin : g_pass
      assign span8_next[t] = span4[t];
    end
  end

  erft_clock_gate u_span8_gate (
    .clock       (clock),
    .enable      (span4_valid),
    .test_enable (test_enable),
    .gated_clock (span8_clock)
  );

  always_ff @(posedge span8_clock) begin
    span8 <= span8_next;
  end

  // Valids
  always_ff @(posedge clock) begin
    if (reset) begin
      span2_valid <= 1'b0;
      span4_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      span2_valid <= tile_map_valid;
      span4_valid <= span2_valid;
      word_valid <= span4_valid;
    end
  end

  // Exclusive prefixes and word map
  assign prefix_map = span8[TILES-2:0];
  assign word_map = span8[TILES-1];

endmodule
