// Ingress unit test

module scd_data_ingress_tb;

  localparam int WATCHDOG = 400000;
  localparam int RING = 32;
  localparam int HOLD_AT = 9;
  localparam int OVERFLOW_AT = 11;
  localparam int ILLEGAL_BEATS = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // sender
  logic [127:0] ing_data = '0;
  logic         ing_valid = 1'b0;
  logic         ing_sync = 1'b0;
  logic         ing_credit;
  logic [1:0]   cfg_mode = 2'd0;

  // scheduler side
  logic         ing_blk_start;
  logic         ing_blk_pair_ok;
  logic [1:0]   ing_blk_mode;
  logic         ing_blk_done;
  logic         ing_abort;
  logic [2:0]   ing_slot = 3'd0;
  logic         ing_slot_valid = 1'b0;
  logic         ing_next_req;
  logic         ing_next_pair_ok;
  logic         ing_next_grant = 1'b0;
  logic         ing_hold = 1'b0;
  logic         ing_flush_wait = 1'b0;

  // tile writes and the data ports
  logic         ing_wr_valid;
  logic [2:0]   ing_wr_slot;
  logic [7:0]   ing_wr_addr;
  logic [255:0] ing_wr_data;
  logic [5:0]   ing_wr_ready;
  logic [5:0]   eng_rd_ready;
  logic [5:0]   eng_rd_data_valid;
  logic         egr_rd_valid = 1'b0;
  logic [7:0]   egr_rd_addr = '0;
  logic [5:0]   egr_rd_ready;
  logic [5:0]   egr_rd_data_valid;
  logic [5:0][255:0] rd_data;
  logic [5:0]   flip_ready;
  logic [5:0]   flip_busy;
  logic [5:0]   cnt_flip;

  // engine and egress stand-ins
  logic [2:0]   eng_pass_slot = 3'd0;
  logic [4:0]   eng_groups_done = 5'd16;
  logic         egr_active = 1'b0;
  logic [2:0]   egr_slot = 3'd0;
  logic [8:0]   egr_tile_ptr = 9'd0;

  // syndrome updates
  logic         ing_rmw_valid;
  logic [2:0]   ing_rmw_slot;
  logic [4:0]   ing_rmw_octet;
  logic [3:0][63:0] ing_rmw_delta;
  logic [3:0][63:0] ing_rmw_mask;
  logic         ing_rmw_ready = 1'b0;
  logic [255:0] rmw_flat;

  logic         cnt_block_in;
  logic         cnt_overflow;
  logic         cnt_framing;
  logic         in_sync;

  assign rmw_flat = ing_rmw_delta;

  scd_ingress dut (
    .clk(clk),
    .rst(rst),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_sync(ing_sync),
    .ing_credit(ing_credit),
    .cfg_mode(cfg_mode),
    .ing_blk_start(ing_blk_start),
    .ing_blk_pair_ok(ing_blk_pair_ok),
    .ing_blk_mode(ing_blk_mode),
    .ing_blk_done(ing_blk_done),
    .ing_abort(ing_abort),
    .ing_slot(ing_slot),
    .ing_slot_valid(ing_slot_valid),
    .ing_next_req(ing_next_req),
    .ing_next_pair_ok(ing_next_pair_ok),
    .ing_next_grant(ing_next_grant),
    .ing_hold(ing_hold),
    .ing_flush_wait(ing_flush_wait),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_slot(ing_wr_slot),
    .ing_wr_addr(ing_wr_addr),
    .ing_wr_data(ing_wr_data),
    .ing_wr_ready(ing_wr_ready),
    .eng_pass_slot(eng_pass_slot),
    .eng_groups_done(eng_groups_done),
    .egr_active(egr_active),
    .egr_slot(egr_slot),
    .egr_tile_ptr(egr_tile_ptr),
    .ing_rmw_valid(ing_rmw_valid),
    .ing_rmw_slot(ing_rmw_slot),
    .ing_rmw_octet(ing_rmw_octet),
    .ing_rmw_delta(ing_rmw_delta),
    .ing_rmw_mask(ing_rmw_mask),
    .ing_rmw_ready(ing_rmw_ready),
    .cnt_block_in(cnt_block_in),
    .cnt_overflow(cnt_overflow),
    .cnt_framing(cnt_framing),
    .in_sync(in_sync)
  );

  for (genvar s = 0; s < 6; s++) begin : g_port
    scd_dataport #(
      .SLOT(3'(s))
    ) port (
      .clk(clk),
      .rst(rst),
      .eng_rd_valid(1'b0),
      .eng_rd_slot(3'd0),
      .eng_rd_addr(8'd0),
      .eng_rd_ready(eng_rd_ready[s]),
      .eng_rd_data_valid(eng_rd_data_valid[s]),
      .ing_wr_valid(ing_wr_valid),
      .ing_wr_slot(ing_wr_slot),
      .ing_wr_addr(ing_wr_addr),
      .ing_wr_data(ing_wr_data),
      .ing_wr_ready(ing_wr_ready[s]),
      .egr_rd_valid(egr_rd_valid),
      .egr_rd_slot(egr_slot),
      .egr_rd_addr(egr_rd_addr),
      .egr_rd_ready(egr_rd_ready[s]),
      .egr_rd_data_valid(egr_rd_data_valid[s]),
      .rd_data(rd_data[s]),
      .flip_valid(1'b0),
      .flip_tile(8'd0),
      .flip_bit(8'd0),
      .flip_ready(flip_ready[s]),
      .flip_busy(flip_busy[s]),
      .cnt_flip(cnt_flip[s])
    );
  end

  always #1 clk = ~clk;

  // stream and reference
  logic [128:0] stream [$];
  logic [255:0] block_tiles [RING][256];
  int block_beats [RING];
  bit block_pair_ok [RING];
  int block_slot [RING];
  int blocks_built = 0;
  int blocks_started = 0;
  int current_block = -1;
  logic [266:0] expected_writes [$];
  logic [255:0] rmw_expect [6][32];
  bit rmw_open [6][32];
  logic [27:0] position_table [512];

  // counts
  int cycle = 0;
  int errors = 0;
  int since_reset = 0;
  bit reset_seen = 1'b0;
  int credits = 0;
  int illegal_pending = 0;
  int framing_expected = 0;
  int framing_seen = 0;
  int overflow_seen = 0;
  int aborts_expected = 0;
  int aborts_seen = 0;
  int done_expected [$];
  int blocks_done = 0;
  int counted_in = 0;
  int writes_seen = 0;
  int rmws_seen = 0;
  int send_percent = 100;
  bit line_pause = 1'b0;
  int last_valid_cycle = 0;
  int abort_cycle = -1;
  int rmw_percent = 80;
  int egress_percent = 100;

  // scheduler, engine and egress stand-ins
  int grants = 0;
  bit fast_scheduler = 1'b1;
  int last_start_cycle = 0;
  int start_gaps [$];
  int grant_delay = 0;
  int release_delay = -1;
  int hold_cycles = 0;
  bit hold_done = 1'b0;
  bit overflow_done = 1'b0;
  int engine_timer = 0;
  bit released [6];
  bit tile_read [6][256];

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "FAIL scd_data_ingress_tb: too many errors");
    end
  endtask

  // add a block to the stream; a short block is cut off by the next sync
  // unless it is left to a waiting flush, which counts no framing error
  task automatic build_block(input int beats, input bit pair_ok, input bit framed = 1'b1);
    int index;
    logic [127:0] beat;
    index = blocks_built % RING;
    for (int t = 0; t < 256; t++) begin
      for (int i = 0; i < 8; i++) begin
        block_tiles[index][t][32 * i +: 32] = $urandom();
      end
      // sparse tile rows keep some syndromes simple
      if (blocks_built % 4 == 1 && t >= 240) begin
        block_tiles[index][t] = '0;
      end
    end
    block_beats[index] = beats;
    block_pair_ok[index] = pair_ok;
    for (int b = 0; b < beats; b++) begin
      beat = block_tiles[index][b / 2][128 * (b % 2) +: 128];
      stream.push_back({(b == 0), beat});
    end
    if (beats < 512) begin
      framing_expected += int'(framed);
      aborts_expected++;
    end else begin
      done_expected.push_back(blocks_built);
    end
    blocks_built++;
  endtask

  // beats without sync; after a block they are a framing error
  task automatic build_garbage(input int beats, input bit counted);
    for (int b = 0; b < beats; b++) begin
      stream.push_back({1'b0, 32'($urandom()), 96'd0});
    end
    if (counted) begin
      framing_expected++;
    end
  endtask

  // row syndromes of positions 256 to 511 and the strength flag
  function automatic logic [255:0] octet_delta(input int index, input int octet, input logic [1:0] mode);
    logic [255:0] value;
    logic [27:0] syndrome;
    int row;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        row = 8 * octet + 4 * h + b;
        syndrome = '0;
        for (int j = 0; j < 256; j++) begin
          if (block_tiles[index][16 * (row / 16) + j / 16][16 * (row % 16) + j % 16]) begin
            syndrome = syndrome ^ position_table[256 + j];
          end
        end
        value[64 * b + 32 * h +: 32] = {3'd0, scd_pkg::row_is_strong(mode, 8'(row)), syndrome};
      end
    end
    return value;
  endfunction

  // sender with its own credit count, reset with the core
  always @(posedge clk) begin
    if (rst) begin
      credits = 0;
      ing_valid <= 1'b0;
      ing_sync <= 1'b0;
    end else begin
      credits = credits + int'(ing_credit);
      if (credits > 8) begin
        fail("sender holds more than 8 credits");
      end
      if (illegal_pending > 0 && dut.buffer_full && !dut.block_active && !dut.slot_available && !ing_valid) begin
        ing_valid <= 1'b1;
        ing_sync <= 1'b0;
        ing_data <= {4{32'hdead_beef}};
        illegal_pending = illegal_pending - 1;
      end else if (line_pause) begin
        ing_valid <= 1'b0;
      end else if (credits > 0 && stream.size() > 0 && $urandom_range(0, 99) < send_percent) begin
        {ing_sync, ing_data} <= stream.pop_front();
        ing_valid <= 1'b1;
        credits = credits - 1;
      end else begin
        ing_valid <= 1'b0;
      end
    end
  end

  // check the credit start after every reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    // The credit flop clears at the first edge of a synchronous reset.
    if (rst) begin
      since_reset <= 0;
      reset_seen <= 1'b1;
      if (ing_credit && reset_seen) begin
        fail("credit during reset");
      end
    end else begin
      reset_seen <= 1'b0;
      since_reset <= since_reset + 1;
      if (since_reset < 16 && ing_credit) begin
        fail($sformatf("credit %0d cycles after reset", since_reset));
      end
      if (since_reset >= 16 && since_reset < 24 && !ing_credit) begin
        fail($sformatf("initial credit missing %0d cycles after reset", since_reset));
      end
    end
  end

  // scheduler, engine and egress stand-ins
  always @(posedge clk) begin
    if (rst) begin
      ing_slot <= 3'd0;
      ing_slot_valid <= 1'b1;
      ing_next_grant <= 1'b0;
      ing_hold <= 1'b0;
      grant_delay <= 0;
      release_delay <= -1;
      eng_pass_slot <= 3'd0;
      eng_groups_done <= 5'd16;
      egr_active <= 1'b0;
      egr_rd_valid <= 1'b0;
      egr_slot <= 3'd0;
      egr_tile_ptr <= 9'd0;
      for (int s = 0; s < 6; s++) begin
        released[s] <= 1'b1;
      end
    end else begin
      ing_next_grant <= 1'b0;

      // grant the next slot after a random wait, a hold or an overflow
      if (ing_next_req && !ing_next_grant) begin
        if (grants == HOLD_AT && !hold_done) begin
          if (hold_cycles == 0) begin
            $display("ingress: hold between blocks at cycle %0d", cycle);
          end
          ing_hold <= (hold_cycles < 150);
          hold_cycles <= hold_cycles + 1;
          if (hold_cycles == 160) begin
            hold_done <= 1'b1;
          end
        end else if (grants == OVERFLOW_AT && !overflow_done) begin
          if (illegal_pending == 0 && dut.buffer_full && !dut.block_active && !ing_valid && overflow_seen == 0) begin
            $display("ingress: buffer full at cycle %0d, sending %0d beats without credit", cycle, ILLEGAL_BEATS);
            illegal_pending = ILLEGAL_BEATS;
          end
          if (overflow_seen == ILLEGAL_BEATS) begin
            overflow_done <= 1'b1;
          end
        end else if (grant_delay > 0 && !fast_scheduler) begin
          grant_delay <= grant_delay - 1;
        end else begin
          ing_next_grant <= 1'b1;
          ing_slot <= (ing_slot == 3'd5) ? 3'd0 : ing_slot + 3'd1;
          ing_slot_valid <= fast_scheduler;
          released[(ing_slot == 3'd5) ? 0 : ing_slot + 1] <= fast_scheduler;
          release_delay <= fast_scheduler ? -1 : $urandom_range(0, 40);
          // a fast scheduler releases the slot with the grant
          if (fast_scheduler) begin
            egr_active <= 1'b1;
            egr_slot <= (ing_slot == 3'd5) ? 3'd0 : ing_slot + 3'd1;
            egr_tile_ptr <= 9'd0;
            egr_rd_valid <= 1'b0;
            egress_percent <= 100;
            for (int t = 0; t < 256; t++) begin
              tile_read[(ing_slot == 3'd5) ? 0 : ing_slot + 1][t] = 1'b0;
            end
          end
          grants <= grants + 1;
          grant_delay <= $urandom_range(0, 12);
          if (ing_next_pair_ok) begin
            eng_pass_slot <= (ing_slot == 3'd5) ? 3'd0 : ing_slot + 3'd1;
            eng_groups_done <= 5'd0;
            engine_timer <= 20;
          end
        end
      end

      // release the granted slot to the egress, valid in the same cycle
      if (release_delay > 0) begin
        release_delay <= release_delay - 1;
      end else if (release_delay == 0 && !egr_active) begin
        release_delay <= -1;
        ing_slot_valid <= 1'b1;
        egr_active <= 1'b1;
        egr_slot <= ing_slot;
        egr_tile_ptr <= 9'd0;
        egr_rd_valid <= 1'b0;
        released[ing_slot] <= 1'b1;
        for (int t = 0; t < 256; t++) begin
          tile_read[ing_slot][t] = 1'b0;
        end
        egress_percent <= ($urandom_range(0, 2) == 0) ? 20 : 100;
      end

      // read the released block through the data port
      if (egr_active) begin
        if (egr_rd_valid && egr_rd_ready[egr_slot]) begin
          tile_read[egr_slot][egr_rd_addr] = 1'b1;
          if (egr_tile_ptr[7:0] == 8'd254) begin
            egr_active <= 1'b0;
            egr_rd_valid <= 1'b0;
            egr_tile_ptr <= 9'd256;
          end else begin
            egr_tile_ptr <= egr_tile_ptr + ((egr_tile_ptr[3:0] == 4'd14) ? 9'd2 : 9'd1);
            egr_rd_addr <= egr_tile_ptr[7:0] + ((egr_tile_ptr[3:0] == 4'd14) ? 8'd2 : 8'd1);
            egr_rd_valid <= (egress_percent == 100);
          end
        end else if (!egr_rd_valid && $urandom_range(0, 99) < egress_percent) begin
          egr_rd_valid <= 1'b1;
          egr_rd_addr <= egr_tile_ptr[7:0];
        end
      end

      // the engine writes a column group every 20 cycles
      if (eng_groups_done < 5'd16) begin
        if (engine_timer == 0) begin
          eng_groups_done <= eng_groups_done + 5'd1;
          engine_timer <= $urandom_range(8, 24);
        end else begin
          engine_timer <= engine_timer - 1;
        end
      end

      ing_rmw_ready <= ($urandom_range(0, 99) < rmw_percent);
    end
  end

  // check block events, tile writes and updates
  always @(posedge clk) begin
    int index;
    int octet;
    logic [266:0] write;
    if (!rst) begin
      if (ing_blk_start) begin
        if (blocks_started >= blocks_built) begin
          fail("block start with no block sent");
        end else begin
          current_block = blocks_started;
          index = current_block % RING;
          block_slot[index] = int'(ing_slot);
          if (ing_blk_pair_ok != block_pair_ok[index]) begin
            fail($sformatf("block %0d pair_ok %0d, expected %0d", current_block, ing_blk_pair_ok, block_pair_ok[index]));
          end
          if (ing_blk_mode != cfg_mode) begin
            fail("block mode differs from cfg_mode");
          end
          if (ing_hold) begin
            fail("block started during a hold");
          end
          for (int t = 0; t < block_beats[index] / 2; t++) begin
            expected_writes.push_back({ing_slot, 8'(t), block_tiles[index][t]});
          end
          for (int o = 0; o < 32; o++) begin
            rmw_open[ing_slot][o] = ing_blk_pair_ok && (o / 2 < block_beats[index] / 32);
            if (rmw_open[ing_slot][o]) begin
              rmw_expect[ing_slot][o] = octet_delta(index, o, ing_blk_mode);
            end
          end
          $display("ingress: block %0d started in slot %0d, pair_ok %0d, mode %0d, %0d beats",
                   current_block, ing_slot, ing_blk_pair_ok, ing_blk_mode, block_beats[index]);
        end
        blocks_started = blocks_started + 1;
        start_gaps.push_back(cycle - last_start_cycle);
        last_start_cycle = cycle;
      end

      if (ing_valid) begin
        last_valid_cycle = cycle;
      end

      if (ing_abort) begin
        aborts_seen++;
        abort_cycle = cycle;
        if (current_block < 0 || block_beats[current_block % RING] == 512) begin
          fail("abort of a complete block");
        end
        for (int o = 0; o < 32; o++) begin
          rmw_open[ing_slot][o] = 1'b0;
        end
      end

      if (ing_blk_done) begin
        if (done_expected.size() == 0) begin
          fail("block done with none expected");
        end else begin
          index = done_expected.pop_front();
          for (int o = 0; o < 32; o++) begin
            if (block_pair_ok[index % RING] && rmw_open[block_slot[index % RING]][o]) begin
              fail($sformatf("block %0d done before octet %0d was updated", index, o));
            end
          end
        end
        blocks_done++;
      end

      if (ing_wr_valid && ing_wr_ready[ing_wr_slot]) begin
        if (expected_writes.size() == 0) begin
          fail("tile write with none expected");
        end else begin
          write = expected_writes.pop_front();
          if ({ing_wr_slot, ing_wr_addr, ing_wr_data} !== write) begin
            fail($sformatf("tile write slot %0d tile %0d, expected slot %0d tile %0d or other data",
                           ing_wr_slot, ing_wr_addr, write[266:264], write[263:256]));
          end
        end
        if (!released[ing_wr_slot]) begin
          fail("tile write into a slot not yet released");
        end
        if (egr_slot == ing_wr_slot && ing_wr_addr[3:0] != 4'd15 && !tile_read[ing_wr_slot][ing_wr_addr]
            && (egr_active || egr_tile_ptr == 9'd256)) begin
          fail($sformatf("tile %0d of slot %0d written before the egress read it", ing_wr_addr, ing_wr_slot));
        end
        writes_seen++;
      end

      if (ing_rmw_valid && ing_rmw_ready) begin
        octet = int'(ing_rmw_octet);
        if (!rmw_open[ing_rmw_slot][octet]) begin
          fail($sformatf("update of slot %0d octet %0d not expected", ing_rmw_slot, octet));
        end else if (rmw_flat !== rmw_expect[ing_rmw_slot][octet]) begin
          fail($sformatf("update of slot %0d octet %0d has wrong data", ing_rmw_slot, octet));
        end
        if (ing_rmw_mask != {8{32'h1fff_ffff}}) begin
          fail("update mask");
        end
        if (eng_pass_slot == ing_rmw_slot && int'(eng_groups_done) <= octet / 2) begin
          fail($sformatf("update of octet %0d before the engine wrote it", octet));
        end
        rmw_open[ing_rmw_slot][octet] = 1'b0;
        rmws_seen++;
      end

      if (cnt_framing) begin
        framing_seen++;
      end
      if (cnt_overflow) begin
        overflow_seen++;
      end
      if (cnt_block_in) begin
        counted_in++;
      end
    end
  end

  // wait until the sender has drained the stream and the blocks are in
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || done_expected.size() != 0 || expected_writes.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
  endtask

  // build the traffic of each phase and check the totals
  initial begin
    int aborts_before;
    int flush_cycle;
    for (int p = 0; p < 512; p++) begin
      position_table[p] = scd_pkg::position_syndrome(p);
    end
    $display("ingress: reset");
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // drop beats before the first sync, then run clean blocks in each mode
    build_garbage(5, 1'b0);
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    build_block(512, 1'b1);
    build_block(512, 1'b1);
    drain(5000);
    // The first switch may take two cycles more, which fills the buffer
    // enough for the early slot request at every later switch.
    $display("ingress: clean blocks done at cycle %0d, block starts %0d, %0d and %0d cycles apart",
             cycle, start_gaps[1], start_gaps[2], start_gaps[3]);
    if (start_gaps[1] > 515 || start_gaps[2] != 512 || start_gaps[3] != 512) begin
      fail("continuous blocks not 512 cycles apart");
    end
    fast_scheduler = 1'b0;
    cfg_mode = 2'd1;
    build_block(512, 1'b1);
    drain(3000);
    cfg_mode = 2'd2;
    send_percent = 70;
    rmw_percent = 50;
    build_block(512, 1'b1);

    // sync inside a block, then sync missing at a block start
    build_block(201, 1'b1);
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    build_garbage(3, 1'b1);
    build_block(512, 1'b0);
    drain(8000);
    if (in_sync != 1'b1) begin
      fail("not in sync after a block");
    end
    $display("ingress: framing cases done at cycle %0d", cycle);

    // a hold between blocks, then an overflow while the slot is withheld
    cfg_mode = 2'd0;
    send_percent = 100;
    rmw_percent = 90;
    build_block(512, 1'b1);
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    build_block(512, 1'b1);
    drain(12000);
    $display("ingress: hold and overflow done at cycle %0d", cycle);

    // a waiting flush abandons a block whose line has stopped
    build_block(512, 1'b1);
    build_block(150, 1'b1, 1'b0);
    drain(4000);
    aborts_before = aborts_seen;
    repeat (600) @(negedge clk);
    if (aborts_seen != aborts_before) begin
      fail("block abandoned on a stopped line with no flush waiting");
    end
    $display("ingress: flush waits on a line stopped for %0d cycles, at cycle %0d", cycle - last_valid_cycle, cycle);
    ing_flush_wait = 1'b1;
    flush_cycle = cycle;
    repeat (10) @(negedge clk);
    ing_flush_wait = 1'b0;
    if (aborts_seen != aborts_before + 1) begin
      fail("stopped block not abandoned once the flush waits");
    end else begin
      $display("ingress: block abandoned %0d cycles after the flush began to wait", abort_cycle - flush_cycle);
      if (abort_cycle - flush_cycle != 1) begin
        fail("abort not in the first cycle of the flush wait");
      end
    end
    if (!in_sync) begin
      fail("sync lost with the abandoned block");
    end

    // the rest of that block is a framing error, and the next block has no pair
    build_garbage(362, 1'b1);
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    drain(5000);

    // a flush waits through a line pause of 250 cycles, then abandons a stopped block
    ing_flush_wait = 1'b1;
    aborts_before = aborts_seen;
    build_block(512, 1'b1);
    while (stream.size() > 200) begin
      @(negedge clk);
    end
    line_pause = 1'b1;
    repeat (250) @(negedge clk);
    line_pause = 1'b0;
    build_block(300, 1'b1, 1'b0);
    while (stream.size() != 0 || aborts_seen == aborts_before) begin
      @(negedge clk);
      if (stream.size() == 0 && cycle - last_valid_cycle > 1000) begin
        break;
      end
    end
    ing_flush_wait = 1'b0;
    if (aborts_seen != aborts_before + 1) begin
      fail($sformatf("%0d blocks abandoned while the flush waited, expected 1", aborts_seen - aborts_before));
    end else begin
      // 256 idle samples at the pins, then the pin register and the abort register
      $display("ingress: block abandoned %0d cycles after its last beat", abort_cycle - last_valid_cycle);
      if (abort_cycle - last_valid_cycle != 258) begin
        fail("abort not 258 cycles after the last beat");
      end
    end
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    drain(5000);
    $display("ingress: flush cases done at cycle %0d", cycle);

    // a core reset in mid-block
    build_block(512, 1'b1);
    while (stream.size() > 300) begin
      @(negedge clk);
    end
    $display("ingress: core reset in mid-block at cycle %0d", cycle);
    rst = 1'b1;
    stream.delete();
    expected_writes.delete();
    void'(done_expected.pop_back());
    blocks_started = blocks_built;
    for (int s = 0; s < 6; s++) begin
      for (int o = 0; o < 32; o++) begin
        rmw_open[s][o] = 1'b0;
      end
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    build_garbage(2, 1'b0);
    build_block(512, 1'b0);
    build_block(512, 1'b1);
    drain(4000);

    $display("ingress: %0d blocks done, %0d counted, %0d tile writes, %0d updates",
             blocks_done, counted_in, writes_seen, rmws_seen);
    $display("ingress: framing %0d of %0d, aborts %0d of %0d, overflow %0d of %0d",
             framing_seen, framing_expected, aborts_seen, aborts_expected, overflow_seen, ILLEGAL_BEATS);
    if (done_expected.size() != 0 || expected_writes.size() != 0 || stream.size() != 0) begin
      fail("blocks, writes or beats left over");
    end
    if (framing_seen != framing_expected || aborts_seen != aborts_expected) begin
      fail("framing count");
    end
    if (overflow_seen != ILLEGAL_BEATS) begin
      fail("overflow count");
    end
    if (counted_in != blocks_done || !hold_done || !overflow_done) begin
      fail("block counter, hold or overflow phase");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL scd_data_ingress_tb: %0d errors", errors);
    end
    $display("PASS scd_data_ingress_tb");
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "FAIL scd_data_ingress_tb: watchdog");
  end

endmodule
