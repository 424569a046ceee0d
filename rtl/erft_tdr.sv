// Test data register for the memory test
//
// The 8-bit register is clocked by TCK and acts on the TAP's strobes while
// tdr_sel is high. START crosses to the core clock through a synchronizer,
// and both are cleared asynchronously by the TDR reset, because TCK may be
// stopped while the TAP holds its reset. DONE crosses back the same way.
// DONE, PASS and FAIL are captured only while START and the synchronized DONE
// are both set, because the engine holds its result until it sees START fall.
module erft_tdr (
  input  logic       test_clock,
  input  logic       core_clock,
  input  logic       tdr_reset_n,

  // TAP
  input  logic       select,
  input  logic       capture,
  input  logic       shift,
  input  logic       update,
  input  logic       data_in,
  output logic       data_out,

  // Memory test, core domain
  output logic       bist_start,
  input  logic       bist_done,
  input  logic       bist_pass,
  input  logic [4:0] bist_fail
);

  logic       reset_n;
  logic       start;
  logic       done;
  logic       result_valid;
  logic [7:0] shift_register;

  erft_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clock       (test_clock),
    .reset_in_n  (tdr_reset_n),
    .reset_out_n (reset_n)
  );

  // START, kept off the scan chains
  always_ff @(posedge test_clock or negedge reset_n) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else if (select && update) begin
      start <= shift_register[0];
    end
  end

  // The clear is released on TCK while START is still 0, so the core-side
  // flops see no recovery hazard
  erft_sync u_start_sync (
    .clock    (core_clock),
    .clear_n  (reset_n),
    .data_in  (start),
    .data_out (bist_start)
  );

  erft_sync u_done_sync (
    .clock    (test_clock),
    .clear_n  (reset_n),
    .data_in  (bist_done),
    .data_out (done)
  );

  // The engine clears its result about three core_clk cycles after START
  // falls or a core reset, while the synchronized DONE still reads 1 for two
  // more TCK edges. The result is therefore qualified by START on this side,
  // and by the result itself, which after a finished run holds PASS or a FAIL
  // bit and is all zero once a core reset has cleared it.
  assign result_valid = start && done && (bist_pass || (|bist_fail));

  // Shift register
  always_ff @(posedge test_clock) begin
    if (!reset_n) begin
      shift_register <= '0;
    end else if (select && capture) begin
      shift_register <= {bist_fail & {5{result_valid}}, bist_pass & result_valid, result_valid, start};
    end else if (select && shift) begin
      shift_register <= {data_in, shift_register[7:1]};
    end
  end

  assign data_out = shift_register[0];

endmodule
