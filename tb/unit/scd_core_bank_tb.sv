// Syndrome bank unit test

module scd_core_bank_tb;

  localparam int OPERATIONS = 20000;
  localparam int WATCHDOG = 200000;

  logic        clk;
  logic        rst;
  logic        cmd_read;
  logic        cmd_rmw;
  logic [5:0]  cmd_read_addr;
  logic        cmd_write;
  logic [5:0]  cmd_write_addr;
  logic [5:0]  cmd_write_mask;
  logic [63:0] write_data;
  logic [57:0] rmw_delta;
  logic [63:0] read_data;

  // operands that the bank takes one and two cycles after the command
  logic [63:0] data_next;
  logic [57:0] delta_next;
  logic [57:0] delta_later;

  logic [63:0] reference [64];
  logic [63:0] expected [3];
  logic        expect_valid [3];
  int          errors;
  int          reads_checked;
  int          cycle;
  logic        rmw_last;

  scd_synbank dut (
    .clk(clk),
    .rst(rst),
    .cmd_read(cmd_read),
    .cmd_rmw(cmd_rmw),
    .cmd_read_addr(cmd_read_addr),
    .cmd_write(cmd_write),
    .cmd_write_addr(cmd_write_addr),
    .cmd_write_mask(cmd_write_mask),
    .write_data(write_data),
    .rmw_delta(rmw_delta),
    .read_data(read_data)
  );

  // expand a write mask code the way the bank does
  function automatic logic [63:0] expand_mask(input logic [5:0] code);
    logic [63:0] mask;
    for (int h = 0; h < 2; h++) begin
      mask[32*h+:28] = {28{code[3*h]}};
      mask[32*h+28] = code[3*h+1];
      mask[32*h+29+:3] = {3{code[3*h+2]}};
    end
    return mask;
  endfunction

  function automatic logic [63:0] expand_delta(input logic [57:0] delta);
    return {3'b000, delta[57:29], 3'b000, delta[28:0]};
  endfunction

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // present a command and the operands of earlier ones
  task automatic command(input logic read, input logic rmw, input logic [5:0] read_addr, input logic [57:0] delta,
                         input logic write, input logic [5:0] write_addr, input logic [63:0] data, input logic [5:0] mask);
    @(negedge clk);
    write_data = data_next;
    rmw_delta = delta_later;
    delta_later = delta_next;
    data_next = data;
    delta_next = delta;
    cmd_read = read;
    cmd_rmw = rmw;
    cmd_read_addr = read_addr;
    cmd_write = write;
    cmd_write_addr = write_addr;
    cmd_write_mask = mask;
    for (int i = 2; i > 0; i--) begin
      expect_valid[i] = expect_valid[i-1];
      expected[i] = expected[i-1];
    end
    expect_valid[0] = 1'b0;
  endtask

  initial begin
    int mode;
    logic [63:0] data;
    logic [57:0] delta;
    logic [5:0] hot;
    errors = 0;
    reads_checked = 0;
    rst = 1'b1;
    cmd_read = 1'b0;
    cmd_rmw = 1'b0;
    cmd_write = 1'b0;
    cmd_read_addr = '0;
    cmd_write_addr = '0;
    cmd_write_mask = '0;
    write_data = '0;
    rmw_delta = '0;
    data_next = '0;
    delta_next = '0;
    delta_later = '0;
    rmw_last = 1'b0;
    for (int i = 0; i < 3; i++) begin
      expect_valid[i] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // fill every word
    $display("bank: filling 64 words");
    for (int a = 0; a < 64; a++) begin
      data = {$urandom, $urandom};
      command(1'b0, 1'b0, '0, '0, 1'b1, 6'(a), data, 6'b111111);
      reference[a] = data;
    end
    command(1'b0, 1'b0, '0, '0, 1'b0, '0, '0, '0);
    command(1'b0, 1'b0, '0, '0, 1'b0, '0, '0, '0);

    // random traffic on a few hot words
    $display("bank: %0d random cycles", OPERATIONS);
    for (int n = 0; n < OPERATIONS; n++) begin
      logic write;
      logic read;
      logic rmw;
      logic [5:0] write_addr;
      logic [5:0] read_addr;
      logic [5:0] mask;
      mode = (n / 2000) % 3;
      hot = (mode == 0) ? 6'($urandom_range(0, 1)) : 6'($urandom_range(0, 63));

      // a plain write may not follow a read-modify-write
      write = !rmw_last && ($urandom_range(0, 2) == 0);
      write_addr = (mode == 2) ? 6'($urandom_range(0, 63)) : hot;
      data = {$urandom, $urandom};
      mask = 6'($urandom);
      read = ($urandom_range(0, 3) != 0);
      rmw = read && ($urandom_range(0, 2) != 0);
      read_addr = (mode == 0) ? 6'($urandom_range(0, 1)) : hot;
      delta = {$urandom, $urandom};
      command(read, rmw, read_addr, delta, write, write_addr, data, mask);

      if (write) begin
        reference[write_addr] = (reference[write_addr] & ~expand_mask(mask)) | (data & expand_mask(mask));
      end
      expect_valid[0] = read && !rmw;
      expected[0] = reference[read_addr];
      if (read && rmw) begin
        reference[read_addr] = reference[read_addr] ^ expand_delta(delta);
      end
      rmw_last = read && rmw;

      if ((n % 5000) == 0) begin
        $display("bank: cycle %0d, %0d reads checked, %0d errors", n, reads_checked, errors);
      end
    end

    // read back every word
    command(1'b0, 1'b0, '0, '0, 1'b0, '0, '0, '0);
    for (int a = 0; a < 64; a++) begin
      command(1'b1, 1'b0, 6'(a), '0, 1'b0, '0, '0, '0);
      expect_valid[0] = 1'b1;
      expected[0] = reference[a];
    end
    for (int i = 0; i < 4; i++) begin
      command(1'b0, 1'b0, '0, '0, 1'b0, '0, '0, '0);
    end

    if (reads_checked < OPERATIONS / 4) begin
      $display("bank: only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("bank: %0d reads checked", reads_checked);
      $display("BANK PASS");
      $finish;
    end else begin
      $display("BANK FAIL: %0d errors", errors);
      $fatal(1, "bank test failed");
    end
  end

  // A read issued at a negative edge returns two cycles later.
  always @(posedge clk) begin
    if (!rst && expect_valid[2]) begin
      reads_checked++;
      if (read_data !== expected[2]) begin
        errors++;
        if (errors < 10) begin
          $display("bank: read mismatch at time %0t: got %h expected %h", $time, read_data, expected[2]);
        end
      end
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > WATCHDOG) begin
        $display("BANK FAIL: watchdog");
        $fatal(1, "watchdog");
      end
    end
  end

endmodule
