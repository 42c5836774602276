// Core side of the configuration handshake

module scd_cfg_sync (
  input  logic            clk,
  input  logic            rst,
  input  logic            cfg_req,
  input  logic            cfg_write,
  input  logic [3:0]      cfg_address,
  input  logic [2:0]      cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,
  output logic [1:0]      cfg_mode,
  output logic            cfg_flush_pulse,
  output logic            counter_clear,
  output logic            counter_snapshot,
  input  logic [6:0][31:0] snapshot_value,
  input  logic            flush_busy,
  input  logic            in_sync,
  input  logic            ing_blk_start,
  input  logic [1:0]      ing_blk_mode,
  output logic            status_in_reset,
  output logic            status_flush_busy,
  output logic            status_in_sync,
  output logic [1:0]      status_mode
);

  localparam logic [3:0] ADDRESS_CTRL = 4'd2;
  localparam logic [3:0] ADDRESS_CMD = 4'd3;

  logic req_seen;
  logic execute;
  logic write_ctrl;
  logic write_cmd;
  logic read;
  logic flush_request;
  logic [31:0] read_value;
  logic [1:0] flush_hold;

  // synchronize the request
  scd_sync #(
    .WIDTH(1)
  ) req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(req_seen)
  );

  // Decode the request once per handshake. Nothing executes in reset,
  // because the read data register has no reset to hold it.
  assign execute = req_seen && !cfg_ack && !rst;
  assign write_ctrl = execute && cfg_write && (cfg_address == ADDRESS_CTRL);
  assign write_cmd = execute && cfg_write && (cfg_address == ADDRESS_CMD);
  assign read = execute && !cfg_write;
  assign flush_request = write_cmd && cfg_wdata[0];

  // select the read data
  always_comb begin
    read_value = '0;
    if (cfg_address == ADDRESS_CTRL) begin
      read_value = {30'd0, cfg_mode};
    end else if (cfg_address[3] && (cfg_address[2:0] != 3'd7)) begin
      read_value = snapshot_value[cfg_address[2:0]];
    end
  end

  // answer the request and apply it
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_mode <= 2'd0;
      cfg_flush_pulse <= 1'b0;
      counter_clear <= 1'b0;
      counter_snapshot <= 1'b0;
    end else begin
      if (execute) begin
        cfg_ack <= 1'b1;
      end else if (!req_seen) begin
        cfg_ack <= 1'b0;
      end
      if (write_ctrl) begin
        cfg_mode <= cfg_wdata[1:0];
      end
      cfg_flush_pulse <= flush_request;
      counter_snapshot <= write_cmd && cfg_wdata[1];
      counter_clear <= write_cmd && cfg_wdata[2];
    end
  end

  // The read data has no reset, so that a core reset cannot change it while
  // the APB side samples it after the acknowledge.
  always_ff @(posedge clk) begin
    if (read) begin
      cfg_rdata <= read_value;
    end
  end

  // Hold the flush status for three cycles after the request, so that it
  // reads busy until the scheduler reports the flush itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_hold <= 2'd0;
    end else if (flush_request) begin
      flush_hold <= 2'd3;
    end else if (flush_hold != 2'd0) begin
      flush_hold <= flush_hold - 2'd1;
    end
  end

  // register the status for the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      status_in_reset <= 1'b1;
      status_flush_busy <= 1'b0;
      status_in_sync <= 1'b0;
      status_mode <= 2'd0;
    end else begin
      status_in_reset <= 1'b0;
      status_flush_busy <= flush_busy || flush_request || (flush_hold != 2'd0);
      status_in_sync <= in_sync;
      if (ing_blk_start) begin
        status_mode <= ing_blk_mode;
      end
    end
  end

endmodule
