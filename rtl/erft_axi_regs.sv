// AXI4-Lite slave and register file
//
// The slave serves one transaction at a time. It raises READY for one cycle
// only after it has seen the registered VALID, and acts a cycle after that
// READY edge if the pin registers show VALID still high at it. A write
// waiting on either channel goes before a read. Accesses to the core domain
// flip a toggle and hold address and data until the core flips its
// acknowledge back, and the core reads all of these registers as timed paths,
// because axi_clk is core_clk divided by two with aligned edges.
//
// The toggles that start a coefficient access, a capture command and a
// histogram clear are not cleared by the AXI reset, and they flip even at the
// edge at which the reset takes effect, so that a write whose handshake
// completed just before that edge still acts (interface, "Resets"). The core
// reset sets them to 0, while the core logic ignores them.
module erft_axi_regs (
  input  logic        clock,
  input  logic        axi_reset,
  input  logic        axi_reset_request,
  input  logic        core_reset,
  input  logic        core_reset_request,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Settings
  output logic        adapt_enable,
  output logic        monitor_enable,
  output logic [5:0]  monitor_sample,
  output logic [3:0]  epoch_log2,
  output logic [3:0]  step_h,
  output logic [3:0]  step_l,
  output logic [7:0]  h_min,
  output logic [7:0]  h_max,

  // Requests to the core domain
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  output logic        coef_request,
  input  logic        coef_acknowledge,
  input  logic [31:0] coef_read_data,
  output logic        capture_request,
  input  logic        capture_acknowledge,
  input  logic [31:0] capture_read_data,
  input  logic        capture_error,
  output logic        histogram_request,
  input  logic        histogram_acknowledge,
  input  logic [31:0] histogram_read_data,
  input  logic        histogram_error,
  output logic        capture_command,
  output logic        histogram_command,

  // Core status
  input  logic        capture_armed,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        histogram_clearing
);

  localparam logic [31:0] ID_VALUE = 32'h4446_4531;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Register offsets, as word addresses
  localparam logic [3:0] ID_INDEX = 4'h0;
  localparam logic [3:0] CTRL_INDEX = 4'h1;
  localparam logic [3:0] EPOCH_INDEX = 4'h2;
  localparam logic [3:0] STEP_INDEX = 4'h3;
  localparam logic [3:0] TAP_LIMIT_INDEX = 4'h4;
  localparam logic [3:0] COEF_H_INDEX = 4'h5;
  localparam logic [3:0] COEF_L_INDEX = 4'h6;
  localparam logic [3:0] CAPTURE_INDEX = 4'h7;
  localparam logic [3:0] HISTOGRAM_INDEX = 4'h8;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    COMPLETE,
    WAIT_CORE,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    TARGET_COEF,
    TARGET_CAPTURE,
    TARGET_HISTOGRAM
  } target_t;

  // Pin registers
  logic        aw_valid;
  logic [15:2] aw_address;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_valid;
  logic [15:2] ar_address;

  always_ff @(posedge clock) begin
    aw_address <= s_axi_awaddr[15:2];
    w_data <= s_axi_wdata;
    w_strobe <= s_axi_wstrb;
    ar_address <= s_axi_araddr[15:2];
  end

  always_ff @(posedge clock) begin
    if (axi_reset) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axi_awvalid;
      w_valid <= s_axi_wvalid;
      ar_valid <= s_axi_arvalid;
    end
  end

  // Address decode
  state_t      state;
  target_t     target;
  logic        strobe_full;
  logic [3:0]  index;
  logic        register_hit;
  logic        capture_hit;
  logic        histogram_hit;
  logic        taken;

  assign index = request_address[5:2];
  assign register_hit = (request_address[15:6] == '0) && (index <= HISTOGRAM_INDEX);
  assign capture_hit = (request_address[15:12] >= 4'h1) && (request_address[15:12] <= 4'h4) && (request_address[5:4] != 2'b11);
  assign histogram_hit = request_address[15:12] == 4'h8;

  // VALID at the READY edge, from the pin registers
  assign taken = request_write ? aw_valid && w_valid : ar_valid;

  // Register read data
  logic [31:0] register_data;

  always_comb begin
    case (index)
      ID_INDEX: register_data = ID_VALUE;
      CTRL_INDEX: register_data = {18'b0, monitor_sample, 6'b0, monitor_enable, adapt_enable};
      EPOCH_INDEX: register_data = {28'b0, epoch_log2};
      STEP_INDEX: register_data = {20'b0, step_l, 4'b0, step_h};
      TAP_LIMIT_INDEX: register_data = {16'b0, h_max, h_min};
      CAPTURE_INDEX: register_data = {29'b0, capture_done, capture_busy, capture_armed};
      HISTOGRAM_INDEX: register_data = {31'b0, histogram_clearing};
      default: register_data = '0;
    endcase
  end

  // Core acknowledge
  logic        core_done;
  logic        core_error;
  logic [31:0] core_data;

  always_comb begin
    case (target)
      TARGET_COEF: begin
        core_done = coef_acknowledge == coef_request;
        core_error = 1'b0;
        core_data = coef_read_data;
      end
      TARGET_CAPTURE: begin
        core_done = capture_acknowledge == capture_request;
        core_error = capture_error;
        core_data = capture_read_data;
      end
      default: begin
        core_done = histogram_acknowledge == histogram_request;
        core_error = histogram_error;
        core_data = histogram_read_data;
      end
    endcase
  end

  // Toggles to the core logic, flipped in COMPLETE under the same conditions
  // as the actions above, whether or not the AXI reset acts at the same edge
  logic write_acts;
  logic coef_access;

  assign write_acts = state == COMPLETE && taken && request_write && register_hit && strobe_full && index != ID_INDEX;
  assign coef_access = state == COMPLETE && taken && register_hit && (index == COEF_H_INDEX || index == COEF_L_INDEX)
                       && (!request_write || (strobe_full && !adapt_enable));

  always_ff @(posedge clock) begin
    if (core_reset) begin
      coef_request <= 1'b0;
      capture_command <= 1'b0;
      histogram_command <= 1'b0;
    end else begin
      if (coef_access) begin
        coef_request <= !coef_request;
      end
      if (write_acts && index == CAPTURE_INDEX) begin
        capture_command <= !capture_command;
      end
      if (write_acts && index == HISTOGRAM_INDEX) begin
        histogram_command <= !histogram_command;
      end
    end
  end

  // Transaction control
  always_ff @(posedge clock) begin
    if (axi_reset) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      capture_request <= 1'b0;
      histogram_request <= 1'b0;
      adapt_enable <= 1'b0;
      monitor_enable <= 1'b0;
      monitor_sample <= '0;
      epoch_log2 <= 4'(erft_pkg::EPOCH_LOG2_RESET);
      step_h <= 4'd1;
      step_l <= 4'd1;
      h_min <= 8'h80;
      h_max <= 8'h7F;
    end else begin
      case (state)
        IDLE: begin
          if (!axi_reset_request && !core_reset && !core_reset_request) begin
            if (aw_valid && w_valid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              request_address <= aw_address;
              request_data <= w_data;
              request_write <= 1'b1;
              strobe_full <= &w_strobe;
              state <= ACCEPT;
            end else if (!aw_valid && !w_valid && ar_valid) begin
              s_axi_arready <= 1'b1;
              request_address <= ar_address;
              request_write <= 1'b0;
              state <= ACCEPT;
            end
          end
        end

        // READY for this cycle only
        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          state <= COMPLETE;
        end

        // A master drops VALID at once when it is reset, so a request whose
        // VALID was low at the READY edge is no transfer and does nothing.
        // Acting here rather than at that edge keeps each VALID pin a plain
        // register.
        COMPLETE: begin
          state <= RESPOND;
          if (!taken) begin
            state <= IDLE;
          end else if (request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= OKAY;
            if (!register_hit) begin
              s_axi_bresp <= (capture_hit || histogram_hit) ? SLVERR : DECERR;
            end else if (!strobe_full || index == ID_INDEX) begin
              s_axi_bresp <= SLVERR;
            end else begin
              case (index)
                CTRL_INDEX: begin
                  adapt_enable <= request_data[0];
                  monitor_enable <= request_data[1];
                  monitor_sample <= request_data[13:8];
                end
                EPOCH_INDEX: begin
                  epoch_log2 <= request_data[3:0];
                end
                STEP_INDEX: begin
                  step_h <= request_data[3:0];
                  step_l <= request_data[11:8];
                end
                TAP_LIMIT_INDEX: begin
                  h_min <= request_data[7:0];
                  h_max <= request_data[15:8];
                end
                COEF_H_INDEX, COEF_L_INDEX: begin
                  if (adapt_enable) begin
                    s_axi_bresp <= SLVERR;
                  end else begin
                    target <= TARGET_COEF;
                    s_axi_bvalid <= 1'b0;
                    state <= WAIT_CORE;
                  end
                end
                // CAPTURE and HISTOGRAM flip their toggles below
                default: ;
              endcase
            end
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= '0;
            if (capture_hit) begin
              capture_request <= !capture_request;
              target <= TARGET_CAPTURE;
              s_axi_rvalid <= 1'b0;
              state <= WAIT_CORE;
            end else if (histogram_hit) begin
              histogram_request <= !histogram_request;
              target <= TARGET_HISTOGRAM;
              s_axi_rvalid <= 1'b0;
              state <= WAIT_CORE;
            end else if (!register_hit) begin
              s_axi_rresp <= DECERR;
            end else if (index == COEF_H_INDEX || index == COEF_L_INDEX) begin
              target <= TARGET_COEF;
              s_axi_rvalid <= 1'b0;
              state <= WAIT_CORE;
            end else begin
              s_axi_rdata <= register_data;
            end
          end
        end

        // A core reset ends the access with SLVERR
        WAIT_CORE: begin
          if (core_reset || core_done) begin
            s_axi_bvalid <= request_write;
            s_axi_bresp <= (core_reset || core_error) ? SLVERR : OKAY;
            s_axi_rvalid <= !request_write;
            s_axi_rresp <= (core_reset || core_error) ? SLVERR : OKAY;
            s_axi_rdata <= (core_reset || core_error) ? '0 : core_data;
            state <= RESPOND;
          end
        end

        // BREADY and RREADY act in the cycle of the handshake, so they are
        // the only pins that pass a gate before their flop
        default: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
          end
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
