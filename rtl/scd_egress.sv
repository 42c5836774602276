// Egress gearbox

module scd_egress (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 rel_valid,
  input  logic [2:0]           rel_slot,
  input  logic [1:0]           rel_mode,
  output logic                 egr_done,

  output logic                 egr_active,
  output logic [2:0]           egr_slot,
  output logic [8:0]           egr_tile_ptr,

  output logic                 egr_rd_valid,
  output logic [2:0]           egr_rd_slot,
  output logic [7:0]           egr_rd_addr,
  input  logic [5:0]           egr_rd_ready,
  input  logic [5:0]           egr_rd_data_valid,
  input  logic [5:0][255:0]    egr_rd_data,

  output logic [127:0]         egr_data,
  output logic                 egr_valid,
  input  logic                 egr_ready,

  output logic                 cnt_word_out
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = 4;

  logic [1:0] mode;
  logic read_granted;
  logic read_is_tail;
  logic read_is_last;
  logic [8:0] next_tile;
  logic [PTR_BITS-1:0] occupancy;
  logic [PTR_BITS:0] inflight;
  logic [5:0] booked;
  logic room_now;
  logic room_after_grant;

  logic [3:0][2:0] tag;
  logic [2:0] tag_write;
  logic [2:0] tag_read;
  logic [2:0] tag_head;
  logic [2:0] tag_next;
  logic [2:0] tile_tag;

  logic [255:0] tile_in;
  logic tile_in_valid;
  logic [255:0] tile;
  logic tile_valid;

  logic [63:0] tail_strong;
  logic [207:0] tail_weak;
  logic [135:0] tail_mixed;
  logic [255:0] chunk;
  logic [5:0] chunk_bytes;
  logic [3:0] residue_bytes;
  logic [127:0] residue;
  logic [5:0] total_bytes;
  logic [383:0] merged;
  logic [1:0] words;

  logic [DEPTH-1:0][127:0] fifo;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_next;
  logic fifo_has_word;
  logic load;
  logic word_toggle;
  logic word_toggle_seen;

  // accept a release
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_active <= 1'b0;
      egr_slot <= 3'd0;
      mode <= 2'd0;
      egr_done <= 1'b0;
    end else begin
      egr_done <= read_granted && read_is_last;
      if (rel_valid) begin
        egr_active <= 1'b1;
        egr_slot <= rel_slot;
        mode <= rel_mode;
      end else if (read_granted && read_is_last) begin
        egr_active <= 1'b0;
      end
    end
  end

  assign egr_rd_slot = egr_slot;
  assign egr_rd_addr = egr_tile_ptr[7:0];

  // step through the tiles, skipping tile column 15
  assign read_granted = egr_rd_valid && (|egr_rd_ready);
  assign read_is_tail = (egr_tile_ptr[3:0] == 4'd14);
  assign read_is_last = (egr_tile_ptr[7:0] == 8'd254);
  assign next_tile = egr_tile_ptr + (read_is_tail ? 9'd2 : 9'd1);

  // Book two words for every tile read, because the read data cannot be
  // stalled on its way back and a tile yields at most two words.
  assign occupancy = write_ptr - read_ptr;
  assign booked = 6'(occupancy) + 6'(inflight);
  assign room_now = (booked + 6'd2) <= 6'(DEPTH);
  assign room_after_grant = (booked + 6'd4) <= 6'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_tile_ptr <= 9'd0;
      egr_rd_valid <= 1'b0;
    end else if (rel_valid) begin
      egr_tile_ptr <= 9'd0;
      egr_rd_valid <= room_now;
    end else if (read_granted) begin
      egr_tile_ptr <= next_tile;
      egr_rd_valid <= !read_is_last && room_after_grant;
    end else if (egr_active && !egr_rd_valid) begin
      egr_rd_valid <= room_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else if (read_granted && !tile_valid) begin
      inflight <= inflight + 2;
    end else if (!read_granted && tile_valid) begin
      inflight <= inflight - 2;
    end
  end

  // queue the mode and tail flag of every tile in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 3'd0;
      tag_read <= 3'd0;
    end else begin
      if (read_granted) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tile_valid) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      tag[tag_write[1:0]] <= {mode, read_is_tail};
    end
  end

  assign tag_head = tag[tag_read[1:0]];
  assign tag_next = tag[2'(tag_read[1:0] + 2'd1)];

  // select the returning tile
  always_comb begin
    tile_in = '0;
    for (int s = 0; s < 6; s++) begin
      tile_in = tile_in | (egr_rd_data[s] & {256{egr_rd_data_valid[s]}});
    end
  end

  assign tile_in_valid = |egr_rd_data_valid;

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

  // Pick the tag of the arriving tile a cycle ahead, so the gearbox selects
  // and shifts from registers only.
  always_ff @(posedge clk) begin
    if (tile_in_valid) begin
      tile_tag <= tile_valid ? tag_next : tag_head;
    end
  end

  // drop the parity columns of tile column 14
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        tail_strong[4 * i + j] = tile[16 * i + j];
      end
      for (int j = 0; j < 13; j++) begin
        tail_weak[13 * i + j] = tile[16 * i + j];
      end
    end
    for (int i = 0; i < 16; i += 2) begin
      for (int j = 0; j < 4; j++) begin
        tail_mixed[17 * (i / 2) + j] = tile[16 * i + j];
      end
      for (int j = 0; j < 13; j++) begin
        tail_mixed[17 * (i / 2) + 4 + j] = tile[16 * (i + 1) + j];
      end
    end
  end

  always_comb begin
    if (!tile_tag[0]) begin
      chunk = tile;
      chunk_bytes = 6'd32;
    end else if (tile_tag[2:1] == scd_pkg::MODE_STRONG) begin
      chunk = 256'(tail_strong);
      chunk_bytes = 6'd8;
    end else if (tile_tag[2:1] == scd_pkg::MODE_WEAK) begin
      chunk = 256'(tail_weak);
      chunk_bytes = 6'd26;
    end else begin
      chunk = 256'(tail_mixed);
      chunk_bytes = 6'd17;
    end
  end

  // pack behind the residue; every length is a whole number of bytes
  assign merged = 384'(residue) | (384'(chunk) << {residue_bytes, 3'b000});
  assign total_bytes = 6'(residue_bytes) + chunk_bytes;
  assign words = total_bytes[5:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      residue_bytes <= 4'd0;
      residue <= '0;
    end else if (tile_valid) begin
      residue_bytes <= total_bytes[3:0];
      residue <= merged[128 * words +: 128];
    end
  end

  // write up to two words into the buffer
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (tile_valid) begin
      write_ptr <= write_ptr + PTR_BITS'(words);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid && (words != 2'd0)) begin
      fifo[write_ptr[PTR_BITS-2:0]] <= merged[127:0];
    end
    if (tile_valid && (words == 2'd2)) begin
      fifo[write_next[PTR_BITS-2:0]] <= merged[255:128];
    end
  end

  // The output register, its read pointer and the word toggle share one
  // load enable, and egr_ready reaches nothing else.
  assign load = egr_ready || !egr_valid;
  assign fifo_has_word = (read_ptr != write_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      read_ptr <= '0;
      word_toggle <= 1'b0;
    end else if (load) begin
      egr_valid <= fifo_has_word;
      read_ptr <= read_ptr + PTR_BITS'(fifo_has_word);
      word_toggle <= word_toggle ^ egr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      egr_data <= fifo[read_ptr[PTR_BITS-2:0]];
    end
  end

  // count words that left at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      word_toggle_seen <= 1'b0;
    end else begin
      word_toggle_seen <= word_toggle;
    end
  end

  assign cnt_word_out = word_toggle ^ word_toggle_seen;

  // check the release handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rel_valid && egr_active))
        else $error("release while the egress is still reading");
    end
  end

endmodule
