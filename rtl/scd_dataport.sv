// Data macro port

module scd_dataport #(
  parameter logic [2:0] SLOT = 3'd0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         eng_rd_valid,
  input  logic [2:0]   eng_rd_slot,
  input  logic [7:0]   eng_rd_addr,
  output logic         eng_rd_ready,
  output logic         eng_rd_data_valid,

  input  logic         ing_wr_valid,
  input  logic [2:0]   ing_wr_slot,
  input  logic [7:0]   ing_wr_addr,
  input  logic [255:0] ing_wr_data,
  output logic         ing_wr_ready,

  input  logic         egr_rd_valid,
  input  logic [2:0]   egr_rd_slot,
  input  logic [7:0]   egr_rd_addr,
  output logic         egr_rd_ready,
  output logic         egr_rd_data_valid,

  output logic [255:0] rd_data,

  input  logic         flip_valid,
  input  logic [7:0]   flip_tile,
  input  logic [7:0]   flip_bit,
  output logic         flip_ready,
  output logic         flip_busy,

  output logic         cnt_flip
);

  logic eng_hit;
  logic ing_hit;
  logic egr_hit;
  logic eng_grant;
  logic ing_grant;
  logic egr_grant;
  logic flip_grant;

  logic flip_pending;
  logic [7:0] flip_bit_held;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [255:0] ram_wdata_held;
  logic         ram_flip_write;
  logic [255:0] ram_wdata;
  logic [255:0] flip_mask;
  logic [255:0] ram_rdata;

  logic eng_read_at_macro;
  logic egr_read_at_macro;
  logic eng_read_returns;
  logic egr_read_returns;

  // decode requests for this macro
  assign eng_hit = eng_rd_valid && (eng_rd_slot == SLOT);
  assign ing_hit = ing_wr_valid && (ing_wr_slot == SLOT);
  assign egr_hit = egr_rd_valid && (egr_rd_slot == SLOT);

  // The cycle after a flip read is kept for its write-back, so nothing is
  // granted while a flip is pending.
  assign eng_grant = eng_hit && !flip_pending;
  assign ing_grant = ing_hit && !eng_hit && !flip_pending;
  assign egr_grant = egr_hit && !eng_hit && !ing_hit && !flip_pending;
  assign flip_grant = flip_valid && !eng_hit && !ing_hit && !egr_hit && !flip_pending;

  assign eng_rd_ready = eng_grant;
  assign ing_wr_ready = ing_grant;
  assign egr_rd_ready = egr_grant;
  assign flip_ready = flip_grant;

  // track the flip read-modify-write
  always_ff @(posedge clk) begin
    if (rst) begin
      flip_pending <= 1'b0;
    end else begin
      flip_pending <= flip_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_grant) begin
      flip_bit_held <= flip_bit;
    end
  end

  assign flip_busy = flip_pending || ram_flip_write;
  assign cnt_flip = ram_flip_write;

  // register the macro request
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_flip_write <= 1'b0;
      eng_read_at_macro <= 1'b0;
      egr_read_at_macro <= 1'b0;
    end else begin
      ram_ce <= eng_grant || ing_grant || egr_grant || flip_grant || flip_pending;
      ram_we <= ing_grant || flip_pending;
      ram_flip_write <= flip_pending;
      eng_read_at_macro <= eng_grant;
      egr_read_at_macro <= egr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_grant) begin
      ram_addr <= eng_rd_addr;
    end else if (ing_grant) begin
      ram_addr <= ing_wr_addr;
    end else if (egr_grant) begin
      ram_addr <= egr_rd_addr;
    end else if (flip_grant) begin
      ram_addr <= flip_tile;
    end
  end

  // Load the ingress tile every cycle with no enable, so the write bus ends
  // in a plain register and no grant fans out to its 256 bits.
  always_ff @(posedge clk) begin
    ram_wdata_held <= ing_wr_data;
  end

  // merge the flip into the old tile
  assign flip_mask = 256'd1 << flip_bit_held;
  assign ram_wdata = ram_flip_write ? (ram_rdata ^ flip_mask) : ram_wdata_held;

  scd_data_ram ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // register read data at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_read_returns <= 1'b0;
      egr_read_returns <= 1'b0;
    end else begin
      eng_read_returns <= eng_read_at_macro;
      egr_read_returns <= egr_read_at_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_rd_data_valid <= 1'b0;
      egr_rd_data_valid <= 1'b0;
    end else begin
      eng_rd_data_valid <= eng_read_returns;
      egr_rd_data_valid <= egr_read_returns;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_read_returns || egr_read_returns) begin
      rd_data <= ram_rdata;
    end
  end

endmodule
