// Slicer bank of one tile
//
// Every sample is compared with the three thresholds of each of the 16 states,
// and the number of thresholds at or below the sample is its decision under
// that state. The count is used rather than a thermometer decode, so an
// unordered threshold set still gives a defined decision. The sample maps are
// registered at edge 3 behind a clock gate that opens only for a valid word.
module erft_slicer_bank
  import erft_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         test_enable,
  input  logic                                         sample_valid,
  input  logic [SAMPLES_PER_TILE*SAMPLE_WIDTH-1:0]     samples,
  input  logic [THRESHOLDS*THRESHOLD_WIDTH-1:0]        thresholds,
  output logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] sample_maps
);

  logic                                         map_clock;
  logic [SAMPLES_PER_TILE*SAMPLE_MAP_WIDTH-1:0] slice;

  // Compare and count
  for (genvar i = 0; i < SAMPLES_PER_TILE; i++) begin : sample
    logic signed [THRESHOLD_WIDTH-1:0] value;

    assign value = THRESHOLD_WIDTH'(signed'(samples[SAMPLE_WIDTH*i +: SAMPLE_WIDTH]));

    for (genvar s = 0; s < STATES; s++) begin : state
      logic [2:0] reached;

      for (genvar k = 0; k < 3; k++) begin : level
        logic signed [THRESHOLD_WIDTH-1:0] threshold;

        assign threshold = thresholds[THRESHOLD_WIDTH*(3*s+k) +: THRESHOLD_WIDTH];
        assign reached[k] = value >= threshold;
      end

      assign slice[SAMPLE_MAP_WIDTH*i+2*s +: 2] = 2'(reached[0]) + 2'(reached[1]) + 2'(reached[2]);
    end
  end

  // Sample map register
  erft_clock_gate map_gate (
    .clock       (clk),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    sample_maps <= slice;
  end

endmodule
