// Decode core unit test

module scd_core_sched_tb #(
  parameter int NUM_SLICES = 3
);

  localparam int LANES = 2 * NUM_SLICES;
  localparam int LATENCY = scd_pkg::SLICE_LATENCY;
  localparam int WATCHDOG = 400000;
  localparam int POOL = 16;

  // clock and reset
  logic clk;
  logic rst;

  // flush
  logic cfg_flush_pulse;
  logic flush_busy;

  // ingress
  logic       ing_blk_start;
  logic       ing_blk_pair_ok;
  logic [1:0] ing_blk_mode;
  logic       ing_blk_done;
  logic       ing_abort;
  logic       ing_next_req;
  logic       ing_next_pair_ok;
  logic       ing_next_grant;
  logic [2:0] ing_slot;
  logic       ing_slot_valid;
  logic       ing_hold;
  logic       ing_flush_wait;
  logic             ing_rmw_valid;
  logic [2:0]       ing_rmw_slot;
  logic [4:0]       ing_rmw_octet;
  logic [3:0][63:0] ing_rmw_delta;
  logic [3:0][63:0] ing_rmw_mask;
  logic             ing_rmw_ready;

  // engine
  logic             eng_start;
  logic [2:0]       eng_src_slot;
  logic [2:0]       eng_dst_slot;
  logic             eng_done;
  logic             eng_wr_valid;
  logic [2:0]       eng_wr_slot;
  logic [4:0]       eng_wr_octet;
  logic [3:0][63:0] eng_wr_data;
  logic             eng_wr_ready;

  // egress
  logic       rel_valid;
  logic [2:0] rel_slot;
  logic [1:0] rel_mode;
  logic       egr_done;

  // slices
  logic [NUM_SLICES-1:0][1:0]           slice_in_valid;
  logic [NUM_SLICES-1:0][1:0][27:0]     slice_in_syndrome;
  logic [NUM_SLICES-1:0]                slice_in_strong;
  logic [NUM_SLICES-1:0][1:0][10:0]     slice_in_tag;
  logic [NUM_SLICES-1:0][1:0]           slice_out_valid;
  logic [NUM_SLICES-1:0][1:0][10:0]     slice_out_tag;
  logic [NUM_SLICES-1:0][1:0]           slice_out_success;
  logic [NUM_SLICES-1:0][1:0][1:0]      slice_out_count;
  logic [NUM_SLICES-1:0][1:0][2:0][8:0] slice_out_position;

  // flips
  logic [5:0]      flip_valid;
  logic [5:0][7:0] flip_tile;
  logic [5:0][7:0] flip_bit;
  logic [5:0]      flip_ready;
  logic [5:0]      flip_busy;

  // banks
  logic [11:0]        bank_read;
  logic [11:0]        bank_rmw;
  logic [11:0][5:0]   bank_read_addr;
  logic [11:0][57:0]  bank_delta;
  logic [11:0]        bank_write;
  logic [11:0][5:0]   bank_write_addr;
  logic [11:0][63:0]  bank_write_data;
  logic [11:0][5:0]   bank_write_mask;
  logic [11:0][63:0]  bank_read_data;

  logic [LANES-1:0] cnt_fail;
  logic             cnt_block_out;

  scd_sched #(
    .NUM_SLICES(NUM_SLICES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .cfg_flush_pulse(cfg_flush_pulse),
    .flush_busy(flush_busy),
    .ing_blk_start(ing_blk_start),
    .ing_blk_pair_ok(ing_blk_pair_ok),
    .ing_blk_mode(ing_blk_mode),
    .ing_blk_done(ing_blk_done),
    .ing_abort(ing_abort),
    .ing_next_req(ing_next_req),
    .ing_next_pair_ok(ing_next_pair_ok),
    .ing_next_grant(ing_next_grant),
    .ing_slot(ing_slot),
    .ing_slot_valid(ing_slot_valid),
    .ing_hold(ing_hold),
    .ing_flush_wait(ing_flush_wait),
    .ing_rmw_valid(ing_rmw_valid),
    .ing_rmw_slot(ing_rmw_slot),
    .ing_rmw_octet(ing_rmw_octet),
    .ing_rmw_delta(ing_rmw_delta),
    .ing_rmw_mask(ing_rmw_mask),
    .ing_rmw_ready(ing_rmw_ready),
    .eng_start(eng_start),
    .eng_src_slot(eng_src_slot),
    .eng_dst_slot(eng_dst_slot),
    .eng_done(eng_done),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_slot(eng_wr_slot),
    .eng_wr_octet(eng_wr_octet),
    .eng_wr_data(eng_wr_data),
    .eng_wr_ready(eng_wr_ready),
    .rel_valid(rel_valid),
    .rel_slot(rel_slot),
    .rel_mode(rel_mode),
    .egr_done(egr_done),
    .slice_in_valid(slice_in_valid),
    .slice_in_syndrome(slice_in_syndrome),
    .slice_in_strong(slice_in_strong),
    .slice_in_tag(slice_in_tag),
    .slice_out_valid(slice_out_valid),
    .slice_out_tag(slice_out_tag),
    .slice_out_success(slice_out_success),
    .slice_out_count(slice_out_count),
    .slice_out_position(slice_out_position),
    .flip_valid(flip_valid),
    .flip_tile(flip_tile),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .flip_busy(flip_busy),
    .bank_read(bank_read),
    .bank_rmw(bank_rmw),
    .bank_read_addr(bank_read_addr),
    .bank_delta(bank_delta),
    .bank_write(bank_write),
    .bank_write_addr(bank_write_addr),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .bank_read_data(bank_read_data),
    .cnt_fail(cnt_fail),
    .cnt_block_out(cnt_block_out)
  );

  for (genvar k = 0; k < 12; k++) begin : gen_bank
    scd_synbank bank (
      .clk(clk),
      .rst(rst),
      .cmd_read(bank_read[k]),
      .cmd_rmw(bank_rmw[k]),
      .cmd_read_addr(bank_read_addr[k]),
      .cmd_write(bank_write[k]),
      .cmd_write_addr(bank_write_addr[k]),
      .cmd_write_mask(bank_write_mask[k]),
      .write_data(bank_write_data[k]),
      .rmw_delta(bank_delta[k]),
      .read_data(bank_read_data[k])
    );
  end

  // ------------------------------------------------------------------
  // bench state

  // block data by number number, bit j of word r is bit [r][j]
  bit [255:0]  pool [POOL][256];
  bit [255:0]  physical [6][256];
  logic [27:0] position_table [512];
  bit [1:0]    number_mode [POOL];

  // blocks that completed, in order
  typedef struct {
    int   number;
    int   slot;
    bit   pair_ok;
    bit   [1:0] mode;
    bit   released;
    bit   valid;
  } block_t;

  block_t window [5];
  block_t completed [$];

  // ingress and engine knowledge
  int   slot_sequence [6];
  bit   slot_live [6];
  bit   pass_started [6];
  bit   after_flush;
  int   next_sequence;
  bit   stop_ingress;
  bit   ingress_idle;
  int   stop_beat;
  int   current_beat;
  bit   line_stopped;
  int   blocks_abandoned;
  int   engine_groups;
  int   engine_dst;
  int   engine_src;
  bit   engine_active;
  int   egress_delay_min;
  int   egress_delay_max;
  int   flip_ready_percent;
  int   gap_percent;
  int   abort_percent;
  int   desync_percent;
  bit   [1:0] phase_mode;
  real  phase_ber;

  // schedule checks
  int   base_model;
  int   expected_order [$];
  int   observed_order [$];
  int   expected_rows [$];
  int   block_time_start;
  int   block_time_sweeps;
  int   release_cycle;
  int   done_cycle;
  bit   in_block_time;

  // figures
  int   cycle;
  int   errors;
  int   rows_checked;
  int   blocks_completed;
  int   blocks_released;
  int   block_times;
  int   flips_applied;
  int   flips_logical;
  int   fails_seen;
  int   sweep_max [3];
  int   release_max [3];
  int   release_min [3];
  int   block_time_max [3];
  int   block_time_count [3];
  int   block_time_sum [3];
  bit   measure;
  int   stage;

  // slice stand-in pipeline
  logic [NUM_SLICES-1:0][1:0]           pipe_valid [LATENCY];
  logic [NUM_SLICES-1:0][1:0][10:0]     pipe_tag [LATENCY];
  logic [NUM_SLICES-1:0][1:0]           pipe_success [LATENCY];
  logic [NUM_SLICES-1:0][1:0][1:0]      pipe_count [LATENCY];
  logic [NUM_SLICES-1:0][1:0][2:0][8:0] pipe_position [LATENCY];

  // ------------------------------------------------------------------
  // helpers

  function automatic int slot_add(input int slot, input int offset);
    return (slot + offset + 60) % 6;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // rate mode of a block
  function automatic bit [1:0] pool_mode(input int number);
    return number_mode[number % POOL];
  endfunction

  // syndrome of row r of the pair whose rows are block number
  function automatic logic [27:0] row_syndrome(input int number, input int row);
    logic [27:0] value;
    int previous;
    int current;
    value = '0;
    current = number % POOL;
    previous = (number + POOL - 1) % POOL;
    for (int p = 0; p < 256; p++) begin
      if (pool[previous][p][row]) begin
        value = value ^ position_table[p];
      end
    end
    for (int j = 0; j < 256; j++) begin
      if (pool[current][row][j]) begin
        value = value ^ position_table[256+j];
      end
    end
    return value;
  endfunction

  // column part of row r of the next pair, from block number
  function automatic logic [27:0] column_syndrome(input int number, input int row);
    logic [27:0] value;
    value = '0;
    for (int p = 0; p < 256; p++) begin
      if (pool[number % POOL][p][row]) begin
        value = value ^ position_table[p];
      end
    end
    return value;
  endfunction

  // row part of row r of block number
  function automatic logic [27:0] own_syndrome(input int number, input int row);
    logic [27:0] value;
    value = '0;
    for (int j = 0; j < 256; j++) begin
      if (pool[number % POOL][row][j]) begin
        value = value ^ position_table[256+j];
      end
    end
    return value;
  endfunction

  // compare and print slot lists
  function automatic bit same_list(input int first [$], input int second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < first.size(); i++) begin
      if (first[i] != second[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string list_text(input int values [$]);
    string text;
    text = "";
    for (int i = 0; i < values.size(); i++) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // expected pair order of one block time
  function automatic void plan_block_time();
    int order [5];
    bit weak_only;
    int sweeps;
    order = '{1, 3, 0, 2, 4};
    weak_only = (NUM_SLICES > 2);
    for (int w = 0; w < 5; w++) begin
      if (window[w].valid && window[w].pair_ok && (window[w].mode != scd_pkg::MODE_WEAK)) begin
        weak_only = 1'b0;
      end
    end
    sweeps = weak_only ? 2 : 1;
    block_time_sweeps = sweeps;
    expected_order.delete();
    for (int s = 0; s < sweeps; s++) begin
      for (int i = 0; i < 5; i++) begin
        int w;
        w = order[i];
        if (window[w].valid && window[w].pair_ok && !((w == 4) && (sweeps == 2) && (s == 0))) begin
          expected_order.push_back(window[w].slot);
        end
      end
    end
  endfunction

  // classify the window for the figures: 0 row_strong, 1 weak, 2 mixed, -1 other
  function automatic int window_class();
    int kind;
    kind = -1;
    for (int w = 0; w < 5; w++) begin
      if (!window[w].valid || !window[w].pair_ok) begin
        return -1;
      end
      if (kind < 0) begin
        kind = int'(window[w].mode);
      end else if (kind != int'(window[w].mode)) begin
        return -1;
      end
    end
    return kind;
  endfunction

  // ------------------------------------------------------------------
  // clock, reset and watchdog

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > WATCHDOG) begin
        $display("SCHED FAIL: watchdog at cycle %0d (stage %0d)", cycle, stage);
        $fatal(1, "watchdog");
      end
    end
  end

  // ------------------------------------------------------------------
  // slice stand-in: decodes from the bench data and checks every syndrome

  always @(negedge clk) begin
    logic [NUM_SLICES-1:0][1:0]           new_valid;
    logic [NUM_SLICES-1:0][1:0][10:0]     new_tag;
    logic [NUM_SLICES-1:0][1:0]           new_success;
    logic [NUM_SLICES-1:0][1:0][1:0]      new_count;
    logic [NUM_SLICES-1:0][1:0][2:0][8:0] new_position;
    new_valid = '0;
    new_tag = '0;
    new_success = '0;
    new_count = '0;
    new_position = '0;
    if (!rst) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int a = 0; a < 2; a++) begin
          if (slice_in_valid[k][a]) begin
            int slot;
            int row;
            int number;
            int limit;
            int found;
            int expected_slot_row;
            bit row_strong;
            logic [27:0] expected;
            logic [27:0] got;
            int positions [$];
            slot = int'(slice_in_tag[k][a][10:8]);
            row = int'(slice_in_tag[k][a][7:0]);
            number = slot_sequence[slot];
            rows_checked++;

            // rows come in issue order
            if (expected_rows.size() == 0) begin
              fail($sformatf("row %0d of slot %0d dispatched without an issued pair", row, slot));
            end else begin
              expected_slot_row = expected_rows.pop_front();
              if (expected_slot_row != slot * 256 + row) begin
                fail($sformatf("dispatch order: got slot %0d row %0d, expected slot %0d row %0d",
                               slot, row, expected_slot_row / 256, expected_slot_row % 256));
              end
            end

            row_strong = scd_pkg::row_is_strong(pool_mode(number), 8'(row));
            if (a == 0 && slice_in_strong[k] != row_strong) begin
              fail($sformatf("strength of slot %0d row %0d", slot, row));
            end
            if (a == 1 && row_strong) begin
              fail("row_strong row in lane 1");
            end

            // syndromes equal the data at every decode
            expected = row_syndrome(number, row);
            got = slice_in_syndrome[k][a];
            if (!row_strong) begin
              expected[26:18] = '0;
              got[26:18] = '0;
            end
            if (got != expected) begin
              fail($sformatf("syndrome of slot %0d row %0d (block %0d): got %h expected %h",
                             slot, row, number, got, expected));
            end

            // decode by looking at the data
            positions.delete();
            limit = row_strong ? 3 : 2;
            for (int p = 0; p < 256; p++) begin
              if (pool[(number + POOL - 1) % POOL][p][row]) begin
                positions.push_back(p);
              end
            end
            for (int j = 0; j < 256; j++) begin
              if (pool[number % POOL][row][j]) begin
                positions.push_back(256 + j);
              end
            end
            positions.shuffle();
            found = positions.size();
            new_valid[k][a] = 1'b1;
            new_tag[k][a] = slice_in_tag[k][a];
            if (found <= limit) begin
              new_success[k][a] = 1'b1;
              new_count[k][a] = 2'(found);
              for (int e = 0; e < found; e++) begin
                new_position[k][a][e] = 9'(positions[e]);
              end
            end else begin
              fails_seen++;
            end
          end
        end
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_tag[i] = pipe_tag[i-1];
      pipe_success[i] = pipe_success[i-1];
      pipe_count[i] = pipe_count[i-1];
      pipe_position[i] = pipe_position[i-1];
    end
    pipe_valid[0] = new_valid;
    pipe_tag[0] = new_tag;
    pipe_success[0] = new_success;
    pipe_count[0] = new_count;
    pipe_position[0] = new_position;
  end

  // A row presented in cycle d leaves the slice in cycle d + 8.
  always_comb begin
    slice_out_valid = rst ? '0 : pipe_valid[LATENCY-1];
    slice_out_tag = pipe_tag[LATENCY-1];
    slice_out_success = pipe_success[LATENCY-1];
    slice_out_count = pipe_count[LATENCY-1];
    slice_out_position = pipe_position[LATENCY-1];
  end

  // ------------------------------------------------------------------
  // flips: the logical data changes when the flip queue takes a flip,
  // the physical copy when a dataport takes it

  always @(negedge clk) begin
    if (!rst && dut.flipq.flip_push) begin
      int slot;
      int row;
      int column;
      slot = int'(dut.flipq.flip_slot_b);
      row = int'({dut.flipq.flip_tile_b[7:4], dut.flipq.flip_bit_b[7:4]});
      column = int'({dut.flipq.flip_tile_b[3:0], dut.flipq.flip_bit_b[3:0]});
      if (!slot_live[slot]) begin
        fail($sformatf("flip into slot %0d, which holds no live block", slot));
      end else begin
        pool[slot_sequence[slot] % POOL][row][column] ^= 1'b1;
        flips_logical++;
      end
      if (engine_active && (slot == engine_src)) begin
        fail($sformatf("flip into slot %0d during the engine pass that reads it", slot));
      end
    end
  end

  // dataport stand-ins
  int flip_busy_count [6];
  bit flip_taken [6];

  always @(negedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (rst) begin
        flip_busy_count[s] = 0;
        flip_ready[s] = 1'b0;
        flip_taken[s] = 1'b0;
      end else begin
        // one flip every two cycles, like the dataport: read, then write
        if (flip_taken[s]) begin
          flip_taken[s] = 1'b0;
          flip_busy_count[s] = 1;
        end else if (flip_busy_count[s] > 0) begin
          flip_busy_count[s]--;
        end
        flip_ready[s] = flip_valid[s] && (flip_busy_count[s] == 0) && ($urandom_range(1, 100) <= flip_ready_percent);
      end
      flip_busy[s] = (flip_busy_count[s] != 0);
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (!rst && flip_valid[s] && flip_ready[s]) begin
        int row;
        int column;
        row = int'({flip_tile[s][7:4], flip_bit[s][7:4]});
        column = int'({flip_tile[s][3:0], flip_bit[s][3:0]});
        physical[s][row][column] ^= 1'b1;
        flips_applied++;
        flip_taken[s] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // engine stand-in

  initial begin
    eng_done = 1'b0;
    eng_wr_valid = 1'b0;
    eng_wr_slot = '0;
    eng_wr_octet = '0;
    eng_wr_data = '0;
    engine_groups = 16;
    engine_dst = -1;
    engine_active = 1'b0;
    forever begin
      @(negedge clk);
      eng_done = 1'b0;
      if (!rst && eng_start) begin
        logic [27:0] column [256];
        int source;
        engine_active = 1'b1;
        engine_src = int'(eng_src_slot);
        engine_dst = int'(eng_dst_slot);
        engine_groups = 0;
        source = slot_sequence[engine_src];
        for (int r = 0; r < 256; r++) begin
          column[r] = column_syndrome(source, r);
        end
        for (int c = 0; c < 16; c++) begin
          repeat (15) @(negedge clk);
          for (int half = 0; half < 2; half++) begin
            int octet;
            octet = 2 * c + half;
            eng_wr_valid = 1'b1;
            eng_wr_slot = 3'(engine_dst);
            eng_wr_octet = 5'(octet);
            for (int b = 0; b < 4; b++) begin
              eng_wr_data[b] = {4'b0000, column[8*octet+4+b], 4'b0000, column[8*octet+b]};
            end
            while (!eng_wr_ready) begin
              @(negedge clk);
            end
            @(negedge clk);
            eng_wr_valid = 1'b0;
          end
          engine_groups = c + 1;
        end
        eng_done = 1'b1;
        engine_active = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // egress stand-in

  initial begin
    egr_done = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst && rel_valid) begin
        int slot;
        int delay;
        slot = int'(rel_slot);
        blocks_released++;
        if (!window[0].valid || window[0].released) begin
          fail($sformatf("release of slot %0d with no block to release in W0", slot));
        end else begin
          if (window[0].slot != slot) begin
            fail($sformatf("release of slot %0d, W0 is slot %0d", slot, window[0].slot));
          end
          if (rel_mode != window[0].mode) begin
            fail("release mode");
          end
          window[0].released = 1'b1;
          for (int r = 0; r < 256; r++) begin
            if (physical[slot][r] != pool[window[0].number % POOL][r]) begin
              fail($sformatf("released block %0d row %0d differs from the decoded data", window[0].number, r));
              break;
            end
          end
        end
        release_cycle = cycle;
        delay = $urandom_range(egress_delay_min, egress_delay_max);
        repeat (delay) @(negedge clk);
        egr_done = 1'b1;
        @(negedge clk);
        egr_done = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // ingress stand-in

  task automatic send_rmw(input int slot, input int octet, input int number, input bit [1:0] mode);
    ing_rmw_valid = 1'b1;
    ing_rmw_slot = 3'(slot);
    ing_rmw_octet = 5'(octet);
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        int row;
        row = 8 * octet + 4 * h + b;
        ing_rmw_delta[b][32*h+:32] = {3'b111, scd_pkg::row_is_strong(mode, 8'(row)), own_syndrome(number, row)};
        ing_rmw_mask[b][32*h+:32] = 32'h1fff_ffff;
      end
    end
    while (!ing_rmw_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ing_rmw_valid = 1'b0;
  endtask

  task automatic make_block(input int number, input bit [1:0] mode, input real ber);
    int count;
    for (int r = 0; r < 256; r++) begin
      pool[number % POOL][r] = '0;
    end
    number_mode[number % POOL] = mode;
    count = int'(ber * 65536.0);
    for (int e = 0; e < count; e++) begin
      pool[number % POOL][$urandom_range(0, 255)][$urandom_range(0, 255)] ^= 1'b1;
    end
  endtask

  // row syndrome writes run beside the beats
  typedef struct {
    int slot;
    int number;
    bit [1:0] mode;
    int tile_row;
  } rmw_t;

  rmw_t rmw_queue [$];
  bit   rmw_busy;

  initial begin
    rmw_busy = 1'b0;
    forever begin
      @(negedge clk);
      if (rmw_queue.size() != 0) begin
        rmw_t item;
        rmw_busy = 1'b1;
        item = rmw_queue.pop_front();
        while ((engine_dst == item.slot) && (engine_groups <= item.tile_row)) begin
          @(negedge clk);
        end
        send_rmw(item.slot, 2 * item.tile_row, item.number, item.mode);
        send_rmw(item.slot, 2 * item.tile_row + 1, item.number, item.mode);
        rmw_busy = 1'b0;
      end
    end
  end

  // wait for a beat of the line, with random gaps
  task automatic next_beat();
    @(negedge clk);
    while ($urandom_range(1, 100) <= gap_percent) begin
      @(negedge clk);
    end
  endtask

  initial begin
    bit in_sync;
    ing_blk_start = 1'b0;
    ing_blk_pair_ok = 1'b0;
    ing_blk_mode = '0;
    ing_blk_done = 1'b0;
    ing_abort = 1'b0;
    ing_next_req = 1'b0;
    ing_next_pair_ok = 1'b0;
    ing_rmw_valid = 1'b0;
    ing_rmw_slot = '0;
    ing_rmw_octet = '0;
    ing_rmw_delta = '0;
    ing_rmw_mask = '0;
    in_sync = 1'b0;
    ingress_idle = 1'b1;
    @(negedge clk);
    while (rst) begin
      @(negedge clk);
    end
    forever begin
      int number;
      int slot;
      bit pair_ok;
      bit [1:0] mode;
      bit restart;
      bit abandoned;

      // wait for a slot, no hold and no stop request
      ingress_idle = 1'b1;
      while (!ing_slot_valid || ing_hold || stop_ingress) begin
        @(negedge clk);
      end
      ingress_idle = 1'b0;

      number = next_sequence;
      next_sequence++;
      slot = int'(ing_slot);
      pair_ok = in_sync;
      mode = phase_mode;
      restart = 1'b1;
      abandoned = 1'b0;
      while (restart && !abandoned) begin
        restart = 1'b0;
        current_beat = 0;

        // beat 0 carries the block start
        make_block(number, mode, phase_ber);
        physical[slot] = pool[number % POOL];
        slot_sequence[slot] = number;
        ing_blk_start = 1'b1;
        ing_blk_pair_ok = pair_ok;
        ing_blk_mode = mode;
        if (after_flush) begin
          pair_ok = 1'b0;
          after_flush = 1'b0;
        end
        // a grant shown in this cycle carries its own engine start
        if (ing_next_grant) begin
          pair_ok = pair_ok && eng_start && (int'(eng_dst_slot) == slot);
        end else begin
          pair_ok = pair_ok && pass_started[slot];
        end
        for (int beat = 1; beat < 512; beat++) begin
          // The line stops before this beat. A waiting flush abandons the
          // block after 256 cycles without a beat, as the ingress does.
          if (beat == stop_beat) begin
            int idle;
            line_stopped = 1'b1;
            idle = 0;
            while (!(ing_flush_wait && (idle >= 256))) begin
              @(negedge clk);
              ing_blk_start = 1'b0;
              ing_abort = 1'b0;
              idle++;
            end
            $display("sched: cycle %0d, block %0d abandoned after %0d beats, %0d cycles without a beat",
                     cycle, number, beat, idle);
            ing_abort = 1'b1;
            abandoned = 1'b1;
            blocks_abandoned++;
            rmw_queue = rmw_queue.find(item) with (item.number != number);
            @(negedge clk);
            ing_abort = 1'b0;

            // keep the line down until the test lets it run again
            while (stop_beat != 0) begin
              @(negedge clk);
            end
            break;
          end

          next_beat();
          current_beat = beat;
          ing_blk_start = 1'b0;
          ing_abort = 1'b0;

          // a sync in the middle of the block restarts it here
          if ((beat % 32 == 5) && ($urandom_range(1, 1000) <= abort_percent)) begin
            $display("sched: cycle %0d, framing error in block %0d at beat %0d", cycle, number, beat);
            ing_abort = 1'b1;
            pair_ok = 1'b0;
            mode = phase_mode;
            restart = 1'b1;
            break;
          end

          // add the row part of a tile row after its last beat
          if ((beat % 32 == 31) && pair_ok) begin
            rmw_queue.push_back('{slot: slot, number: number, mode: mode, tile_row: beat / 32});
          end
        end
      end

      // an abandoned block breaks the chain and keeps its slot
      if (abandoned) begin
        in_sync = 1'b0;
        continue;
      end

      // the last beat completes the block and asks for the next slot
      ing_blk_done = 1'b1;
      slot_live[slot] = 1'b1;
      completed.push_back('{number: number, slot: slot, pair_ok: pair_ok, mode: mode, released: 1'b0, valid: 1'b1});
      blocks_completed++;
      in_sync = ($urandom_range(1, 100) > desync_percent);
      ing_next_req = 1'b1;
      ing_next_pair_ok = in_sync;
      @(negedge clk);
      ing_blk_done = 1'b0;
      if (dut.window.pair_ok[slot] != pair_ok) begin
        fail($sformatf("pair_ok of block %0d in slot %0d: scheduler %0d, bench %0d",
                       number, slot, dut.window.pair_ok[slot], pair_ok));
      end
      while (!ing_next_grant) begin
        @(negedge clk);
      end
      ing_next_req = 1'b0;
    end
  end

  // grants and engine starts
  always @(negedge clk) begin
    if (!rst && ing_next_grant) begin
      int slot;
      slot = int'(ing_slot);
      slot_live[slot] = 1'b0;
      pass_started[slot] = eng_start && (int'(eng_dst_slot) == slot);
      for (int w = 0; w < 5; w++) begin
        if (window[w].valid && (window[w].slot == slot) && !window[w].released) begin
          fail($sformatf("slot %0d granted while it holds W%0d", slot, w));
        end
      end
    end
    if (!rst && eng_start && !ing_next_grant) begin
      fail("engine start without a grant");
    end
  end

  // ------------------------------------------------------------------
  // window model and schedule checks

  always @(negedge clk) begin
    if (!rst) begin
      // pair issue
      if (dut.window.start_pair) begin
        int slot;
        slot = int'(dut.window.target_slot);
        observed_order.push_back(slot);
        for (int r = 0; r < 256; r++) begin
          expected_rows.push_back(slot * 256 + r);
        end
      end
      if ((dut.window.phase == 2'd2) && (done_cycle < 0)) begin
        done_cycle = cycle;
      end

      // a new block time begins
      if (dut.window.advance_now || dut.window.flush_end) begin
        int kind;
        if (in_block_time) begin
          kind = window_class();
          if (!same_list(expected_order, observed_order)) begin
            fail($sformatf("pair order: got slots%s, expected%s", list_text(observed_order), list_text(expected_order)));
          end
          if (measure && (kind >= 0)) begin
            int length;
            int sweep_length;
            length = cycle - block_time_start;
            sweep_length = done_cycle - block_time_start;
            block_time_count[kind]++;
            block_time_sum[kind] += length;
            if (length > block_time_max[kind]) begin
              block_time_max[kind] = length;
            end
            if (sweep_length > sweep_max[kind]) begin
              sweep_max[kind] = sweep_length;
            end
          end
        end
        if (window[0].valid && !window[0].released) begin
          fail("advance previous the release of W0");
        end
        for (int w = 0; w < 4; w++) begin
          window[w] = window[w+1];
        end
        if (completed.size() > 0) begin
          window[4] = completed.pop_front();
        end else begin
          if (!flush_busy) begin
            fail("advance without a completed block outside a flush");
          end
          window[4] = '{number: -1, slot: -1, pair_ok: 1'b0, mode: 2'd0, released: 1'b0, valid: 1'b0};
        end
        if (dut.window.flush_end) begin
          for (int w = 0; w < 5; w++) begin
            if (window[w].valid) begin
              fail("flush ended with a block in the window");
            end
          end
        end
        in_block_time = 1'b1;
        block_time_start = cycle;
        release_cycle = -1;
        done_cycle = -1;
        block_times++;
        observed_order.delete();
        plan_block_time();
      end

      // release timing
      if (rel_valid && measure) begin
        int kind;
        kind = window_class();
        if (kind >= 0) begin
          int offset;
          offset = cycle - block_time_start;
          if (offset > release_max[kind]) begin
            release_max[kind] = offset;
          end
          if (offset < release_min[kind]) begin
            release_min[kind] = offset;
          end
        end
      end
    end
  end

  // where the issue time goes
  int wait_interlock;
  int wait_credit;
  int wait_hold;
  int wait_budget;

  always @(negedge clk) begin
    if (!rst && measure && (dut.window.phase == 2'd1)) begin
      if (!dut.window.pair_active && !dut.window.skip_pair && !dut.window.interlock_ok) begin
        wait_interlock++;
      end
      if (dut.window.pair_active && !dut.window.issue_octet) begin
        if (dut.window.buffer_credit == 0) begin
          wait_credit++;
        end else begin
          wait_hold++;
        end
      end
    end
    if (!rst && measure && !dut.dispatch.budget_ok) begin
      wait_budget++;
    end
  end

  // the rotation follows the window model
  always @(negedge clk) begin
    if (!rst && in_block_time && !dut.window.advance_now && !dut.window.flush_end) begin
      for (int w = 0; w < 5; w++) begin
        if (window[w].valid && (window[w].slot != slot_add(int'(dut.window.base), w))) begin
          fail($sformatf("W%0d is slot %0d, scheduler base %0d", w, window[w].slot, dut.window.base));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // test number

  task automatic run_blocks(input int count);
    int target;
    target = blocks_completed + count;
    while (blocks_completed < target) begin
      @(negedge clk);
    end
  endtask

  task automatic do_flush();
    $display("sched: cycle %0d, flush with %0d blocks completed, %0d released", cycle, blocks_completed, blocks_released);
    stop_ingress = 1'b1;
    while (!ingress_idle) begin
      @(negedge clk);
    end
    cfg_flush_pulse = 1'b1;
    after_flush = 1'b1;
    @(negedge clk);
    cfg_flush_pulse = 1'b0;
    @(negedge clk);
    while (flush_busy) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
    if (blocks_released != blocks_completed) begin
      fail($sformatf("flush left %0d blocks unreleased", blocks_completed - blocks_released));
    end
    $display("sched: cycle %0d, flush done, %0d blocks released", cycle, blocks_released);
    stop_ingress = 1'b0;
  endtask

  // Stop the line before the given beat of a block and flush, either once the
  // line has stopped or while the block still arrives.
  task automatic do_flush_stopped(input int beat, input bit early);
    int abandoned_before;
    int start;
    abandoned_before = blocks_abandoned;
    line_stopped = 1'b0;
    if (early) begin
      // arm the stop in a block that has not yet reached half of it
      while (ingress_idle || (current_beat >= beat / 2)) begin
        @(negedge clk);
      end
      stop_beat = beat;
      while (current_beat < beat / 2) begin
        @(negedge clk);
      end
    end else begin
      stop_beat = beat;
      while (!line_stopped) begin
        @(negedge clk);
      end
      repeat (300) @(negedge clk);
      $display("sched: cycle %0d, line stopped at beat %0d, %0d blocks wait for a flush", cycle, beat,
               blocks_completed - blocks_released);
    end
    if (ing_flush_wait || (blocks_abandoned != abandoned_before)) begin
      fail("flush wait shown, or a block abandoned, before the flush");
    end
    $display("sched: cycle %0d, flush after beat %0d of a block, %0d blocks completed, %0d released", cycle,
             current_beat, blocks_completed, blocks_released);
    cfg_flush_pulse = 1'b1;
    after_flush = 1'b1;
    @(negedge clk);
    cfg_flush_pulse = 1'b0;
    @(negedge clk);
    start = cycle;
    while (flush_busy && (cycle - start < 20000)) begin
      @(negedge clk);
    end
    stop_beat = 0;
    if (flush_busy) begin
      fail("flush never ends on a stopped line");
    end
    if (blocks_abandoned != abandoned_before + 1) begin
      fail("stopped block not abandoned by the flush");
    end
    repeat (400) @(negedge clk);
    if (blocks_released != blocks_completed) begin
      fail($sformatf("flush on a stopped line left %0d blocks unreleased", blocks_completed - blocks_released));
    end
    $display("sched: cycle %0d, flush done, %0d blocks released", cycle, blocks_released);
  endtask

  task automatic report_phase(input string name);
    $display("sched: waits for interlock %0d, octet credit %0d, group hold %0d, dispatch budget %0d",
             wait_interlock, wait_credit, wait_hold, wait_budget);
    wait_interlock = 0;
    wait_credit = 0;
    wait_hold = 0;
    wait_budget = 0;
    $display("sched: cycle %0d, %s done: %0d blocks in, %0d released, %0d rows checked, %0d flips, %0d fails, %0d errors",
             cycle, name, blocks_completed, blocks_released, rows_checked, flips_applied, fails_seen, errors);
  endtask

  initial begin
    for (int p = 0; p < 512; p++) begin
      position_table[p] = scd_pkg::position_syndrome(p);
    end
    for (int s = 0; s < 6; s++) begin
      slot_sequence[s] = 0;
      slot_live[s] = 1'b0;
      pass_started[s] = 1'b0;
      for (int r = 0; r < 256; r++) begin
        physical[s][r] = '0;
      end
    end
    for (int q = 0; q < POOL; q++) begin
      for (int r = 0; r < 256; r++) begin
        pool[q][r] = '0;
      end
    end
    for (int w = 0; w < 5; w++) begin
      window[w] = '{number: -1, slot: -1, pair_ok: 1'b0, mode: 2'd0, released: 1'b0, valid: 1'b0};
    end
    for (int k = 0; k < 3; k++) begin
      sweep_max[k] = 0;
      release_max[k] = 0;
      release_min[k] = 1 << 30;
      block_time_max[k] = 0;
      block_time_count[k] = 0;
      block_time_sum[k] = 0;
    end
    for (int i = 0; i < LATENCY; i++) begin
      pipe_valid[i] = '0;
    end
    errors = 0;
    rows_checked = 0;
    blocks_completed = 0;
    blocks_released = 0;
    block_times = 0;
    flips_applied = 0;
    flips_logical = 0;
    fails_seen = 0;
    next_sequence = 1;
    stop_ingress = 1'b0;
    stop_beat = 0;
    current_beat = 0;
    line_stopped = 1'b0;
    blocks_abandoned = 0;
    after_flush = 1'b0;
    in_block_time = 1'b0;
    done_cycle = -1;
    release_cycle = -1;
    measure = 1'b0;
    cfg_flush_pulse = 1'b0;
    egress_delay_min = 240;
    egress_delay_max = 240;
    flip_ready_percent = 100;
    gap_percent = 0;
    abort_percent = 0;
    desync_percent = 0;
    phase_mode = scd_pkg::MODE_STRONG;
    phase_ber = 1.0e-3;
    stage = 0;
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // steady row_strong line
    stage = 1;
    $display("sched: NUM_SLICES %0d, strong mode at BER 1e-3", NUM_SLICES);
    run_blocks(6);
    measure = 1'b1;
    run_blocks(8);
    report_phase("strong");

    // weak, then mixed
    stage = 2;
    measure = 1'b0;
    phase_mode = scd_pkg::MODE_WEAK;
    run_blocks(6);
    measure = 1'b1;
    run_blocks(6);
    report_phase("weak");

    stage = 3;
    measure = 1'b0;
    phase_mode = scd_pkg::MODE_MIXED;
    run_blocks(6);
    measure = 1'b1;
    run_blocks(6);
    report_phase("mixed");

    // stress: gaps, slow flips, slow egress, framing errors
    stage = 4;
    measure = 1'b0;
    phase_mode = scd_pkg::MODE_STRONG;
    phase_ber = 2.0e-3;
    gap_percent = 10;
    flip_ready_percent = 40;
    egress_delay_min = 100;
    egress_delay_max = 400;
    abort_percent = 20;
    desync_percent = 10;
    run_blocks(5);
    phase_mode = scd_pkg::MODE_WEAK;
    run_blocks(4);
    phase_mode = scd_pkg::MODE_MIXED;
    run_blocks(4);
    report_phase("stress");

    // flush, then a second burst and a final flush
    stage = 5;
    abort_percent = 0;
    desync_percent = 0;
    do_flush();
    stage = 6;
    phase_mode = scd_pkg::MODE_STRONG;
    phase_ber = 1.0e-3;
    run_blocks(6);
    do_flush();
    report_phase("flush");

    // flushes on a stopped line, the second written while the block arrives
    stage = 7;
    phase_mode = scd_pkg::MODE_MIXED;
    run_blocks(3);
    do_flush_stopped($urandom_range(1, 510), 1'b0);
    run_blocks(4);
    do_flush_stopped($urandom_range(40, 510), 1'b1);
    run_blocks(3);
    do_flush();
    report_phase("stopped line");

    // results
    $display("FIGURE slices %0d", NUM_SLICES);
    for (int k = 0; k < 3; k++) begin
      string name;
      name = (k == 0) ? "strong" : (k == 1) ? "weak" : "mixed";
      if (block_time_count[k] > 0) begin
        $display("FIGURE %s block_time_mean %0d block_time_max %0d sweep_max %0d release %0d..%0d (%0d block times)",
                 name, block_time_sum[k] / block_time_count[k], block_time_max[k], sweep_max[k],
                 release_min[k], release_max[k], block_time_count[k]);
      end
    end
    $display("sched: %0d block times, %0d rows checked, %0d flips, %0d failed decodes", block_times, rows_checked, flips_applied, fails_seen);

    // throughput targets with three or four slices
    if (NUM_SLICES >= 3) begin
      for (int k = 0; k < 3; k++) begin
        if (block_time_count[k] == 0) begin
          fail("no steady block time measured");
        end else if (block_time_max[k] > 520) begin
          fail($sformatf("block time %0d over 512 in mode %0d", block_time_max[k], k));
        end
        if (sweep_max[k] > 505) begin
          fail($sformatf("sweeps take %0d cycles in mode %0d", sweep_max[k], k));
        end
      end
    end
    // two slices: strong blocks within 640 cycles and the drain
    if (NUM_SLICES == 2) begin
      if (block_time_count[0] == 0) begin
        fail("no steady strong block time measured");
      end else if (block_time_max[0] > 660) begin
        fail($sformatf("strong block time %0d over 660 with two slices", block_time_max[0]));
      end
    end
    if (flips_applied != flips_logical) begin
      fail($sformatf("%0d flips taken, %0d written", flips_logical, flips_applied));
    end
    if (rows_checked < 10000) begin
      fail("too few rows decoded");
    end
    if (errors == 0) begin
      $display("SCHED PASS");
      $finish;
    end else begin
      $display("SCHED FAIL: %0d errors", errors);
      $fatal(1, "sched test failed");
    end
  end

endmodule
