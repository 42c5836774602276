// Ingress

module scd_ingress (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [127:0]         ing_data,
  input  logic                 ing_valid,
  input  logic                 ing_sync,
  output logic                 ing_credit,

  input  logic [1:0]           cfg_mode,

  output logic                 ing_blk_start,
  output logic                 ing_blk_pair_ok,
  output logic [1:0]           ing_blk_mode,
  output logic                 ing_blk_done,
  output logic                 ing_abort,
  input  logic [2:0]           ing_slot,
  input  logic                 ing_slot_valid,
  output logic                 ing_next_req,
  output logic                 ing_next_pair_ok,
  input  logic                 ing_next_grant,
  input  logic                 ing_hold,
  input  logic                 ing_flush_wait,

  output logic                 ing_wr_valid,
  output logic [2:0]           ing_wr_slot,
  output logic [7:0]           ing_wr_addr,
  output logic [255:0]         ing_wr_data,
  input  logic [5:0]           ing_wr_ready,

  input  logic [2:0]           eng_pass_slot,
  input  logic [4:0]           eng_groups_done,

  input  logic                 egr_active,
  input  logic [2:0]           egr_slot,
  input  logic [8:0]           egr_tile_ptr,

  output logic                 ing_rmw_valid,
  output logic [2:0]           ing_rmw_slot,
  output logic [4:0]           ing_rmw_octet,
  output logic [3:0][63:0]     ing_rmw_delta,
  output logic [3:0][63:0]     ing_rmw_mask,
  input  logic                 ing_rmw_ready,

  output logic                 cnt_block_in,
  output logic                 cnt_overflow,
  output logic                 cnt_framing,
  output logic                 in_sync
);

  localparam int CREDIT_START_DELAY = 16;
  localparam int BUFFER_BEATS = 8;
  localparam int LINE_IDLE_CYCLES = 256;

  // pin registers
  logic [127:0] pin_data;
  logic pin_valid;
  logic pin_sync;

  // credit buffer
  logic [BUFFER_BEATS-1:0][128:0] buffer;
  logic [3:0] buffer_write;
  logic [3:0] buffer_read;
  logic [3:0] buffer_count;
  logic buffer_full;
  logic buffer_empty;
  logic [128:0] head_entry;
  logic [127:0] head_data;
  logic head_sync;
  logic push;
  logic head_sync_next;
  logic second_sync;

  // credits
  logic [4:0] start_count;
  logic credits_started;
  logic [4:0] credits_owed;
  logic credit_issue;

  // beat control
  logic block_active;
  logic [8:0] beat_index;
  logic chain_ok;
  logic slot_available;
  logic grant_pending;
  logic slot_valid_seen;
  logic [2:0] slot_seen;
  logic slot_open;
  logic [2:0] block_slot;
  logic may_start;
  logic space_ok;
  logic pop;
  logic take_beat;
  logic start_block;
  logic framing_mid_block;
  logic framing_lost;
  logic flush_abandon;
  logic abandon;
  logic [$clog2(LINE_IDLE_CYCLES)-1:0] idle_count;
  logic line_idle;
  logic last_beat;
  logic [128:0] second_entry;
  logic [128:0] third_entry;
  logic early_request;

  // beat stage
  logic beat_valid;
  logic [127:0] beat_data;
  logic [8:0] beat_index_held;
  logic [3:0] beat_chunk;
  logic beat_first_chunk;

  // tile assembly and write queue
  logic [127:0] tile_low;
  logic [1:0] queue_count;
  logic [1:0][255:0] queue_data;
  logic [1:0][7:0] queue_addr;
  logic [1:0][2:0] queue_slot;
  logic [1:0] queue_last;
  logic queue_push;
  logic queue_pop;
  logic [255:0] push_data;
  logic queue_read;
  logic queue_write;
  logic [1:0] queue_clear;
  logic [1:0] queue_clear_next;
  logic engine_clear_low;
  logic engine_clear_high;

  // registered views of the engine and the egress
  logic [2:0] pass_slot_seen;
  logic [4:0] groups_done_seen;
  logic egr_active_seen;
  logic [2:0] egr_slot_seen;
  logic [8:0] egr_tile_ptr_seen;

  // row syndromes
  logic parity_column;
  logic [7:0][15:0] row_bits;
  logic [7:0][27:0] acc_in;
  logic [7:0][27:0] acc_next;
  logic [7:0][27:0] acc_recent;
  logic [7:0][27:0] acc_older;

  // read-modify-write holds
  logic [7:0][27:0] hold_low;
  logic [7:0][27:0] hold_high;
  logic pending_low;
  logic pending_high;
  logic [3:0] hold_low_row;
  logic [3:0] hold_high_row;
  logic [2:0] hold_low_slot;
  logic [2:0] hold_high_slot;
  logic [1:0] hold_low_mode;
  logic [1:0] hold_high_mode;
  logic select_high;
  logic [7:0][27:0] rmw_rows;
  logic [1:0] rmw_mode;
  logic rmw_accepted;

  // block completion
  logic last_tile_written;
  logic last_rmw_done;

  // capture the pins with no logic in front
  always_ff @(posedge clk) begin
    pin_data <= ing_data;
    pin_valid <= ing_valid;
    pin_sync <= ing_sync;
  end

  // fill the credit buffer; a beat that finds it full is dropped
  assign buffer_full = buffer_count[3];
  assign push = pin_valid && !buffer_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 4'd0;
      buffer_count <= 4'd0;
      buffer_empty <= 1'b1;
      cnt_overflow <= 1'b0;
    end else begin
      cnt_overflow <= pin_valid && buffer_full;
      if (push) begin
        buffer_write <= buffer_write + 4'd1;
      end
      buffer_count <= buffer_count + 4'(push) - 4'(pop);
      buffer_empty <= (buffer_count + 4'(push) - 4'(pop)) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[buffer_write[2:0]] <= {pin_sync, pin_data};
    end
  end

  assign head_entry = buffer[buffer_read[2:0]];
  assign head_data = head_entry[127:0];

  // Keep the sync flag of the head in a register, forwarding a beat that is
  // written into the next head entry, to keep the buffer index off the pop
  // decision.
  assign second_sync = (buffer_count == 4'd1) ? pin_sync : second_entry[128];

  always_comb begin
    if (pop) begin
      head_sync_next = second_sync;
    end else if (buffer_empty) begin
      head_sync_next = pin_sync;
    end else begin
      head_sync_next = head_sync;
    end
  end

  always_ff @(posedge clk) begin
    head_sync <= head_sync_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= 4'd0;
    end else if (pop) begin
      buffer_read <= buffer_read + 4'd1;
    end
  end

  // return credits after the start delay, one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= 5'd0;
    end else if (!credits_started) begin
      start_count <= start_count + 5'd1;
    end
  end

  assign credits_started = (start_count == 5'(CREDIT_START_DELAY - 1));
  assign credit_issue = credits_started && (credits_owed != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 5'(BUFFER_BEATS);
      ing_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 5'(pop) - 5'(credit_issue);
      ing_credit <= credit_issue;
    end
  end

  // watch the slot from the scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_seen <= 1'b0;
    end else begin
      slot_valid_seen <= ing_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_seen <= ing_slot;
  end

  // The first tile write of a block comes three cycles after its first beat,
  // by which time the egress status of a slot released before that beat is
  // visible here.
  assign slot_open = slot_available && slot_valid_seen;
  assign may_start = slot_open && !ing_hold;

  // decide what the head beat does
  always_comb begin
    space_ok = 1'b1;
    if (beat_index[0] && (queue_count == 2'd2)) begin
      space_ok = 1'b0;
    end
    if (ing_blk_pair_ok && (beat_index[4:0] == 5'd30) && pending_low) begin
      space_ok = 1'b0;
    end
    if (ing_blk_pair_ok && (beat_index[4:0] == 5'd31) && pending_high) begin
      space_ok = 1'b0;
    end
  end

  assign framing_mid_block = !buffer_empty && block_active && head_sync;

  // count cycles without a beat at the pins
  always_ff @(posedge clk) begin
    if (rst || pin_valid) begin
      idle_count <= '0;
    end else if (!line_idle) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign line_idle = (idle_count == '1);

  // A flush that waits for a block whose line has stopped abandons that block,
  // as a framing error would, so that the complete blocks before it can leave.
  assign flush_abandon = ing_flush_wait && block_active && buffer_empty && line_idle;
  assign abandon = framing_mid_block || flush_abandon;
  assign framing_lost = !buffer_empty && !block_active && in_sync && !head_sync && may_start;
  assign start_block = !buffer_empty && !block_active && head_sync && may_start;
  assign take_beat = (!buffer_empty && block_active && !head_sync && space_ok) || start_block;
  assign pop = take_beat || framing_lost || (!buffer_empty && !in_sync && !head_sync && !ing_hold);
  assign last_beat = take_beat && (beat_index == 9'd511);

  // Ask for the next slot two beats early when the last two beats are
  // already in the buffer without sync, so that a registered grant can meet
  // the last beat and the next block follows with no gap. The block can then
  // no longer abort.
  assign second_entry = buffer[buffer_read[2:0] + 3'd1];
  assign third_entry = buffer[buffer_read[2:0] + 3'd2];
  assign early_request = take_beat && (beat_index == 9'd509) && (buffer_count >= 4'd3)
                         && !second_entry[128] && !third_entry[128];

  // track block position and sync
  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      beat_index <= 9'd0;
      in_sync <= 1'b0;
      chain_ok <= 1'b0;
      slot_available <= 1'b1;
      grant_pending <= 1'b0;
      ing_next_req <= 1'b0;
    end else begin
      if (abandon || framing_lost) begin
        chain_ok <= 1'b0;
      end else if (early_request || last_beat) begin
        chain_ok <= 1'b1;
      end else if (!block_active && ing_hold) begin
        chain_ok <= 1'b0;
      end

      if (framing_lost) begin
        in_sync <= 1'b0;
      end else if (start_block) begin
        in_sync <= 1'b1;
      end

      if (abandon) begin
        block_active <= 1'b0;
        beat_index <= 9'd0;
      end else if (last_beat) begin
        block_active <= 1'b0;
        beat_index <= 9'd0;
      end else if (take_beat) begin
        block_active <= 1'b1;
        beat_index <= beat_index + 9'd1;
      end

      // a grant that meets a running block is kept for its end
      if (last_beat) begin
        slot_available <= grant_pending || ing_next_grant;
        grant_pending <= 1'b0;
      end else if (ing_next_grant && block_active) begin
        grant_pending <= 1'b1;
      end else if (ing_next_grant) begin
        slot_available <= 1'b1;
      end

      if (ing_next_grant) begin
        ing_next_req <= 1'b0;
      end else if (early_request || (last_beat && !grant_pending)) begin
        ing_next_req <= 1'b1;
      end
    end
  end

  assign ing_next_pair_ok = chain_ok;

  // report block starts, aborts and framing errors
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_blk_start <= 1'b0;
      ing_blk_pair_ok <= 1'b0;
      ing_blk_mode <= 2'd0;
      ing_abort <= 1'b0;
      cnt_framing <= 1'b0;
      block_slot <= 3'd0;
    end else begin
      ing_blk_start <= start_block;
      ing_abort <= abandon;
      cnt_framing <= framing_mid_block || framing_lost;
      if (start_block) begin
        ing_blk_pair_ok <= chain_ok;
        ing_blk_mode <= cfg_mode;
        block_slot <= slot_seen;
      end
    end
  end

  // register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      beat_data <= head_data;
      beat_index_held <= beat_index;
    end
  end

  assign beat_chunk = beat_index_held[4:1];
  assign beat_first_chunk = (beat_chunk == 4'd0);

  // assemble tiles from beat pairs
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index_held[0]) begin
      tile_low <= beat_data;
    end
  end

  assign push_data = {beat_data, tile_low};
  assign queue_push = beat_valid && beat_index_held[0];

  // Check the egress interlock of each entry a cycle ahead, so the write
  // request leaves from registers.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_comb begin
      if (queue_push && (queue_write == 1'(e))) begin
        queue_clear_next[e] = !(egr_active_seen && (egr_slot_seen == block_slot))
                              || (9'(beat_index_held[8:1]) < egr_tile_ptr_seen);
      end else begin
        queue_clear_next[e] = !(egr_active_seen && (egr_slot_seen == queue_slot[e]))
                              || (9'(queue_addr[e]) < egr_tile_ptr_seen);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_clear <= queue_clear_next;
  end

  assign ing_wr_valid = (queue_count != 2'd0) && queue_clear[queue_read];
  assign ing_wr_slot = queue_slot[queue_read];
  assign ing_wr_addr = queue_addr[queue_read];
  assign ing_wr_data = queue_data[queue_read];
  assign queue_pop = ing_wr_valid && (|ing_wr_ready);

  // A pop moves only the read pointer, to keep the grant off the tile
  // registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      if (queue_push) begin
        queue_write <= !queue_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= push_data;
      queue_addr[queue_write] <= beat_index_held[8:1];
      queue_slot[queue_write] <= block_slot;
      queue_last[queue_write] <= (beat_index_held == 9'd511);
    end
  end

  // register the engine and egress status
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_slot_seen <= 3'd0;
      groups_done_seen <= 5'd16;
      egr_active_seen <= 1'b0;
      egr_slot_seen <= 3'd0;
      egr_tile_ptr_seen <= 9'd0;
    end else begin
      pass_slot_seen <= eng_pass_slot;
      groups_done_seen <= eng_groups_done;
      egr_active_seen <= egr_active;
      egr_slot_seen <= egr_slot;
      egr_tile_ptr_seen <= egr_tile_ptr;
    end
  end

  // accumulate the row syndromes of positions 256 to 511
  assign parity_column = (beat_chunk == 4'd15);

  for (genvar i = 0; i < 8; i++) begin : g_row
    // Column 255 is the overall parity bit, so it adds to P only.
    assign row_bits[i] = {beat_data[16 * i + 15] && !parity_column, beat_data[16 * i +: 15]};
    assign acc_in[i][26:0] = beat_first_chunk ? 27'd0 : acc_older[i][26:0];
    assign acc_in[i][27] = (!beat_first_chunk && acc_older[i][27]) ^ (beat_data[16 * i + 15] && parity_column);

    scd_syndrome_step #(
      .EXPONENT(14)
    ) step (
      .acc_in(acc_in[i]),
      .bits(row_bits[i]),
      .acc_out(acc_next[i])
    );
  end

  // Beats alternate between rows 0..7 and rows 8..15 of the tile row, so
  // the sum for this beat's rows is the older of the two registers.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      acc_older <= acc_recent;
      acc_recent <= acc_next;
    end
  end

  // hold each finished octet until its rows may be updated
  always_ff @(posedge clk) begin
    if (beat_valid && (beat_index_held[4:0] == 5'd30)) begin
      hold_low <= acc_next;
      hold_low_row <= beat_index_held[8:5];
      hold_low_slot <= block_slot;
      hold_low_mode <= ing_blk_mode;
    end
    if (beat_valid && (beat_index_held[4:0] == 5'd31)) begin
      hold_high <= acc_next;
      hold_high_row <= beat_index_held[8:5];
      hold_high_slot <= block_slot;
      hold_high_mode <= ing_blk_mode;
    end
  end

  // The rows of a tile row may be updated once the engine has written them,
  // or when the last pass went to another slot.
  assign engine_clear_low = (pass_slot_seen != hold_low_slot) || (groups_done_seen > 5'(hold_low_row));
  assign engine_clear_high = (pass_slot_seen != hold_high_slot) || (groups_done_seen > 5'(hold_high_row));

  assign select_high = !pending_low;
  assign rmw_accepted = ing_rmw_valid && ing_rmw_ready;

  // An abort drops the updates of the abandoned block only; those of the
  // block before it may still be waiting for a bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_low <= 1'b0;
      pending_high <= 1'b0;
    end else begin
      if (beat_valid && ing_blk_pair_ok && !abandon && (beat_index_held[4:0] == 5'd30)) begin
        pending_low <= 1'b1;
      end else if (abandon && (hold_low_slot == block_slot)) begin
        pending_low <= 1'b0;
      end else if (rmw_accepted && !select_high) begin
        pending_low <= 1'b0;
      end
      if (beat_valid && ing_blk_pair_ok && !abandon && (beat_index_held[4:0] == 5'd31)) begin
        pending_high <= 1'b1;
      end else if (abandon && (hold_high_slot == block_slot)) begin
        pending_high <= 1'b0;
      end else if (rmw_accepted && select_high) begin
        pending_high <= 1'b0;
      end
    end
  end

  assign ing_rmw_valid = select_high ? (pending_high && engine_clear_high) : (pending_low && engine_clear_low);
  assign ing_rmw_slot = select_high ? hold_high_slot : hold_low_slot;
  assign ing_rmw_octet = select_high ? {hold_high_row, 1'b1} : {hold_low_row, 1'b0};
  assign rmw_rows = select_high ? hold_high : hold_low;
  assign rmw_mode = select_high ? hold_high_mode : hold_low_mode;

  // bank b, half h of an octet holds row 4 * h + b, so b[0] is the row parity
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign ing_rmw_delta[b][32 * h +: 32] = {3'd0, scd_pkg::row_is_strong(rmw_mode, 8'(b)), rmw_rows[4 * h + b]};
      assign ing_rmw_mask[b][32 * h +: 32] = 32'h1fff_ffff;
    end
  end

  // finish a block once its last tile and its last update are in
  always_ff @(posedge clk) begin
    if (rst) begin
      last_tile_written <= 1'b0;
      last_rmw_done <= 1'b0;
      ing_blk_done <= 1'b0;
    end else begin
      ing_blk_done <= last_tile_written && last_rmw_done;
      if (last_tile_written && last_rmw_done) begin
        last_tile_written <= 1'b0;
      end else if (queue_pop && queue_last[queue_read]) begin
        last_tile_written <= 1'b1;
      end
      if (last_tile_written && last_rmw_done) begin
        last_rmw_done <= 1'b0;
      end else if (rmw_accepted && select_high && (hold_high_row == 4'd15)) begin
        last_rmw_done <= 1'b1;
      end else if (beat_valid && !ing_blk_pair_ok && (beat_index_held == 9'd511)) begin
        last_rmw_done <= 1'b1;
      end
    end
  end

  assign cnt_block_in = ing_blk_done;

endmodule
