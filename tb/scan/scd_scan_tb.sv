// Scan shift testbench

module scd_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 32;
  localparam realtime PERIOD = 10ns;

  // tester clock on both clock pins
  logic tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] egr_data;
  logic egr_valid;
  logic ing_credit;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  scd dut (
    .clk(tester_clock),
    .rst_n(1'b1),
    .ing_data(128'b0),
    .ing_valid(1'b0),
    .ing_sync(1'b0),
    .ing_credit(ing_credit),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(1'b0),
    .pclk(tester_clock),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'b0),
    .pwdata(32'b0),
    .pstrb(4'b0),
    .pprot(3'b0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int parity [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed = 1;
  int cycles = 0;
  int expected_bits = 0;
  bit expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // read each chain's length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]) || length[chain] < 1) begin
        $display("SCAN ERROR chain %0d has no length or parity", chain);
        $finish;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // draw a pattern of length + 32 bits for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain] + EXTRA_BITS; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      cycles = (2 * length[chain] + EXTRA_BITS > cycles) ? 2 * length[chain] + EXTRA_BITS : cycles;
      expected_bits += length[chain] + EXTRA_BITS;
    end
    $display("SCAN shifting %0d cycles, seed %0d", cycles, seed);

    // Drive scan_in while the clock is low and compare scan_out before the
    // next rising edge. Bit k leaves a chain of length L after edge k + L - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'($urandom);
      end
      #(PERIOD / 2);
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain] + 1;
        if (bit_index >= 0 && bit_index < pattern[chain].size()) begin
          expected = pattern[chain][bit_index] ^ 1'(parity[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("SCAN cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN RESULT chain %0d length %0d parity %0d checked %0d mismatches %0d first %0d",
               chain, length[chain], parity[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE expected %0d", expected_bits);
    $finish;
  end

endmodule
