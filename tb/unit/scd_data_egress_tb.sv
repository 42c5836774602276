// Egress unit test

module scd_data_egress_tb;

  localparam int WATCHDOG = 200000;
  localparam int RELEASES = 12;
  // A block must leave well inside a 512-cycle block time.
  localparam int BLOCK_DRAIN = 500;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // data ports
  logic         eng_rd_valid = 1'b0;
  logic [2:0]   eng_rd_slot = '0;
  logic [7:0]   eng_rd_addr = '0;
  logic [5:0]   eng_rd_ready;
  logic [5:0]   eng_rd_data_valid;
  logic         ing_wr_valid = 1'b0;
  logic [2:0]   ing_wr_slot = '0;
  logic [7:0]   ing_wr_addr = '0;
  logic [255:0] ing_wr_data = '0;
  logic [5:0]   ing_wr_ready;
  logic         egr_rd_valid;
  logic [2:0]   egr_rd_slot;
  logic [7:0]   egr_rd_addr;
  logic [5:0]   egr_rd_ready;
  logic [5:0]   egr_rd_data_valid;
  logic [5:0][255:0] rd_data;
  logic [5:0]   flip_ready;
  logic [5:0]   flip_busy;
  logic [5:0]   cnt_flip;

  // egress
  logic         rel_valid = 1'b0;
  logic [2:0]   rel_slot = '0;
  logic [1:0]   rel_mode = '0;
  logic         egr_done;
  logic         egr_active;
  logic [2:0]   egr_slot;
  logic [8:0]   egr_tile_ptr;
  logic [127:0] egr_data;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic         cnt_word_out;

  for (genvar s = 0; s < 6; s++) begin : g_port
    scd_dataport #(
      .SLOT(3'(s))
    ) port (
      .clk(clk),
      .rst(rst),
      .eng_rd_valid(eng_rd_valid),
      .eng_rd_slot(eng_rd_slot),
      .eng_rd_addr(eng_rd_addr),
      .eng_rd_ready(eng_rd_ready[s]),
      .eng_rd_data_valid(eng_rd_data_valid[s]),
      .ing_wr_valid(ing_wr_valid),
      .ing_wr_slot(ing_wr_slot),
      .ing_wr_addr(ing_wr_addr),
      .ing_wr_data(ing_wr_data),
      .ing_wr_ready(ing_wr_ready[s]),
      .egr_rd_valid(egr_rd_valid),
      .egr_rd_slot(egr_rd_slot),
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

  scd_egress dut (
    .clk(clk),
    .rst(rst),
    .rel_valid(rel_valid),
    .rel_slot(rel_slot),
    .rel_mode(rel_mode),
    .egr_done(egr_done),
    .egr_active(egr_active),
    .egr_slot(egr_slot),
    .egr_tile_ptr(egr_tile_ptr),
    .egr_rd_valid(egr_rd_valid),
    .egr_rd_slot(egr_rd_slot),
    .egr_rd_addr(egr_rd_addr),
    .egr_rd_ready(egr_rd_ready),
    .egr_rd_data_valid(egr_rd_data_valid),
    .egr_rd_data(rd_data),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .cnt_word_out(cnt_word_out)
  );

  logic write_accepted = 1'b0;

  always #1 clk = ~clk;

  // register the fill handshake for the stimulus, which runs on the falling edge
  always @(posedge clk) begin
    write_accepted <= ing_wr_valid && ing_wr_ready[ing_wr_slot];
  end

  logic [255:0] blocks [6][256];
  logic [127:0] expected [$];
  int cycle = 0;
  int errors = 0;
  int words_out = 0;
  int words_counted = 0;
  int ready_percent = 100;
  int engine_percent = 0;
  logic [127:0] held_data;
  logic held_valid = 1'b0;
  bit tile_read [256];

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "FAIL scd_data_egress_tb: too many errors");
    end
  endtask

  // expected payload of a block: parity columns dropped, LSB first
  task automatic expect_block(input int slot, input logic [1:0] mode);
    logic [127:0] word;
    int fill;
    int columns;
    int start;
    fill = 0;
    word = '0;
    start = expected.size();
    for (int t = 0; t < 256; t++) begin
      for (int b = 0; b < 256; b++) begin
        columns = scd_pkg::row_is_strong(mode, 8'(16 * (t / 16) + b / 16)) ? 228 : 237;
        if (16 * (t % 16) + (b % 16) < columns) begin
          word[fill] = blocks[slot][t][b];
          fill++;
          if (fill == 128) begin
            expected.push_back(word);
            fill = 0;
          end
        end
      end
    end
    if (fill != 0) begin
      fail("reference payload is not a whole number of words");
    end
    $display("egress: release slot %0d mode %0d, %0d words expected", slot, mode, expected.size() - start);
  endtask

  // watch the output and the read port
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (held_valid && (!egr_valid || egr_data !== held_data)) begin
        fail("output changed while egr_ready was low");
      end
      held_valid <= egr_valid && !egr_ready;
      held_data <= egr_data;
      if (egr_valid && egr_ready) begin
        if (expected.size() == 0) begin
          fail("word with none expected");
        end else begin
          if (egr_data !== expected[0]) begin
            fail($sformatf("word %0d differs", words_out));
          end
          void'(expected.pop_front());
        end
        words_out <= words_out + 1;
      end
      if (cnt_word_out) begin
        words_counted <= words_counted + 1;
      end
      if (egr_rd_valid && egr_rd_ready[egr_rd_slot]) begin
        if (9'(egr_rd_addr) != egr_tile_ptr) begin
          fail("read address differs from the tile pointer");
        end
        if (egr_rd_addr[3:0] == 4'd15) begin
          fail("parity tile column read");
        end
        for (int t = 0; t < 256; t++) begin
          if (t < int'(egr_rd_addr) && t % 16 != 15 && !tile_read[t]) begin
            fail($sformatf("tile %0d skipped", t));
          end
        end
        tile_read[egr_rd_addr] = 1'b1;
      end
      egr_ready <= ($urandom_range(0, 99) < ready_percent);
      eng_rd_valid <= ($urandom_range(0, 99) < engine_percent);
      eng_rd_slot <= egr_slot;
      eng_rd_addr <= 8'($urandom_range(0, 255));
    end
  end

  // fill the macros, then release blocks in every mode
  initial begin
    int start_cycle;
    int words;
    logic [1:0] mode;
    $display("egress: reset");
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    for (int s = 0; s < 6; s++) begin
      for (int t = 0; t < 256; t++) begin
        for (int i = 0; i < 8; i++) begin
          blocks[s][t][32 * i +: 32] = $urandom();
        end
      end
    end
    for (int s = 0; s < 6; s++) begin
      for (int t = 0; t < 256; t++) begin
        ing_wr_valid <= 1'b1;
        ing_wr_slot <= 3'(s);
        ing_wr_addr <= 8'(t);
        ing_wr_data <= blocks[s][t];
        @(negedge clk);
        while (!write_accepted) begin
          @(negedge clk);
        end
      end
    end
    ing_wr_valid <= 1'b0;
    $display("egress: macros filled at cycle %0d", cycle);

    for (int r = 0; r < RELEASES; r++) begin
      mode = 2'(r % 3);
      ready_percent = (r < 3) ? 100 : 30 + 10 * (r % 5);
      engine_percent = (r < 3) ? 0 : 25;
      for (int t = 0; t < 256; t++) begin
        tile_read[t] = 1'b0;
      end
      expect_block((r * 5) % 6, mode);
      words = expected.size();
      rel_valid <= 1'b1;
      rel_slot <= 3'((r * 5) % 6);
      rel_mode <= mode;
      @(negedge clk);
      rel_valid <= 1'b0;
      start_cycle = cycle;
      @(negedge clk);
      if (!egr_active || egr_slot != 3'((r * 5) % 6)) begin
        fail("egress not active on the released slot");
      end
      while (!egr_done) begin
        @(negedge clk);
      end
      if (egr_active || egr_tile_ptr != 9'd256) begin
        fail("egress still active after egr_done");
      end
      if (r < 3) begin
        while (expected.size() != 0) begin
          @(negedge clk);
        end
        $display("egress: mode %0d with egr_ready high, %0d words in %0d cycles", mode, words, cycle - start_cycle);
        if (cycle - start_cycle > BLOCK_DRAIN) begin
          fail("block took longer than the drain budget");
        end
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    ready_percent = 100;
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    $display("egress: %0d words out, %0d counted", words_out, words_counted);
    if (words_counted != words_out) begin
      fail("cnt_word_out differs from the words seen");
    end
    if (egr_valid) begin
      fail("word left over");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL scd_data_egress_tb: %0d errors", errors);
    end
    $display("PASS scd_data_egress_tb");
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "FAIL scd_data_egress_tb: watchdog");
  end

endmodule
