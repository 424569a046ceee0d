// Simulation model of the 256 x 128 SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Stuck bit for the bench's BIST fault run, off unless the run gives
  // +sram_fault=M:ADDRESS:BIT:VALUE. M counts the macros as FAIL[4:0] does,
  // so the capture macros are 0 to 2 and take their number from the
  // g_macro[m] in their instance name, which the netlists keep.
  logic         fault_on = 1'b0;
  logic [7:0]   fault_address = '0;
  logic [127:0] fault_mask = '0;
  logic [127:0] fault_value = '0;

  initial begin
    string setting;
    string name;
    string digit;
    int macro;
    int address;
    int position;
    int value;
    int own;
    own = -1;
    name = $sformatf("%m");
    for (int c = 0; c + 8 < name.len(); c++) begin
      if (name.substr(c, c + 7) == "g_macro[") begin
        digit = name.substr(c + 8, c + 8);
        own = digit.atoi();
      end
    end
    if ($value$plusargs("sram_fault=%s", setting)) begin
      if ($sscanf(setting, "%d:%d:%d:%d", macro, address, position, value) != 4) begin
        $error("+sram_fault=%s is not M:ADDRESS:BIT:VALUE", setting);
      end else if (macro == own) begin
        if (address < 0 || address > 255 || position < 0 || position > 127 || value < 0 || value > 1) begin
          $error("+sram_fault=%s is outside a 256 x 128 macro", setting);
        end else begin
          fault_on = 1'b1;
          fault_address = 8'(address);
          fault_mask[position] = 1'b1;
          fault_value[position] = 1'(value);
        end
      end
    end
  end

  // Read before write, output held while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (fault_on && addr_in == fault_address) begin
        rd_out <= (memory[addr_in] & ~fault_mask) | fault_value;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
