// Simulation model of the 256 x 64 SRAM macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import erft_model_counters_pkg::bank_enables;

  logic [63:0] memory [256];

  // Stuck bit for the bench's BIST fault run, off unless the run gives
  // +sram_fault=M:ADDRESS:BIT:VALUE. M counts the macros as FAIL[4:0] does,
  // so the histogram banks are 3 and 4 and take their number from the
  // g_bank[b] in their instance name, which the netlists keep.
  logic        fault_on = 1'b0;
  logic [7:0]  fault_address = '0;
  logic [63:0] fault_mask = '0;
  logic [63:0] fault_value = '0;
  int          bank = -1;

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
    for (int c = 0; c + 7 < name.len(); c++) begin
      if (name.substr(c, c + 6) == "g_bank[") begin
        digit = name.substr(c + 7, c + 7);
        bank = digit.atoi();
        own = 3 + bank;
      end
    end
    if ($value$plusargs("sram_fault=%s", setting)) begin
      if ($sscanf(setting, "%d:%d:%d:%d", macro, address, position, value) != 4) begin
        $error("+sram_fault=%s is not M:ADDRESS:BIT:VALUE", setting);
      end else if (macro == own) begin
        if (address < 0 || address > 255 || position < 0 || position > 63 || value < 0 || value > 1) begin
          $error("+sram_fault=%s is outside a 256 x 64 macro", setting);
        end else begin
          fault_on = 1'b1;
          fault_address = 8'(address);
          fault_mask[position] = 1'b1;
          fault_value[position] = 1'(value);
        end
      end
    end
  end

  // Chip-enable cycles of the bank, which the bench checks against the
  // clears, hits and window reads it made
  always @(posedge clk) begin
    if (ce_in && bank >= 0 && bank < 2) begin
      bank_enables[bank] = bank_enables[bank] + 1;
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
