// Capture buffer for 256 words of input samples
//
// After an arm and a trigger, the next 256 valid words of the tiles' forwarded
// samples are written into three 256x128 macros, word j at address j. The
// words travel west to the macros through two gated pipeline stages, with
// their address alongside. Busy stays set until the last word is written, and
// the AXI reads of the window are served only when it has cleared.
module erft_capture
  import erft_pkg::*;
(
  input  logic                                                clock,
  input  logic                                                reset,
  input  logic                                                axi_reset,
  input  logic                                                test_enable,

  // Tile samples
  input  logic [TILES-1:0][SAMPLES_PER_TILE*SAMPLE_WIDTH-1:0] capture_data,
  input  logic                                                capture_valid,

  // Register access
  input  logic                                                capture_command,
  input  logic                                                capture_request,
  input  logic [15:2]                                         request_address,
  input  logic [31:0]                                         request_data,
  output logic                                                capture_acknowledge,
  output logic [31:0]                                         capture_read_data,
  output logic                                                capture_error,
  output logic                                                armed,
  output logic                                                busy,
  output logic                                                done,

  // Memory test
  input  logic                                                test_owner,
  input  logic                                                test_chip_enable,
  input  logic                                                test_write,
  input  logic [7:0]                                          test_address,
  input  logic                                                test_pattern,
  output logic [2:0][127:0]                                   macro_read_data
);

  localparam int WORD_WIDTH = TILES * SAMPLES_PER_TILE * SAMPLE_WIDTH;

  // Commands
  logic command_seen;
  logic command;
  logic arm;
  logic trigger;

  always_ff @(posedge clock) begin
    command_seen <= capture_command;
  end

  // The AXI reset leaves the command toggle alone, so it is not read here
  assign command = (capture_command != command_seen) && !reset;
  assign arm = command && request_data[0];
  assign trigger = command && request_data[1] && (armed || request_data[0]) && !busy;

  // Word intake
  logic       taking;
  logic [7:0] word_count;
  logic       take;

  assign take = capture_valid && taking;

  // Stage 1
  logic                  stage1_clock;
  logic [WORD_WIDTH-1:0] stage1_data;
  logic [7:0]            stage1_address;
  logic                  stage1_last;
  logic                  stage1_valid;

  erft_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= capture_data;
    stage1_address <= word_count;
    stage1_last <= &word_count;
  end

  // Stage 2, next to the macros
  logic                  stage2_clock;
  logic [WORD_WIDTH-1:0] stage2_data;
  logic [7:0]            stage2_address;
  logic                  stage2_last;
  logic                  stage2_valid;

  erft_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
    stage2_address <= stage1_address;
    stage2_last <= stage1_last;
  end

  // Engine state
  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      taking <= 1'b0;
      word_count <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      if (take) begin
        word_count <= word_count + 8'd1;
        if (&word_count) begin
          taking <= 1'b0;
        end
      end
      if (arm) begin
        armed <= 1'b1;
        done <= 1'b0;
      end
      if (trigger) begin
        busy <= 1'b1;
        taking <= 1'b1;
        word_count <= '0;
      end

      // A command in the cycle of the last write acts wholly before the end.
      // Its trigger is refused as busy, and the end then clears its arm.
      if (stage2_valid && stage2_last) begin
        busy <= 1'b0;
        done <= 1'b1;
        armed <= 1'b0;
      end
    end
  end

  // Window reads
  logic         request_seen;
  logic         read_request;
  logic         read_refused;
  logic         read_valid;
  logic [2:0]   read_macro;
  logic [7:0]   read_address;
  logic         read_return;
  logic [3:0]   read_lane;
  logic [127:0] read_word;

  always_ff @(posedge clock) begin
    request_seen <= capture_request;
  end

  assign read_request = (capture_request != request_seen) && !axi_reset && !reset;
  assign read_refused = busy || test_owner;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_valid <= read_request && !read_refused;
      read_return <= read_valid;
    end
  end

  // Word j from the window offset, lane l selects 32 bits
  always_ff @(posedge clock) begin
    if (read_request) begin
      read_address <= {request_address[13:12] - 2'd1, request_address[11:6]};
      read_lane <= request_address[5:2];
      for (int m = 0; m < 3; m++) begin
        read_macro[m] <= request_address[5:4] == 2'(m);
      end
    end
  end

  assign read_word = macro_read_data[read_lane[3:2]];

  always_ff @(posedge clock) begin
    if (reset || axi_reset || (read_request && read_refused) || read_return) begin
      capture_acknowledge <= capture_request;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request && read_refused) begin
      capture_error <= 1'b1;
      capture_read_data <= '0;
    end else if (read_return) begin
      capture_error <= 1'b0;
      capture_read_data <= read_word[32*read_lane[1:0] +: 32];
    end
  end

  // Macros, handed to the memory test while it owns them
  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign chip_enable = test_owner ? test_chip_enable : stage2_valid || (read_valid && read_macro[m]);
    assign write_enable = test_owner ? test_write : stage2_valid;
    assign address = test_owner ? test_address : stage2_valid ? stage2_address : read_address;
    assign write_data = test_owner ? {128{test_pattern}} : stage2_data[128*m +: 128];

    erft_sram_256x128 u_sram (
      .clock        (clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_read_data[m])
    );
  end

endmodule
