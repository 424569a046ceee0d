// Eye monitor histogram in two 256x64 macros
//
// The tapped tile's error code and decision come west through two gated
// stages. The two single-port macros take turns cycle by cycle: a hit reads
// its bin in the bank whose turn it is and writes the incremented word back in
// the next cycle, while the other bank reads. Consecutive hits therefore land
// in different banks, and a bank's next read always follows its write-back.
module erft_eye_monitor
  import erft_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               axi_reset,
  input  logic                               test_enable,

  // Settings
  input  logic                               monitor_enable,
  input  logic [5:0]                         monitor_sample,

  // Tile taps
  input  logic [TILES-1:0][SAMPLE_WIDTH-1:0] monitor_error,
  input  logic [TILES-1:0][1:0]              monitor_symbol,
  input  logic [TILES-1:0]                   monitor_valid,
  output logic [2:0]                         monitor_select,

  // Register access
  input  logic                               histogram_command,
  input  logic                               histogram_request,
  input  logic [15:2]                        request_address,
  input  logic [31:0]                        request_data,
  output logic                               histogram_acknowledge,
  output logic [31:0]                        histogram_read_data,
  output logic                               histogram_error,
  output logic                               clearing,

  // Memory test
  input  logic                               test_owner,
  input  logic                               test_chip_enable,
  input  logic                               test_write,
  input  logic [7:0]                         test_address,
  input  logic                               test_pattern,
  output logic [1:0][63:0]                   macro_read_data
);

  localparam int COUNTER_WIDTH = 16;

  // Tap selection
  // The tiles register monitor_select at their input and use it at their tap
  // register one edge later. The tile select and the enable are delayed by
  // the same two edges, so that every word is counted from the sample that
  // one setting selects.
  logic                  counting;
  logic [TILES-1:0]      tile_select;
  logic [1:0]            enable_delay;
  logic [1:0][TILES-1:0] select_delay;

  always_ff @(posedge clock) begin
    if (reset) begin
      counting <= 1'b0;
      tile_select <= '0;
      enable_delay <= '0;
      select_delay <= '0;
      monitor_select <= '0;
    end else begin
      enable_delay[0] <= monitor_enable;
      for (int t = 0; t < TILES; t++) begin
        select_delay[0][t] <= monitor_sample / 6 == 6'(t);
      end
      enable_delay[1] <= enable_delay[0];
      select_delay[1] <= select_delay[0];
      counting <= enable_delay[1];
      tile_select <= select_delay[1];
      monitor_select <= 3'(monitor_sample % 6);
    end
  end

  // Stage 1, tapped tile
  logic                    hit;
  logic [SAMPLE_WIDTH-1:0] selected_error;
  logic [1:0]              selected_symbol;
  logic                    stage1_clock;
  logic [SAMPLE_WIDTH-1:0] stage1_error;
  logic [1:0]              stage1_symbol;
  logic                    stage1_valid;

  assign hit = |(monitor_valid & tile_select) && counting;

  always_comb begin
    selected_error = '0;
    selected_symbol = '0;
    for (int t = 0; t < TILES; t++) begin
      selected_error = selected_error | (monitor_error[t] & {SAMPLE_WIDTH{tile_select[t]}});
      selected_symbol = selected_symbol | (monitor_symbol[t] & {2{tile_select[t]}});
    end
  end

  erft_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (hit),
    .test_enable (test_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_error <= selected_error;
    stage1_symbol <= selected_symbol;
  end

  // Stage 2, next to the macros, error code to bin
  logic       stage2_clock;
  logic [7:0] stage2_bin;
  logic [1:0] stage2_symbol;
  logic       stage2_valid;

  erft_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_bin <= {!stage1_error[7], stage1_error[6:0]};
    stage2_symbol <= stage1_symbol;
  end

  // Read in the bank whose turn it is, write back in the next cycle
  logic       read_bank;
  logic       read_valid;
  logic [7:0] read_bin;
  logic [1:0] read_symbol;
  logic       write_bank;
  logic       write_valid;
  logic [7:0] write_bin;
  logic [3:0] write_counter;

  always_ff @(posedge clock) begin
    if (stage2_valid) begin
      read_bin <= stage2_bin;
      read_symbol <= stage2_symbol;
    end
    write_bank <= read_bank;
    write_bin <= read_bin;
    for (int k = 0; k < 4; k++) begin
      write_counter[k] <= read_symbol == 2'(k);
    end
  end

  // Clear
  logic       command_seen;
  logic       clear;
  logic [7:0] clear_address;

  always_ff @(posedge clock) begin
    command_seen <= histogram_command;
  end

  // The AXI reset leaves the command toggle alone, so it is not read here
  assign clear = (histogram_command != command_seen) && !reset && request_data[0];

  // Window reads wait for the hits in flight to finish
  logic        request_seen;
  logic        read_request;
  logic        read_refused;
  logic        read_waiting;
  logic        window_read;
  logic        window_bank;
  logic [7:0]  window_bin;
  logic        window_half;
  logic        window_return;
  logic [63:0] window_word;
  logic        idle;

  always_ff @(posedge clock) begin
    request_seen <= histogram_request;
  end

  assign read_request = (histogram_request != request_seen) && !axi_reset && !reset;
  assign read_refused = counting || clearing || test_owner;
  assign idle = !stage1_valid && !stage2_valid && !read_valid && !write_valid;

  always_ff @(posedge clock) begin
    if (read_request) begin
      window_bank <= request_address[11];
      window_bin <= request_address[10:3];
      window_half <= request_address[2];
    end
  end

  // Control
  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      read_bank <= 1'b0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      clearing <= 1'b0;
      clear_address <= '0;
      read_waiting <= 1'b0;
      window_read <= 1'b0;
      window_return <= 1'b0;
    end else begin
      stage1_valid <= hit;
      stage2_valid <= stage1_valid;
      read_bank <= !read_bank;
      read_valid <= stage2_valid && !clearing;
      write_valid <= read_valid;
      if (clear) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (&clear_address) begin
          clearing <= 1'b0;
        end
      end
      if (read_request && !read_refused) begin
        read_waiting <= 1'b1;
      end else if (read_waiting && idle) begin
        read_waiting <= 1'b0;
      end
      window_read <= read_waiting && idle;
      window_return <= window_read;
    end
  end

  assign window_word = macro_read_data[window_bank];

  always_ff @(posedge clock) begin
    if (reset || axi_reset || (read_request && read_refused) || window_return) begin
      histogram_acknowledge <= histogram_request;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request && read_refused) begin
      histogram_error <= 1'b1;
      histogram_read_data <= '0;
    end else if (window_return) begin
      histogram_error <= 1'b0;
      histogram_read_data <= window_word[32*window_half +: 32];
    end
  end

  // Banks, handed to the memory test while it owns them
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        reading;
    logic        writing;
    logic [63:0] incremented;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign reading = read_valid && (read_bank == 1'(b));
    assign writing = write_valid && (write_bank == 1'(b));

    // Saturating counter of the hit's decision. The path runs from the macro
    // output back to its input within one cycle, so each bit toggles on the
    // AND of the bits below it rather than through an adder.
    for (genvar k = 0; k < 4; k++) begin : g_counter
      logic [COUNTER_WIDTH-1:0] count;
      logic [COUNTER_WIDTH-1:0] carry;
      logic                     increment;

      assign count = macro_read_data[b][COUNTER_WIDTH*k +: COUNTER_WIDTH];
      assign carry[0] = 1'b1;

      for (genvar i = 1; i < COUNTER_WIDTH; i++) begin : g_carry
        assign carry[i] = &count[i-1:0];
      end

      assign increment = write_counter[k] && !(&count);
      assign incremented[COUNTER_WIDTH*k +: COUNTER_WIDTH] = count ^ (carry & {COUNTER_WIDTH{increment}});
    end

    // The clear takes the pins from the hits, and the memory test from both
    assign chip_enable = test_owner ? test_chip_enable : clearing || reading || writing || (window_read && window_bank == 1'(b));
    assign write_enable = test_owner ? test_write : clearing || writing;
    assign address = test_owner ? test_address : clearing ? clear_address : writing ? write_bin : reading ? read_bin : window_bin;
    assign write_data = test_owner ? {64{test_pattern}} : clearing ? '0 : incremented;

    erft_sram_256x64 u_sram (
      .clock        (clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_read_data[b])
    );
  end

endmodule
