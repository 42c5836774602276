// Column syndrome engine unit test

module scd_data_colsyn_tb;

  localparam int WATCHDOG = 100000;
  localparam int PASSES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // data ports
  logic         port_rd_valid;
  logic [5:0]   port_rd_ready;
  logic [5:0]   eng_rd_data_valid;
  logic         ing_wr_valid = 1'b0;
  logic [2:0]   ing_wr_slot = '0;
  logic [7:0]   ing_wr_addr = '0;
  logic [255:0] ing_wr_data = '0;
  logic [5:0]   ing_wr_ready;
  logic [5:0]   egr_rd_ready;
  logic [5:0]   egr_rd_data_valid;
  logic [5:0][255:0] rd_data;
  logic [5:0]   flip_ready;
  logic [5:0]   flip_busy;
  logic [5:0]   cnt_flip;

  // engine
  logic         eng_start = 1'b0;
  logic [2:0]   eng_src_slot = '0;
  logic [2:0]   eng_dst_slot = '0;
  logic         eng_done;
  logic [2:0]   eng_pass_slot;
  logic [4:0]   eng_groups_done;
  logic         eng_rd_valid;
  logic [2:0]   eng_rd_slot;
  logic [7:0]   eng_rd_addr;
  logic         eng_wr_valid;
  logic [2:0]   eng_wr_slot;
  logic [4:0]   eng_wr_octet;
  logic [3:0][63:0] eng_wr_data;
  logic         eng_wr_ready = 1'b0;
  logic [255:0] write_flat;

  assign write_flat = eng_wr_data;

  // The bench withholds some read grants to stall the engine.
  logic read_allow = 1'b1;

  assign port_rd_valid = eng_rd_valid && read_allow;

  for (genvar s = 0; s < 6; s++) begin : g_port
    scd_dataport #(
      .SLOT(3'(s))
    ) port (
      .clk(clk),
      .rst(rst),
      .eng_rd_valid(port_rd_valid),
      .eng_rd_slot(eng_rd_slot),
      .eng_rd_addr(eng_rd_addr),
      .eng_rd_ready(port_rd_ready[s]),
      .eng_rd_data_valid(eng_rd_data_valid[s]),
      .ing_wr_valid(ing_wr_valid),
      .ing_wr_slot(ing_wr_slot),
      .ing_wr_addr(ing_wr_addr),
      .ing_wr_data(ing_wr_data),
      .ing_wr_ready(ing_wr_ready[s]),
      .egr_rd_valid(1'b0),
      .egr_rd_slot(3'd0),
      .egr_rd_addr(8'd0),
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

  scd_colsyn dut (
    .clk(clk),
    .rst(rst),
    .eng_start(eng_start),
    .eng_src_slot(eng_src_slot),
    .eng_dst_slot(eng_dst_slot),
    .eng_done(eng_done),
    .eng_pass_slot(eng_pass_slot),
    .eng_groups_done(eng_groups_done),
    .eng_rd_valid(eng_rd_valid),
    .eng_rd_slot(eng_rd_slot),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_ready(port_rd_ready & {6{read_allow}}),
    .eng_rd_data_valid(eng_rd_data_valid),
    .eng_rd_data(rd_data),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_slot(eng_wr_slot),
    .eng_wr_octet(eng_wr_octet),
    .eng_wr_data(eng_wr_data),
    .eng_wr_ready(eng_wr_ready)
  );

  logic write_accepted = 1'b0;

  always #1 clk = ~clk;

  // register the fill handshake for the stimulus, which runs on the falling edge
  always @(posedge clk) begin
    write_accepted <= ing_wr_valid && ing_wr_ready[ing_wr_slot];
  end

  logic [255:0] blocks [6][256];
  logic [27:0] position_table [256];
  logic [27:0] column_syndrome [256];
  int cycle = 0;
  int errors = 0;
  int next_octet = 0;
  int write_percent = 100;
  int read_percent = 100;
  bit pass_running = 1'b0;
  int reads_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "FAIL scd_data_colsyn_tb: too many errors");
    end
  endtask

  // reference column syndromes: position i of row r is block bit [i][r]
  task automatic reference(input int slot);
    int tile;
    int bit_index;
    for (int r = 0; r < 256; r++) begin
      column_syndrome[r] = '0;
      for (int i = 0; i < 256; i++) begin
        tile = 16 * (i / 16) + r / 16;
        bit_index = 16 * (i % 16) + r % 16;
        if (blocks[slot][tile][bit_index]) begin
          column_syndrome[r] = column_syndrome[r] ^ position_table[i];
        end
      end
    end
  endtask

  // check the read order and every octet write
  always @(posedge clk) begin
    logic [31:0] half;
    int row;
    cycle <= cycle + 1;
    if (!rst) begin
      if (eng_rd_valid && read_allow && port_rd_ready[eng_rd_slot]) begin
        if (eng_rd_addr != 8'(16 * (reads_seen % 16) + reads_seen / 16)) begin
          fail($sformatf("read %0d of tile %0d out of order", reads_seen, eng_rd_addr));
        end
        if (eng_rd_slot != eng_src_slot) begin
          fail("read from the wrong slot");
        end
        reads_seen = reads_seen + 1;
      end
      if (eng_wr_valid && eng_wr_ready) begin
        if (!pass_running) begin
          fail("write outside a pass");
        end
        if (eng_wr_slot != eng_dst_slot) begin
          fail("write to the wrong slot");
        end
        if (int'(eng_wr_octet) != next_octet) begin
          fail($sformatf("octet %0d written, expected %0d", eng_wr_octet, next_octet));
        end
        for (int b = 0; b < 4; b++) begin
          for (int h = 0; h < 2; h++) begin
            row = 8 * next_octet + 4 * h + b;
            half = write_flat[64 * b + 32 * h +: 32];
            if (half !== {4'd0, column_syndrome[row]}) begin
              fail($sformatf("row %0d syndrome %h, expected %h", row, half, {4'd0, column_syndrome[row]}));
            end
          end
        end
        next_octet = next_octet + 1;
      end
      if (pass_running && (int'(eng_groups_done) != next_octet / 2) && !(eng_wr_valid && eng_wr_ready)) begin
        if (int'(eng_groups_done) > next_octet / 2) begin
          fail("groups done ahead of the writes");
        end
      end
      eng_wr_ready <= ($urandom_range(0, 99) < write_percent);
      read_allow <= ($urandom_range(0, 99) < read_percent);
    end
  end

  // fill the macros, then run passes with stalls on both sides
  initial begin
    int start_cycle;
    int src;
    for (int p = 0; p < 256; p++) begin
      position_table[p] = scd_pkg::position_syndrome(p);
    end
    $display("colsyn: reset");
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (eng_groups_done != 5'd16 || eng_wr_valid || eng_rd_valid) begin
      fail("engine not idle after reset");
    end
    for (int s = 0; s < 6; s++) begin
      for (int t = 0; t < 256; t++) begin
        for (int i = 0; i < 8; i++) begin
          blocks[s][t][32 * i +: 32] = $urandom();
        end
        // make some columns all zero and some all one
        if (s == 1 && t % 16 == 3) begin
          blocks[s][t] = '0;
        end
        if (s == 1 && t % 16 == 5) begin
          blocks[s][t] = '1;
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
    $display("colsyn: macros filled at cycle %0d", cycle);

    for (int p = 0; p < PASSES; p++) begin
      src = (p + 1) % 6;
      write_percent = (p == 0) ? 100 : 20 + 15 * p;
      read_percent = (p < 2) ? 100 : 60;
      reference(src);
      next_octet = 0;
      reads_seen = 0;
      eng_start <= 1'b1;
      eng_src_slot <= 3'(src);
      eng_dst_slot <= 3'((src + 1) % 6);
      @(negedge clk);
      eng_start <= 1'b0;
      pass_running = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      if (eng_pass_slot != 3'((src + 1) % 6) || eng_groups_done != 5'd0) begin
        fail("pass slot or group count not set at the start");
      end
      while (!eng_done) begin
        @(negedge clk);
      end
      @(negedge clk);
      pass_running = 1'b0;
      $display("colsyn: pass %0d from slot %0d, write ready %0d%%, read grant %0d%%, %0d cycles",
               p, src, write_percent, read_percent, cycle - start_cycle);
      if (next_octet != 32 || eng_groups_done != 5'd16 || reads_seen != 256) begin
        fail($sformatf("pass ended with %0d octets, %0d groups, %0d reads", next_octet, eng_groups_done, reads_seen));
      end
      if (p == 0 && cycle - start_cycle > 256 + 16) begin
        fail("unstalled pass slower than one tile a cycle");
      end
      repeat (p % 3) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (eng_wr_valid || eng_rd_valid) begin
      fail("engine busy after the last pass");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL scd_data_colsyn_tb: %0d errors", errors);
    end
    $display("PASS scd_data_colsyn_tb");
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "FAIL scd_data_colsyn_tb: watchdog");
  end

endmodule
