// Column syndrome engine

module scd_colsyn (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 eng_start,
  input  logic [2:0]           eng_src_slot,
  input  logic [2:0]           eng_dst_slot,
  output logic                 eng_done,
  output logic [2:0]           eng_pass_slot,
  output logic [4:0]           eng_groups_done,

  output logic                 eng_rd_valid,
  output logic [2:0]           eng_rd_slot,
  output logic [7:0]           eng_rd_addr,
  input  logic [5:0]           eng_rd_ready,
  input  logic [5:0]           eng_rd_data_valid,
  input  logic [5:0][255:0]    eng_rd_data,

  output logic                 eng_wr_valid,
  output logic [2:0]           eng_wr_slot,
  output logic [4:0]           eng_wr_octet,
  output logic [3:0][63:0]     eng_wr_data,
  input  logic                 eng_wr_ready
);

  logic busy;
  logic [8:0] read_count;
  logic read_granted;
  logic read_is_last;
  logic next_is_last;
  logic hold_busy;
  logic last_in_flight;

  logic [255:0] tile_in;
  logic tile_in_valid;
  logic [255:0] tile;
  logic tile_valid;
  logic [7:0] tile_count;
  logic tile_first;
  logic tile_last;

  logic [15:0][15:0] column_bits;
  logic [15:0][27:0] acc_in;
  logic [15:0][27:0] acc_next;
  logic [15:0][27:0] acc;

  logic [15:0][27:0] hold;
  logic [3:0] hold_group;
  logic pending_low;
  logic pending_high;
  logic write_accepted;
  logic high_half;

  // run one pass
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      eng_pass_slot <= 3'd0;
      eng_rd_slot <= 3'd0;
    end else if (eng_start) begin
      busy <= 1'b1;
      eng_pass_slot <= eng_dst_slot;
      eng_rd_slot <= eng_src_slot;
    end else if (eng_done) begin
      busy <= 1'b0;
    end
  end

  assign eng_wr_slot = eng_pass_slot;

  // issue tile reads by tile columns
  assign read_granted = eng_rd_valid && (|eng_rd_ready);
  assign read_is_last = (read_count[3:0] == 4'd15);
  assign next_is_last = (read_count[3:0] == 4'd14);

  // The read that completes a column group waits until the hold register
  // is free, because the read data cannot be stalled on its way back.
  assign hold_busy = pending_low || pending_high || last_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 9'd0;
      eng_rd_valid <= 1'b0;
    end else if (eng_start) begin
      read_count <= 9'd0;
      eng_rd_valid <= 1'b1;
    end else if (read_granted) begin
      read_count <= read_count + 9'd1;
      eng_rd_valid <= (read_count != 9'd255) && (!next_is_last || !hold_busy);
    end else if (busy && !read_count[8] && !eng_rd_valid) begin
      eng_rd_valid <= !read_is_last || !hold_busy;
    end
  end

  assign eng_rd_addr = {read_count[3:0], read_count[7:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_in_flight <= 1'b0;
    end else if (read_granted && read_is_last) begin
      last_in_flight <= 1'b1;
    end else if (tile_valid && tile_last) begin
      last_in_flight <= 1'b0;
    end
  end

  // select the returning tile
  always_comb begin
    tile_in = '0;
    for (int s = 0; s < 6; s++) begin
      tile_in = tile_in | (eng_rd_data[s] & {256{eng_rd_data_valid[s]}});
    end
  end

  assign tile_in_valid = |eng_rd_data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= tile_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_in_valid) begin
      tile <= tile_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || eng_start) begin
      tile_count <= 8'd0;
    end else if (tile_valid) begin
      tile_count <= tile_count + 8'd1;
    end
  end

  assign tile_first = (tile_count[3:0] == 4'd0);
  assign tile_last = (tile_count[3:0] == 4'd15);

  // accumulate the 16 column syndromes of a tile column
  for (genvar j = 0; j < 16; j++) begin : g_column
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign column_bits[j][i] = tile[16 * i + j];
    end

    assign acc_in[j] = tile_first ? 28'd0 : acc[j];

    scd_syndrome_step #(
      .EXPONENT(270)
    ) step (
      .acc_in(acc_in[j]),
      .bits(column_bits[j]),
      .acc_out(acc_next[j])
    );
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      acc <= acc_next;
    end
  end

  // hold a finished group for its two octet writes
  always_ff @(posedge clk) begin
    if (tile_valid && tile_last) begin
      hold <= acc_next;
      hold_group <= tile_count[7:4];
    end
  end

  assign write_accepted = eng_wr_valid && eng_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_low <= 1'b0;
      pending_high <= 1'b0;
    end else if (tile_valid && tile_last) begin
      pending_low <= 1'b1;
      pending_high <= 1'b1;
    end else if (write_accepted && pending_low) begin
      pending_low <= 1'b0;
    end else if (write_accepted) begin
      pending_high <= 1'b0;
    end
  end

  // format the octet: bank b, half h holds row 8 * high_half + 4 * h + b
  assign eng_wr_valid = pending_low || pending_high;
  assign high_half = !pending_low;
  assign eng_wr_octet = {hold_group, high_half};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign eng_wr_data[b][32 * h +: 32] = {4'd0, hold[{high_half, 1'(h), 2'(b)}]};
    end
  end

  // count the groups written
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_groups_done <= 5'd16;
      eng_done <= 1'b0;
    end else if (eng_start) begin
      eng_groups_done <= 5'd0;
      eng_done <= 1'b0;
    end else begin
      eng_done <= write_accepted && !pending_low && (hold_group == 4'd15);
      if (write_accepted && !pending_low) begin
        eng_groups_done <= eng_groups_done + 5'd1;
      end
    end
  end

  // check the pass handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(eng_start && busy))
        else $error("engine started while a pass is running");
    end
  end

endmodule
