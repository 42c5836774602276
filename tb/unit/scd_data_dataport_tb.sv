// Data port unit test

module scd_data_dataport_tb;

  localparam logic [2:0] SLOT = 3'd2;
  localparam int CYCLES = 20000;
  localparam int WATCHDOG = 40000;

  localparam int NONE = 0;
  localparam int ENGINE = 1;
  localparam int INGRESS = 2;
  localparam int EGRESS = 3;
  localparam int FLIP = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         eng_rd_valid = 1'b0;
  logic [2:0]   eng_rd_slot = '0;
  logic [7:0]   eng_rd_addr = '0;
  logic         eng_rd_ready;
  logic         eng_rd_data_valid;
  logic         ing_wr_valid = 1'b0;
  logic [2:0]   ing_wr_slot = '0;
  logic [7:0]   ing_wr_addr = '0;
  logic [255:0] ing_wr_data = '0;
  logic         ing_wr_ready;
  logic         egr_rd_valid = 1'b0;
  logic [2:0]   egr_rd_slot = '0;
  logic [7:0]   egr_rd_addr = '0;
  logic         egr_rd_ready;
  logic         egr_rd_data_valid;
  logic [255:0] rd_data;
  logic         flip_valid = 1'b0;
  logic [7:0]   flip_tile = '0;
  logic [7:0]   flip_bit = '0;
  logic         flip_ready;
  logic         flip_busy;
  logic         cnt_flip;

  scd_dataport #(
    .SLOT(SLOT)
  ) dut (
    .clk(clk),
    .rst(rst),
    .eng_rd_valid(eng_rd_valid),
    .eng_rd_slot(eng_rd_slot),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_ready(eng_rd_ready),
    .eng_rd_data_valid(eng_rd_data_valid),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_slot(ing_wr_slot),
    .ing_wr_addr(ing_wr_addr),
    .ing_wr_data(ing_wr_data),
    .ing_wr_ready(ing_wr_ready),
    .egr_rd_valid(egr_rd_valid),
    .egr_rd_slot(egr_rd_slot),
    .egr_rd_addr(egr_rd_addr),
    .egr_rd_ready(egr_rd_ready),
    .egr_rd_data_valid(egr_rd_data_valid),
    .rd_data(rd_data),
    .flip_valid(flip_valid),
    .flip_tile(flip_tile),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .flip_busy(flip_busy),
    .cnt_flip(cnt_flip)
  );

  always #1 clk = ~clk;

  logic [255:0] memory [256];
  logic [255:0] expect_data [8];
  int expect_source [8];
  int cycle = 0;
  int errors = 0;
  int grants [5];
  int flips_granted = 0;
  int flips_counted = 0;
  logic [1:0] flip_history = 2'b00;
  int filled = 0;
  bit random_phase = 1'b0;

  function automatic logic [255:0] random_tile();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Most requests go to this macro and to a few tiles, so that they collide.
  function automatic logic [2:0] random_slot();
    return ($urandom_range(0, 3) == 0) ? 3'($urandom_range(0, 5)) : SLOT;
  endfunction

  function automatic logic [7:0] random_addr();
    return ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom_range(0, 255));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "FAIL scd_data_dataport_tb: too many errors");
    end
  endtask

  // check the grant of the cycle that just ended, then drive the next one
  always @(posedge clk) begin
    int expected;
    int granted;
    int count;
    logic eng_hit;
    logic ing_hit;
    logic egr_hit;

    cycle <= cycle + 1;
    if (!rst) begin
      eng_hit = eng_rd_valid && (eng_rd_slot == SLOT);
      ing_hit = ing_wr_valid && (ing_wr_slot == SLOT);
      egr_hit = egr_rd_valid && (egr_rd_slot == SLOT);
      expected = NONE;
      if (flip_history[0]) begin
        expected = NONE;
      end else if (eng_hit) begin
        expected = ENGINE;
      end else if (ing_hit) begin
        expected = INGRESS;
      end else if (egr_hit) begin
        expected = EGRESS;
      end else if (flip_valid) begin
        expected = FLIP;
      end

      count = int'(eng_rd_ready) + int'(ing_wr_ready) + int'(egr_rd_ready) + int'(flip_ready);
      granted = NONE;
      if (eng_rd_ready) begin
        granted = ENGINE;
      end else if (ing_wr_ready) begin
        granted = INGRESS;
      end else if (egr_rd_ready) begin
        granted = EGRESS;
      end else if (flip_ready) begin
        granted = FLIP;
      end
      if (count > 1) begin
        fail("more than one grant");
      end
      if (granted != expected) begin
        fail($sformatf("granted %0d, expected %0d", granted, expected));
      end
      grants[granted]++;

      // check read data, flip status and the flip counter
      if (eng_rd_data_valid != (expect_source[cycle % 8] == ENGINE)) begin
        fail("engine data valid at the wrong cycle");
      end
      if (egr_rd_data_valid != (expect_source[cycle % 8] == EGRESS)) begin
        fail("egress data valid at the wrong cycle");
      end
      if ((eng_rd_data_valid || egr_rd_data_valid) && (rd_data !== expect_data[cycle % 8])) begin
        fail("read data differs from the reference");
      end
      if (flip_busy != (flip_history[0] || flip_history[1])) begin
        fail("flip_busy wrong");
      end
      if (cnt_flip != flip_history[1]) begin
        fail("cnt_flip wrong");
      end
      if (cnt_flip) begin
        flips_counted++;
      end
      expect_source[cycle % 8] = NONE;

      // apply the access to the reference in grant order
      if (granted == ENGINE) begin
        expect_source[(cycle + 3) % 8] = ENGINE;
        expect_data[(cycle + 3) % 8] = memory[eng_rd_addr];
      end else if (granted == EGRESS) begin
        expect_source[(cycle + 3) % 8] = EGRESS;
        expect_data[(cycle + 3) % 8] = memory[egr_rd_addr];
      end else if (granted == INGRESS) begin
        memory[ing_wr_addr] = ing_wr_data;
        filled++;
      end else if (granted == FLIP) begin
        memory[flip_tile][flip_bit] = ~memory[flip_tile][flip_bit];
        flips_granted++;
      end
      flip_history = {flip_history[0], granted == FLIP};

      // keep a request that was not granted, else draw a new one
      if (!random_phase) begin
        ing_wr_valid <= 1'b1;
        ing_wr_slot <= SLOT;
        if (granted == INGRESS) begin
          ing_wr_addr <= ing_wr_addr + 8'd1;
          ing_wr_data <= random_tile();
          if (ing_wr_addr == 8'd255) begin
            random_phase <= 1'b1;
            ing_wr_valid <= 1'b0;
            $display("dataport: macro filled, random traffic starts at cycle %0d", cycle);
          end
        end
      end else begin
        if (!eng_rd_valid || eng_rd_ready || eng_rd_slot != SLOT) begin
          eng_rd_valid <= ($urandom_range(0, 3) == 0);
          eng_rd_slot <= random_slot();
          eng_rd_addr <= random_addr();
        end
        if (!ing_wr_valid || ing_wr_ready || ing_wr_slot != SLOT) begin
          ing_wr_valid <= ($urandom_range(0, 3) == 0);
          ing_wr_slot <= random_slot();
          ing_wr_addr <= random_addr();
          ing_wr_data <= random_tile();
        end
        if (!egr_rd_valid || egr_rd_ready || egr_rd_slot != SLOT) begin
          egr_rd_valid <= ($urandom_range(0, 2) == 0);
          egr_rd_slot <= random_slot();
          egr_rd_addr <= random_addr();
        end
        if (!flip_valid || flip_ready) begin
          flip_valid <= ($urandom_range(0, 2) == 0);
          flip_tile <= random_addr();
          flip_bit <= 8'($urandom_range(0, 255));
        end
      end
    end
  end

  // reset, run and report
  initial begin
    for (int i = 0; i < 8; i++) begin
      expect_source[i] = NONE;
    end
    for (int i = 0; i < 5; i++) begin
      grants[i] = 0;
    end
    $display("dataport: reset");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (cycle >= CYCLES);
    $display("dataport: grants engine %0d, ingress %0d, egress %0d, flip %0d, idle %0d",
             grants[ENGINE], grants[INGRESS], grants[EGRESS], grants[FLIP], grants[NONE]);
    $display("dataport: flips granted %0d, counted %0d", flips_granted, flips_counted);
    if (filled < 256) begin
      fail("macro was never filled");
    end
    if (grants[ENGINE] < 100 || grants[INGRESS] < 100 || grants[EGRESS] < 100 || grants[FLIP] < 100) begin
      fail("some source was hardly ever granted");
    end
    if (flips_counted < flips_granted - 1) begin
      fail("flip counter missed flips");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL scd_data_dataport_tb: %0d errors", errors);
    end
    $display("PASS scd_data_dataport_tb");
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $fatal(1, "FAIL scd_data_dataport_tb: watchdog");
  end

endmodule
