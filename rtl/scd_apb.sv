// APB register slave

module scd_apb #(
  parameter int NUM_SLICES = 3
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [3:0]  cfg_address,
  output logic [2:0]  cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        status_in_reset,
  input  logic        status_flush_busy,
  input  logic        status_in_sync,
  input  logic [1:0]  status_mode
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4401;
  localparam logic [31:0] CAP_VALUE = {8'd0, 8'd12, 8'd6, 4'd5, 4'(NUM_SLICES)};

  // register word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CAP = 10'd1;
  localparam logic [9:0] WORD_CTRL = 10'd2;
  localparam logic [9:0] WORD_CMD = 10'd3;
  localparam logic [9:0] WORD_STATUS = 10'd4;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'd8;
  localparam logic [9:0] WORD_COUNTER_LAST = 10'd14;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic [9:0] word;
  logic is_id;
  logic is_cap;
  logic is_ctrl;
  logic is_cmd;
  logic is_status;
  logic is_counter;
  logic is_core;
  logic unmapped;
  logic bad_mode;
  logic needs_handshake;
  logic refuse;
  logic busy;
  logic start;
  logic [31:0] local_rdata;
  logic ack_seen;
  logic core_in_reset;
  logic flush_busy_seen;
  logic in_sync_seen;
  logic [1:0] mode_seen;
  logic [1:0] mode_previous;
  logic [1:0] mode_stable;

  // synchronize the core signals
  scd_sync #(
    .WIDTH(6)
  ) core_sync (
    .clk(pclk),
    .d({cfg_ack, status_in_reset, status_flush_busy, status_in_sync, status_mode}),
    .q({ack_seen, core_in_reset, flush_busy_seen, in_sync_seen, mode_seen})
  );

  // Take the two mode bits only after two equal samples, because they may
  // resolve in different cycles. The mode changes at most once a block.
  always_ff @(posedge pclk) begin
    mode_previous <= mode_seen;
    if (mode_seen == mode_previous) begin
      mode_stable <= mode_seen;
    end
  end

  // decode the address
  assign word = paddr[11:2];
  assign is_id = (word == WORD_ID);
  assign is_cap = (word == WORD_CAP);
  assign is_ctrl = (word == WORD_CTRL);
  assign is_cmd = (word == WORD_CMD);
  assign is_status = (word == WORD_STATUS);
  assign is_counter = (word >= WORD_COUNTER_FIRST) && (word <= WORD_COUNTER_LAST);
  assign is_core = is_ctrl || is_cmd || is_counter;
  assign unmapped = !(is_id || is_cap || is_status || is_core);

  // classify the access
  assign bad_mode = pwrite && is_ctrl && pstrb[0] && (pwdata[1:0] == 2'd3);
  assign refuse = unmapped || bad_mode || (is_core && core_in_reset);
  assign needs_handshake = pwrite ? ((is_ctrl || is_cmd) && pstrb[0]) : (is_ctrl || is_counter);
  assign busy = cfg_req || ack_seen;
  assign start = !prst && !busy && needs_handshake
               && ((state == IDLE && psel && !refuse) || (state == HOLD && !core_in_reset));

  // read the local registers
  always_comb begin
    local_rdata = '0;
    if (!pwrite && is_id) begin
      local_rdata = ID_VALUE;
    end
    if (!pwrite && is_cap) begin
      local_rdata = CAP_VALUE;
    end
    if (!pwrite && is_status) begin
      local_rdata = {26'd0, mode_stable, busy, in_sync_seen, flush_busy_seen, core_in_reset};
    end
  end

  // The request fields have no reset. They change only when both request
  // and acknowledge are low, so the core never samples them while they move.
  always_ff @(posedge pclk) begin
    if (start) begin
      cfg_write <= pwrite;
      cfg_address <= paddr[5:2];
      cfg_wdata <= pwdata[2:0];
    end
  end

  // Start a transfer on psel alone and ignore penable, so that an access
  // whose setup phase fell inside the APB reset is still answered.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        IDLE: begin
          if (psel) begin
            if (refuse) begin
              state <= RESPOND;
              pready <= 1'b1;
              pslverr <= 1'b1;
            end else if (!needs_handshake) begin
              state <= RESPOND;
              pready <= 1'b1;
              prdata <= local_rdata;
            end else if (busy) begin
              state <= HOLD;
            end else begin
              state <= WAIT;
              cfg_req <= 1'b1;
            end
          end
        end
        HOLD: begin
          if (core_in_reset) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (!busy) begin
            state <= WAIT;
            cfg_req <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_seen) begin
            state <= RESPOND;
            cfg_req <= 1'b0;
            pready <= 1'b1;
            prdata <= pwrite ? 32'd0 : cfg_rdata;
          end else if (core_in_reset) begin
            state <= RESPOND;
            cfg_req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
