// APB, crossing and wrapper unit test

`timescale 1ns/100fs

module scd_apb_tb;

  parameter int NUM_SLICES = 3;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int ACCESS_TIMEOUT = 400;
  localparam real SWEEP_NS = 76.0;
  localparam logic [31:0] ID_VALUE = 32'h5343_4401;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAP = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_CMD = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h020;

  // clocks, resets and test control
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  logic prst;
  real clk_phase;
  real pclk_phase;
  real core_reset_ns;
  real apb_reset_ns;

  // APB bus
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // crossing between the halves
  logic cfg_req;
  logic cfg_write;
  logic [3:0] cfg_address;
  logic [2:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic status_in_reset;
  logic status_flush_busy;
  logic status_in_sync;
  logic [1:0] status_mode;

  // core side
  logic [1:0] cfg_mode;
  logic cfg_flush_pulse;
  logic counter_clear;
  logic counter_snapshot;
  logic [6:0][31:0] snapshot_value;
  logic flush_busy = 1'b0;
  logic in_sync = 1'b0;
  logic ing_blk_start = 1'b0;
  logic [1:0] ing_blk_mode = '0;
  logic cnt_block_in = 1'b0;
  logic cnt_block_out = 1'b0;
  logic cnt_word_out = 1'b0;
  logic [5:0] cnt_flip = '0;
  logic [2*NUM_SLICES-1:0] cnt_fail = '0;
  logic cnt_framing = 1'b0;
  logic cnt_overflow = 1'b0;
  logic events_on = 1'b1;

  // clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;

  // memories
  logic data_ce = 1'b0;
  logic data_we = 1'b0;
  logic [7:0] data_addr = '0;
  logic [255:0] data_wdata = '0;
  logic [255:0] data_rdata;
  logic syn_ren = 1'b0;
  logic [5:0] syn_raddr = '0;
  logic [63:0] syn_rdata;
  logic syn_wen = 1'b0;
  logic [5:0] syn_waddr = '0;
  logic [63:0] syn_wdata = '0;
  logic [63:0] syn_wmask = '0;

  // results
  int checks = 0;
  int errors = 0;
  logic [31:0] random_state;

  scd_reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  scd_reset_sync apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst(prst)
  );

  scd_apb #(
    .NUM_SLICES(NUM_SLICES)
  ) apb (
    .pclk(pclk),
    .prst(prst),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .status_in_reset(status_in_reset),
    .status_flush_busy(status_flush_busy),
    .status_in_sync(status_in_sync),
    .status_mode(status_mode)
  );

  scd_cfg_sync cfg (
    .clk(clk),
    .rst(rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_mode(cfg_mode),
    .cfg_flush_pulse(cfg_flush_pulse),
    .counter_clear(counter_clear),
    .counter_snapshot(counter_snapshot),
    .snapshot_value(snapshot_value),
    .flush_busy(flush_busy),
    .in_sync(in_sync),
    .ing_blk_start(ing_blk_start),
    .ing_blk_mode(ing_blk_mode),
    .status_in_reset(status_in_reset),
    .status_flush_busy(status_flush_busy),
    .status_in_sync(status_in_sync),
    .status_mode(status_mode)
  );

  scd_counters #(
    .NUM_SLICES(NUM_SLICES)
  ) counters (
    .clk(clk),
    .rst(rst),
    .cnt_block_in(cnt_block_in),
    .cnt_block_out(cnt_block_out),
    .cnt_word_out(cnt_word_out),
    .cnt_flip(cnt_flip),
    .cnt_fail(cnt_fail),
    .cnt_framing(cnt_framing),
    .cnt_overflow(cnt_overflow),
    .counter_clear(counter_clear),
    .counter_snapshot(counter_snapshot),
    .snapshot_value(snapshot_value)
  );

  scd_clock_gate gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  scd_data_ram data_ram (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

  scd_syn_ram syn_ram (
    .clk(clk),
    .ren(syn_ren),
    .raddr(syn_raddr),
    .rdata(syn_rdata),
    .wen(syn_wen),
    .waddr(syn_waddr),
    .wdata(syn_wdata),
    .wmask(syn_wmask)
  );

  // draw the next random number
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // draw a number below a limit
  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // draw a delay in ns with a half-picosecond offset, so that no
  // asynchronous change started on a clock edge meets another edge
  function automatic real random_ns(input real limit);
    return real'(random_below(int'(limit * 1000.0))) / 1000.0 + 0.0005;
  endfunction

  // Wait a random time and land half a picosecond off the picosecond grid
  // of the clock edges. Copy the time into a real first, because Verilator
  // truncates $realtime inside a cast.
  task automatic wait_async(input real limit);
    real now;
    longint now_units;
    longint target;
    now = $realtime;
    now_units = longint'(now * 10000.0);
    target = (now_units / 10) * 10 + 10 * longint'(random_below(int'(limit * 1000.0))) + 15;
    #(real'(target - now_units) / 10000.0);
  endtask

  // index of the last pclk rising edge at or before a time
  function automatic int pclk_edge(input realtime now);
    return int'($floor((now - pclk_phase - PCLK_PERIOD / 2.0) / PCLK_PERIOD + 0.000001));
  endfunction

  // record one check
  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      if (errors <= 40) begin
        $display("FAIL at %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // count the set bits of a vector
  function automatic int ones(input logic [255:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

  // run the clocks with a random phase
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5677;
    random_state = random_state | 32'd1;
    void'(random32());
    clk_phase = real'(random_below(1000)) / 1000.0;
    pclk_phase = real'(random_below(10000)) / 1000.0;
    core_reset_ns = 3.0 * PCLK_PERIOD + 4.0 * CLK_PERIOD;
    apb_reset_ns = 2.0 * PCLK_PERIOD + 5.0 * CLK_PERIOD;
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("apb_reset_ns=%f", apb_reset_ns));
    $display("[tb] seed %0d, NUM_SLICES %0d, clk phase %0.3f ns, pclk phase %0.3f ns", seed, NUM_SLICES, clk_phase, pclk_phase);
    $display("[tb] reset lengths: rst_n %0.1f ns, presetn %0.1f ns", core_reset_ns, apb_reset_ns);
    fork
      begin
        #(clk_phase);
        forever begin
          #(CLK_PERIOD / 2.0) clk = ~clk;
        end
      end
      begin
        #(pclk_phase);
        forever begin
          #(PCLK_PERIOD / 2.0) pclk = ~pclk;
        end
      end
    join_none
  end

  // stop a hung run
  initial begin
    #5000000;
    $display("FAIL: watchdog expired");
    $fatal(1, "watchdog");
  end

  // core side models

  int unsigned flush_pulses = 0;
  int unsigned executions = 0;
  int unsigned snapshot_pulses = 0;
  int unsigned clear_pulses = 0;
  int unsigned clears_with_events = 0;
  logic [31:0] reference_count [7];
  logic [31:0] reference_snapshot [7];
  logic [3:0] last_increment [7];
  int flush_delay = 0;
  int flush_length = 0;

  // drive random counter events
  always @(posedge clk) begin
    if (events_on) begin
      cnt_block_in <= (random_below(4) == 0);
      cnt_block_out <= (random_below(4) == 0);
      cnt_word_out <= (random_below(2) == 0);
      cnt_flip <= 6'(random32());
      cnt_fail <= (2*NUM_SLICES)'(random32());
      cnt_framing <= (random_below(8) == 0);
      cnt_overflow <= (random_below(8) == 0);
    end else begin
      cnt_block_in <= 1'b0;
      cnt_block_out <= 1'b0;
      cnt_word_out <= 1'b0;
      cnt_flip <= '0;
      cnt_fail <= '0;
      cnt_framing <= 1'b0;
      cnt_overflow <= 1'b0;
    end
  end

  // Count the events the way the specification states it: a clear keeps
  // the events of its own cycle, a snapshot takes the count before them.
  always @(posedge clk) begin
    logic [3:0] increment [7];
    increment[0] = 4'(cnt_block_in);
    increment[1] = 4'(cnt_block_out);
    increment[2] = 4'(cnt_word_out);
    increment[3] = 4'($countones(cnt_flip));
    increment[4] = 4'($countones(cnt_fail));
    increment[5] = 4'(cnt_framing);
    increment[6] = 4'(cnt_overflow);
    for (int i = 0; i < 7; i++) begin
      last_increment[i] = increment[i];
      if (rst) begin
        reference_count[i] = '0;
        reference_snapshot[i] = '0;
      end else begin
        if (counter_snapshot) begin
          reference_snapshot[i] = reference_count[i];
        end
        if (counter_clear) begin
          reference_count[i] = 32'(increment[i]);
        end else begin
          reference_count[i] = reference_count[i] + 32'(increment[i]);
        end
      end
    end
    if (!rst && counter_clear && (increment[0] != 0 || increment[3] != 0 || increment[4] != 0)) begin
      clears_with_events++;
    end
    if (!rst && cfg_flush_pulse) begin
      flush_pulses++;
    end
    if (!rst && counter_snapshot) begin
      snapshot_pulses++;
    end
    if (!rst && counter_clear) begin
      clear_pulses++;
    end
    if (!rst && cfg.execute) begin
      executions++;
    end
  end

  // Model the scheduler's flush status: it rises one or two cycles after
  // the pulse and stays up for a random time.
  always @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      flush_delay = 0;
      flush_length = 0;
    end else if (cfg_flush_pulse) begin
      flush_delay = 1 + random_below(2);
      flush_length = 100 + random_below(300);
    end else if (flush_delay > 0) begin
      flush_delay--;
      if (flush_delay == 0) begin
        flush_busy <= 1'b1;
      end
    end else if (flush_length > 0) begin
      flush_length--;
      if (flush_length == 0) begin
        flush_busy <= 1'b0;
      end
    end
  end

  // drive slowly changing ingress status
  logic [1:0] last_block_mode = '0;
  realtime in_sync_changed = 0;
  realtime block_mode_changed = 0;
  always @(posedge clk) begin
    ing_blk_start <= 1'b0;
    if (random_below(700) == 0) begin
      in_sync <= !in_sync;
      in_sync_changed = $realtime;
    end
    if (random_below(400) == 0) begin
      ing_blk_start <= 1'b1;
      ing_blk_mode <= 2'(random_below(3));
    end
  end

  // track the mode of the last block started, as the core sees it
  always @(posedge clk) begin
    if (rst) begin
      if (last_block_mode != 2'd0) begin
        block_mode_changed = $realtime;
      end
      last_block_mode = 2'd0;
    end else if (ing_blk_start) begin
      if (last_block_mode != ing_blk_mode) begin
        block_mode_changed = $realtime;
      end
      last_block_mode = ing_blk_mode;
    end
  end

  // APB master

  logic apb_reset_seen = 1'b0;
  realtime decision_time;
  logic [1:0] expected_mode = 2'd0;

  logic pready_sample;
  logic pslverr_sample;
  logic [31:0] prdata_sample;

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  // Sample the slave outputs in mid-cycle and drive the bus 1 ns after the
  // edge, so that no result depends on the order of processes at an edge.
  always @(negedge pclk) begin
    pready_sample = pready;
    pslverr_sample = pslverr;
    prdata_sample = prdata;
  end

  // step to 1 ns after the next pclk edge
  task automatic pclk_step();
    @(posedge pclk);
    #1.0;
  endtask

  // Run one transfer, starting just after a pclk edge. The transfer is
  // abandoned when presetn falls, as the bus master would be reset too.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            output int waits, output logic aborted);
    apb_reset_seen = !presetn;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'h0;
    pprot = 3'(random32());
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    pclk_step();
    decision_time = $realtime;
    decision_time = decision_time - 1.0;
    penable = 1'b1;
    forever begin
      pclk_step();
      if (apb_reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (pready_sample === 1'b1) begin
        read_data = prdata_sample;
        error = pslverr_sample;
        break;
      end
      check(pready_sample === 1'b0, "pready unknown during a transfer");
      waits++;
      if (waits > ACCESS_TIMEOUT) begin
        check(1'b0, $sformatf("transfer to 0x%03h timed out", address));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // read a register and expect a response
  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error,
                          output int waits);
    logic aborted;
    apb_access(1'b0, address, 32'(random32()), 4'h0, read_data, error, waits, aborted);
  endtask

  // write a register and expect a response
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error, output int waits);
    logic [31:0] read_data;
    logic aborted;
    apb_access(1'b1, address, data, strobe, read_data, error, waits, aborted);
    check(read_data == 32'd0, "prdata not zero on a write");
  endtask

  // read a register and check its value and response
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_read(address, read_data, error, waits);
    check(!error, $sformatf("%s read ended with pslverr", name));
    check(read_data === value, $sformatf("%s read 0x%08h, expected 0x%08h", name, read_data, value));
  endtask

  // write a register and check the response
  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic slave_error, input string name);
    logic error;
    int waits;
    apb_write(address, data, strobe, error, waits);
    check(error === slave_error, $sformatf("%s write: pslverr %b, expected %b", name, error, slave_error));
  endtask

  // wait a number of pclk cycles with the bus idle
  task automatic idle(input int cycles);
    repeat (cycles) begin
      pclk_step();
    end
  endtask

  // wait until the APB side sees the core out of reset and idle
  task automatic wait_core_ready();
    logic [31:0] read_data;
    logic error;
    int waits;
    int tries;
    tries = 0;
    forever begin
      apb_read(ADDRESS_STATUS, read_data, error, waits);
      if (!error && read_data[0] == 1'b0 && read_data[3] == 1'b0) begin
        break;
      end
      tries++;
      if (tries > 50) begin
        check(1'b0, "core did not come out of reset");
        break;
      end
    end
  endtask

  // expected CAP value
  function automatic logic [31:0] cap_value();
    return {8'd0, 8'd12, 8'd6, 4'd5, 4'(NUM_SLICES)};
  endfunction

  // read every snapshot register and compare with the reference
  task automatic check_snapshots(input string name);
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDRESS_COUNTER + 12'(4 * i), reference_snapshot[i], $sformatf("%s counter %0d", name, i));
    end
  endtask

  // take a snapshot and check it
  task automatic snapshot_and_check(input string name);
    int count_before;
    count_before = snapshot_pulses;
    expect_write(ADDRESS_CMD, 32'h2, 4'hf, 1'b0, {name, " snapshot"});
    check(snapshot_pulses == count_before + 1, {name, ": snapshot command gave no single pulse"});
    check_snapshots(name);
  endtask

  // directed APB phases

  // check the reset values after a reset of both sides
  task automatic phase_reset_values();
    logic [31:0] read_data;
    logic error;
    int waits;
    $display("[tb] reset values");
    // Use the reduction XOR, because Icarus 13 reports some concatenations
    // of known signals as unknown in $isunknown.
    check((^{pready, pslverr, prdata, cfg_req, cfg_ack, cfg_mode, cfg_flush_pulse, counter_clear, counter_snapshot,
             status_in_reset, status_flush_busy, status_in_sync, status_mode, snapshot_value}) !== 1'bx,
          "control output unknown after reset");
    apb_read(ADDRESS_STATUS, read_data, error, waits);
    check(!error, "first STATUS read after reset ended with pslverr");
    check(!$isunknown(read_data) && read_data[3] == 1'b0, $sformatf("STATUS after reset 0x%08h", read_data));
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_CAP, cap_value(), "CAP");
    expect_read(ADDRESS_CTRL, 32'd0, "CTRL after reset");
    expect_read(ADDRESS_CMD, 32'd0, "CMD");
    check_snapshots("after reset");
  endtask

  // write and read every register
  task automatic phase_registers();
    logic [31:0] read_data;
    logic error;
    int waits;
    int count_before;
    $display("[tb] register access");
    for (int mode = 0; mode < 3; mode++) begin
      expect_write(ADDRESS_CTRL, 32'(mode) | (random32() & 32'hffff_fffc), 4'hf, 1'b0, "CTRL");
      expected_mode = 2'(mode);
      expect_read(ADDRESS_CTRL, 32'(mode), "CTRL");
      check(cfg_mode == 2'(mode), "core mode differs from CTRL");
    end

    // reject mode 3
    expect_write(ADDRESS_CTRL, 32'h3, 4'hf, 1'b1, "CTRL mode 3");
    expect_read(ADDRESS_CTRL, 32'(expected_mode), "CTRL after mode 3");

    // honour the byte strobes
    expect_write(ADDRESS_CTRL, 32'h0, 4'b1110, 1'b0, "CTRL without byte 0");
    expect_read(ADDRESS_CTRL, 32'(expected_mode), "CTRL after a write without byte 0");
    expect_write(ADDRESS_CTRL, 32'h3, 4'b1110, 1'b0, "CTRL mode 3 without byte 0");
    expect_read(ADDRESS_CTRL, 32'(expected_mode), "CTRL after mode 3 without byte 0");
    expect_write(ADDRESS_CTRL, 32'hffff_ff01, 4'b0001, 1'b0, "CTRL byte 0 only");
    expected_mode = 2'd1;
    expect_read(ADDRESS_CTRL, 32'h1, "CTRL after byte 0 only");
    count_before = flush_pulses;
    expect_write(ADDRESS_CMD, 32'h7, 4'b1110, 1'b0, "CMD without byte 0");
    idle(4);
    check(flush_pulses == count_before, "CMD without byte 0 started a flush");

    // ignore writes to read-only registers
    expect_write(ADDRESS_ID, 32'hffff_ffff, 4'hf, 1'b0, "ID");
    expect_write(ADDRESS_CAP, 32'hffff_ffff, 4'hf, 1'b0, "CAP");
    expect_write(ADDRESS_STATUS, 32'hffff_ffff, 4'hf, 1'b0, "STATUS");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_read(ADDRESS_CAP, cap_value(), "CAP after a write");
    for (int i = 0; i < 7; i++) begin
      expect_write(ADDRESS_COUNTER + 12'(4 * i), 32'hffff_ffff, 4'hf, 1'b0, "counter");
    end
    check_snapshots("after counter writes");

    // refuse unmapped addresses
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      if (i < 8) begin
        address = (i == 0) ? 12'h014 : (i == 1) ? 12'h018 : (i == 2) ? 12'h01C : (i == 3) ? 12'h03C :
                  (i == 4) ? 12'h040 : (i == 5) ? 12'h100 : (i == 6) ? 12'h800 : 12'hFFC;
      end else begin
        address = {6'(1 + random_below(63)), 6'(random32())};
      end
      apb_read(address, read_data, error, waits);
      check(error && read_data == 32'd0, $sformatf("read of unmapped 0x%03h not refused", address));
      check(waits == 0, "refused read had wait states");
      expect_write(address, random32(), 4'hf, 1'b1, $sformatf("unmapped 0x%03h", address));
    end
    expect_read(ADDRESS_CTRL, 32'(expected_mode), "CTRL after unmapped writes");
  endtask

  // exercise the commands and the counters
  task automatic phase_commands();
    logic [31:0] read_data;
    logic error;
    int waits;
    int count_before;
    $display("[tb] commands and counters");

    // flush
    count_before = flush_pulses;
    expect_write(ADDRESS_CMD, 32'h1, 4'hf, 1'b0, "flush");
    check(flush_pulses == count_before + 1, "flush command gave no single pulse");
    apb_read(ADDRESS_STATUS, read_data, error, waits);
    check(read_data[1] == 1'b1, "STATUS does not show the flush right after the command");
    repeat (60) begin
      idle(1);
      if (!flush_busy) begin
        break;
      end
    end
    idle(4);
    apb_read(ADDRESS_STATUS, read_data, error, waits);
    check(read_data[1] == 1'b0, "STATUS still shows a flush after it ended");

    // snapshot, clear, both, none
    snapshot_and_check("first");
    idle(20);
    snapshot_and_check("second");
    count_before = clear_pulses;
    expect_write(ADDRESS_CMD, 32'h4, 4'hf, 1'b0, "clear");
    check(clear_pulses == count_before + 1, "clear command gave no single pulse");
    snapshot_and_check("after clear");
    count_before = clear_pulses;
    expect_write(ADDRESS_CMD, 32'h6, 4'hf, 1'b0, "snapshot and clear");
    check(clear_pulses == count_before + 1, "snapshot and clear gave no clear pulse");
    check_snapshots("snapshot and clear");
    snapshot_and_check("after snapshot and clear");
    count_before = flush_pulses + snapshot_pulses + clear_pulses;
    expect_write(ADDRESS_CMD, 32'h0, 4'hf, 1'b0, "empty command");
    idle(2);
    check(flush_pulses + snapshot_pulses + clear_pulses == count_before, "empty command gave a pulse");

    // count through the wrap of 32 bits
    events_on = 1'b0;
    idle(2);
    @(posedge clk);
    #0.1;
    force counters.count = {7{32'hffff_fff0}};
    for (int i = 0; i < 7; i++) begin
      reference_count[i] = 32'hffff_fff0 + 32'(last_increment[i]);
    end
    #0.2;
    release counters.count;
    events_on = 1'b1;
    idle(3);
    events_on = 1'b0;
    idle(1);
    snapshot_and_check("wrap");
    check(reference_snapshot[3] < 32'h100, "wrap test did not wrap");
    events_on = 1'b1;
  endtask

  // check wait states and the busy flag
  task automatic phase_wait_states();
    logic [31:0] read_data;
    logic error;
    int first_waits;
    int second_waits;
    int waits;
    $display("[tb] wait states");
    idle(8);
    apb_read(ADDRESS_CTRL, read_data, error, first_waits);
    apb_read(ADDRESS_CTRL, read_data, error, second_waits);
    check(first_waits >= 2, $sformatf("core read with only %0d wait states", first_waits));
    check(second_waits > first_waits, $sformatf("read after a read waited %0d, first %0d", second_waits, first_waits));
    apb_read(ADDRESS_STATUS, read_data, error, waits);
    check(waits == 0 && read_data[3] == 1'b1, $sformatf("STATUS during handshake: waits %0d busy %b", waits, read_data[3]));
    expect_read(ADDRESS_ID, ID_VALUE, "ID during handshake");
    idle(8);
    apb_read(ADDRESS_STATUS, read_data, error, waits);
    check(waits == 0 && read_data[3] == 1'b0, "STATUS busy after the handshake ended");
    apb_write(ADDRESS_CTRL, 32'(expected_mode), 4'hf, error, first_waits);
    apb_write(ADDRESS_CMD, 32'h0, 4'hf, error, second_waits);
    check(first_waits >= 2 && second_waits > first_waits, "write after a write did not wait for the handshake");
    $display("[tb]   core read %0d and %0d wait states back to back", first_waits, second_waits);
  endtask

  // random traffic against the register model
  task automatic phase_random(input int transfers);
    logic [31:0] read_data;
    logic [31:0] data;
    logic [11:0] address;
    logic [3:0] strobe;
    logic write;
    logic error;
    logic aborted;
    logic expect_error;
    int waits;
    int flush_before;
    int snapshot_before;
    int clear_before;
    real now;
    $display("[tb] %0d random transfers", transfers);
    for (int n = 0; n < transfers; n++) begin
      case (random_below(10))
        0: address = ADDRESS_ID;
        1: address = ADDRESS_CAP;
        2, 3: address = ADDRESS_CTRL;
        4: address = ADDRESS_CMD;
        5: address = ADDRESS_STATUS;
        6, 7: address = ADDRESS_COUNTER + 12'(4 * random_below(8));
        default: address = 12'(random32());
      endcase
      address[1:0] = 2'(random32());
      write = (random_below(2) == 0);
      data = random32();
      if (address[11:2] == 10'd3 && random_below(2) == 0) begin
        data[2:0] = 3'b000;
      end
      strobe = 4'(random32());
      flush_before = flush_pulses;
      snapshot_before = snapshot_pulses;
      clear_before = clear_pulses;
      apb_access(write, address, data, strobe, read_data, error, waits, aborted);
      expect_error = !(address[11:2] <= 10'd4 || (address[11:2] >= 10'd8 && address[11:2] <= 10'd14));
      if (write && address[11:2] == 10'd2 && strobe[0] && data[1:0] == 2'd3) begin
        expect_error = 1'b1;
      end
      check(error == expect_error, $sformatf("random %s 0x%03h: pslverr %b", write ? "write" : "read", address, error));
      if (write) begin
        check(read_data == 32'd0, "random write returned data");
        if (!error && address[11:2] == 10'd2 && strobe[0]) begin
          expected_mode = data[1:0];
        end
        if (address[11:2] == 10'd3 && strobe[0]) begin
          check(flush_pulses - flush_before == 32'(data[0]), "random flush pulse count");
          check(snapshot_pulses - snapshot_before == 32'(data[1]), "random snapshot pulse count");
          check(clear_pulses - clear_before == 32'(data[2]), "random clear pulse count");
        end else begin
          check(flush_pulses + snapshot_pulses + clear_pulses == flush_before + snapshot_before + clear_before,
                "pulse from a write that is no command");
        end
      end else if (!error) begin
        case (address[11:2])
          10'd0: check(read_data == ID_VALUE, "random ID");
          10'd1: check(read_data == cap_value(), "random CAP");
          10'd2: check(read_data == 32'(expected_mode), $sformatf("random CTRL 0x%08h", read_data));
          10'd3: check(read_data == 32'd0, "random CMD read");
          10'd4: begin
            now = $realtime;
            check(read_data[31:6] == '0 && read_data[0] == 1'b0, $sformatf("random STATUS 0x%08h", read_data));
            if (now - block_mode_changed > 60.0) begin
              check(read_data[5:4] == last_block_mode, "STATUS block mode");
            end
            if (now - in_sync_changed > 60.0) begin
              check(read_data[2] == in_sync, "STATUS in sync");
            end
          end
          default: check(read_data == reference_snapshot[address[4:2]], $sformatf("random counter %0d", address[4:2]));
        endcase
      end
      if (!error && (write ? (address[11:2] == 10'd2 || address[11:2] == 10'd3) && strobe[0] :
                             (address[11:2] == 10'd2 || (address[11:2] >= 10'd8 && address[11:2] <= 10'd14)))) begin
        check(waits >= 2, "core access without wait states");
      end else begin
        check(waits == 0, $sformatf("local or refused access to 0x%03h had %0d wait states", address, waits));
      end
      if (random_below(3) == 0) begin
        idle(random_below(12));
      end
    end
  endtask

  // reset phases

  // access the core registers around a core reset of the minimum length
  task automatic phase_core_reset_windows(input int rounds);
    logic [31:0] read_data;
    logic error;
    logic core_access;
    int waits;
    real fall_time;
    real release_time;
    real now;
    real earliest;
    int k;
    int served [8];
    int refused [8];
    $display("[tb] core reset alone, accesses around its start and end");
    for (int i = 0; i < 8; i++) begin
      served[i] = 0;
      refused[i] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      expect_write(ADDRESS_CTRL, 32'h2, 4'hf, 1'b0, "CTRL before core reset");
      idle(8);

      // let the reset fall inside the setup cycle of an access
      fork
        begin
          wait_async(PCLK_PERIOD - 1.5);
          rst_n = 1'b0;
          fall_time = $realtime;
        end
      join_none
      forever begin
        core_access = (random_below(2) == 0);
        now = $realtime;
        earliest = fall_time + core_reset_ns;
        if (!rst_n && earliest < now + PCLK_PERIOD - 1.5) begin
          break;
        end
        apb_read(core_access ? ADDRESS_CTRL : ADDRESS_CMD, read_data, error, waits);
        k = pclk_edge(decision_time) - pclk_edge(fall_time);
        if (k >= 1 && core_access) begin
          check(error, $sformatf("CTRL read decided at edge %0d after rst_n fell was served", k));
        end
        if (k >= 4) begin
          check(error, $sformatf("CMD read decided at edge %0d after rst_n fell was served", k));
        end
        if (random_below(2) == 0) begin
          idle(1);
        end
      end

      // let the reset rise inside the setup cycle of the next access
      if (earliest < now) begin
        earliest = now;
      end
      fork
        begin
          #(earliest - now);
          wait_async(now + PCLK_PERIOD - 1.5 - earliest);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join_none
      if (random_below(2) == 0) begin
        idle(1);
      end
      for (int i = 0; i < 8; i++) begin
        apb_read(ADDRESS_CTRL, read_data, error, waits);
        k = pclk_edge(decision_time) - pclk_edge(release_time);
        check(k >= 1, "access decided before the reset ended");
        if (k < 8 && error) begin
          refused[k]++;
        end
        if (k < 8 && !error) begin
          served[k]++;
        end
        if (k <= 2) begin
          check(error, $sformatf("CTRL read decided at edge %0d after rst_n rose was served", k));
        end
        if (k >= 5) begin
          check(!error && read_data == 32'd0, $sformatf("CTRL read at edge %0d after rst_n rose: err %b data %0d", k, error, read_data));
        end
        if (random_below(2) == 0) begin
          idle(1);
        end
      end
      idle(8);
      apb_read(ADDRESS_STATUS, read_data, error, waits);
      check(!error && read_data[0] == 1'b0 && read_data[3] == 1'b0, "STATUS after core reset");
      check_snapshots("after core reset");
    end
    for (int i = 1; i < 8; i++) begin
      $display("[tb]   CTRL read decided at edge %0d after rst_n rose: %0d served, %0d refused", i, served[i], refused[i]);
    end
    check(refused[1] > 0 && refused[2] > 0, "no access was decided in the first two cycles after the core reset");
    expected_mode = 2'd0;
  endtask

  // Sweep a reset over a transfer to a core register in steps of
  // SWEEP_NS / steps, one clk cycle with 76 steps. kind 0 is a core reset,
  // 1 an APB reset, 2 both; access 0 is a CTRL write, 1 a flush, 2 a
  // counter read.
  task automatic phase_reset_sweep(input int kind, input int access, input int steps);
    logic [31:0] read_data;
    logic [31:0] expected_data;
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    logic aborted;
    logic req_seen;
    logic reset_done;
    logic [31:0] sweep_data;
    logic sweep_error;
    logic sweep_aborted;
    int waits;
    int unsigned executed_before;
    int unsigned executed_after;
    int unsigned flushes;
    int unsigned mark;
    int ok_count;
    int error_count;
    int abort_count;
    ok_count = 0;
    error_count = 0;
    abort_count = 0;
    $display("[tb] %0s reset over a %0s", kind == 0 ? "core" : kind == 1 ? "APB" : "core and APB",
             access == 0 ? "CTRL write" : access == 1 ? "flush" : "counter read");
    for (int step = 0; step < steps; step++) begin
      real offset;
      offset = real'(step) * SWEEP_NS / real'(steps) + random_ns(SWEEP_NS / real'(steps));

      // set a known state
      expect_write(ADDRESS_CTRL, 32'h1, 4'hf, 1'b0, "CTRL before the sweep");
      expected_mode = 2'd1;
      snapshot_and_check("before the sweep");
      expected_data = reference_snapshot[3];
      idle(8);
      address = (access == 0) ? ADDRESS_CTRL : (access == 1) ? ADDRESS_CMD : ADDRESS_COUNTER + 12'd12;
      data = (access == 0) ? 32'h2 : 32'h1;

      // start the transfer and the reset together
      executed_before = executions;
      flushes = flush_pulses;
      req_seen = 1'b0;
      reset_done = 1'b0;
      fork
        begin
          #(offset);
          if (kind != 1) begin
            rst_n = 1'b0;
          end
          if (kind != 0) begin
            presetn = 1'b0;
          end
          if (kind == 2) begin
            #(apb_reset_ns);
            presetn = 1'b1;
            #(core_reset_ns - apb_reset_ns);
            rst_n = 1'b1;
          end else begin
            #(kind == 0 ? core_reset_ns : apb_reset_ns);
            rst_n = 1'b1;
            presetn = 1'b1;
          end
          reset_done = 1'b1;
        end
        begin
          #(offset);
          req_seen = cfg_req;
        end
      join_none
      apb_access(access != 2, address, data, 4'hf, sweep_data, sweep_error, waits, sweep_aborted);

      // let the reset end
      wait (reset_done);
      pclk_step();
      mark = executions;
      executed_before = mark - executed_before;

      // access in the first cycle after the reset ends
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, 4'h0, read_data, error, waits, aborted);
      if (kind == 1) begin
        check(!aborted && !error, "first access after the APB reset failed");
        check(read_data[3] == 1'b0, "handshake still busy in the first access after the APB reset");
        check(read_data[0] == 1'b0, "core shown in reset after an APB reset alone");
      end
      wait_core_ready();
      idle(4);
      executed_after = executions - mark;
      check(executed_after == 0, $sformatf("request executed after the reset ended (offset %0.3f)", offset));
      check(executed_before <= 1, "request executed more than once");
      if (sweep_aborted) begin
        abort_count++;
      end else if (sweep_error) begin
        error_count++;
      end else begin
        ok_count++;
        check(executed_before == 1, "transfer completed without the core executing it");
        if (access == 2) begin
          check(sweep_data == expected_data, $sformatf("counter read across a reset returned 0x%08h, expected 0x%08h (offset %0.3f)", sweep_data, expected_data, offset));
        end
      end
      if (kind == 1 && req_seen) begin
        check(executed_before == 1, "APB reset lost a request that was raised");
      end
      if (access == 1) begin
        check(flush_pulses - flushes <= 1, "more than one flush pulse");
      end

      // the core keeps its mode across an APB reset and loses it in a core reset
      if (kind == 1) begin
        if (access == 0 && executed_before == 1) begin
          expected_mode = 2'd2;
        end
      end else begin
        expected_mode = 2'd0;
      end
      expect_read(ADDRESS_CTRL, 32'(expected_mode), "CTRL after the reset");
      check(cfg_mode == expected_mode, "core mode after the reset");
      snapshot_and_check("after the reset");
    end
    $display("[tb]   %0d completed, %0d pslverr, %0d abandoned", ok_count, error_count, abort_count);
  endtask

  // check the test-mode bypass of both reset synchronizers
  task automatic phase_test_mode();
    $display("[tb] reset synchronizer test mode");
    idle(2);
    test_mode = 1'b1;
    for (int i = 0; i < 20; i++) begin
      wait_async(3.0);
      rst_n = !rst_n;
      presetn = !presetn;
      #0.001;
      check(rst === !rst_n && prst === !presetn, "test mode does not pass the reset pin through");
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.001;
    check(rst === 1'b1 && prst === 1'b1, "test mode reset not asserted");
    test_mode = 1'b0;
    #0.001;
    check(rst === 1'b1 && prst === 1'b1, "reset released when test mode ended");
    #(core_reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    pclk_step();
    wait_core_ready();
    expected_mode = 2'd0;
    expect_read(ADDRESS_CTRL, 32'd0, "CTRL after test mode");
  endtask

  // clock gate and memories

  int unsigned gate_expected = 0;
  int unsigned gate_seen = 0;
  logic gate_done = 1'b0;

  // tell whether a time lies on a clk edge of the given polarity
  function automatic logic on_clk_edge(input real now, input real offset);
    real position;
    position = now - clk_phase - offset;
    position = position - CLK_PERIOD * $floor(position / CLK_PERIOD);
    return (position < 0.0001) || (position > CLK_PERIOD - 0.0001);
  endfunction

  // every gated edge must sit on a clk edge
  always @(posedge gated_clk) begin
    real now;
    now = $realtime;
    if (!gate_done && now > 0) begin
      gate_seen++;
      check(on_clk_edge(now, CLK_PERIOD / 2.0), "gated clock rose off a clk rising edge");
    end
  end

  always @(negedge gated_clk) begin
    real now;
    now = $realtime;
    if (!gate_done && now > 0) begin
      check(on_clk_edge(now, 0.0), "gated clock fell off a clk falling edge");
    end
  end

  // The latch is open while clk is low, so the enable at the rising edge
  // decides the pulse.
  always @(posedge clk) begin
    if (!gate_done && (gate_enable || gate_test)) begin
      gate_expected++;
    end
  end

  always @(negedge clk) begin
    if (!gate_done) begin
      check(gate_seen == gate_expected, "gated clock pulse count differs from the enable");
    end
  end

  // toggle the enables at random times, also while clk is high
  task automatic run_clock_gate(input int changes);
    for (int i = 0; i < changes; i++) begin
      wait_async(1.7);
      if (random_below(8) == 0) begin
        gate_test = !gate_test;
      end else begin
        gate_enable = !gate_enable;
      end
    end
    gate_enable = 1'b0;
    gate_test = 1'b0;
    @(negedge clk);
    @(negedge clk);
    gate_done = 1'b1;
    check(gate_expected > 100 && gate_expected < 2 * changes, "too few gated pulses");
    $display("[tb] clock gate: %0d pulses over %0d enable changes", gate_expected, changes);
  endtask

  // check the data memory against a shadow copy
  task automatic run_data_ram(input int cycles);
    logic [255:0] shadow [256];
    logic [255:0] expected;
    logic pending;
    int density;
    $display("[tb] data memory");

    // read unwritten words to see the random fill
    density = 0;
    for (int i = 0; i < 33; i++) begin
      @(posedge clk);
      #0.1;
      if (i > 0) begin
        density += ones(data_rdata);
      end
      data_ce <= (i < 32);
      data_we <= 1'b0;
      data_addr <= 8'(i * 7);
    end
    check(density > 32 * 100 && density < 32 * 156, $sformatf("initial contents not random: %0d ones", density));

    // fill every word, then mix reads and writes
    for (int i = 0; i < 256; i++) begin
      @(posedge clk);
      shadow[i] = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      data_ce <= 1'b1;
      data_we <= 1'b1;
      data_addr <= 8'(i);
      data_wdata <= shadow[i];
    end
    pending = 1'b0;
    expected = '0;
    for (int i = 0; i < cycles; i++) begin
      logic [7:0] address;
      logic [255:0] word;
      @(posedge clk);
      #0.1;
      if (pending) begin
        check(data_rdata === expected, "data memory read differs from the shadow");
      end
      address = 8'(random32());
      word = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      pending = 1'b0;
      data_addr <= address;
      data_wdata <= word;
      case (random_below(3))
        0: begin
          data_ce <= 1'b1;
          data_we <= 1'b1;
          shadow[address] = word;
        end
        1: begin
          data_ce <= 1'b1;
          data_we <= 1'b0;
          pending = 1'b1;
          expected = shadow[address];
        end
        default: begin
          data_ce <= 1'b0;
          data_we <= 1'b1;
        end
      endcase
    end
    @(posedge clk);
    data_ce <= 1'b0;
  endtask

  // check the syndrome memory against a shadow copy
  task automatic run_syn_ram(input int cycles);
    logic [63:0] shadow [64];
    logic [63:0] expected;
    logic pending;
    int collisions;
    $display("[tb] syndrome memory");
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      shadow[i] = {random32(), random32()};
      syn_ren <= 1'b0;
      syn_wen <= 1'b1;
      syn_waddr <= 6'(i);
      syn_wdata <= shadow[i];
      syn_wmask <= '1;
    end
    pending = 1'b0;
    expected = '0;
    collisions = 0;
    for (int i = 0; i < cycles; i++) begin
      logic [5:0] read_address;
      logic [5:0] write_address;
      logic [63:0] word;
      logic [63:0] mask;
      logic read;
      logic write;
      @(posedge clk);
      #0.1;
      if (pending) begin
        check(syn_rdata === expected, "syndrome memory read differs from the shadow");
      end
      read = (random_below(4) != 0);
      write = (random_below(2) == 0);
      read_address = 6'(random32());
      write_address = (random_below(3) == 0) ? read_address : 6'(random32());
      word = {random32(), random32()};
      mask = {random32(), random32()};
      syn_ren <= read;
      syn_raddr <= read_address;
      syn_wen <= write;
      syn_waddr <= write_address;
      syn_wdata <= word;
      syn_wmask <= mask;
      pending = read;
      expected = shadow[read_address];
      if (read && write && read_address == write_address) begin
        collisions++;
      end
      if (write) begin
        shadow[write_address] = (shadow[write_address] & ~mask) | (word & mask);
      end
    end
    @(posedge clk);
    syn_ren <= 1'b0;
    syn_wen <= 1'b0;
    check(collisions > 10, "too few same-address reads and writes");
  endtask

  // test sequence

  initial begin
    int steps;
    steps = 76;
    void'($value$plusargs("steps=%d", steps));
    #0.001;

    // power up with both resets at their minimum length
    fork
      begin
        #(core_reset_ns + random_ns(2.0));
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_ns + random_ns(2.0));
        presetn = 1'b1;
      end
      run_clock_gate(3000);
      begin
        run_data_ram(3000);
        run_syn_ram(3000);
      end
    join_none
    wait (presetn == 1'b1);
    pclk_step();
    phase_reset_values();
    phase_registers();
    phase_commands();
    phase_wait_states();
    phase_random(400);
    phase_core_reset_windows(24);
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        phase_reset_sweep(kind, access, steps);
      end
    end
    phase_random(200);
    phase_test_mode();
    phase_random(100);
    wait (gate_done);

    $display("[tb] %0d checks, %0d failures; pulses: %0d flush, %0d snapshot, %0d clear (%0d clears met events)",
             checks, errors, flush_pulses, snapshot_pulses, clear_pulses, clears_with_events);
    check(clears_with_events > 0, "no clear met an event in its own cycle");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "%0d failures", errors);
    end
  end

endmodule
