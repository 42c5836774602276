// Four-state reset testbench

module scd_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int CHECK_CYCLES = 400;
  localparam int READY_LIMIT = 20;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h010;

  // ports, driven to known values
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] ing_data = '0;
  logic ing_valid = 1'b0;
  logic ing_sync = 1'b0;
  logic ing_credit;
  logic [127:0] egr_data;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  scd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_sync(ing_sync),
    .ing_credit(ing_credit),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .pclk(pclk),
    .presetn(presetn),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, pclk offset so that no edges line up
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.7ns;
    forever begin
      pclk = !pclk;
      #(PCLK_PERIOD / 2);
    end
  end

  // The macro models fill their arrays with random bits. Overwrite them with
  // X before the first clock edge, so that no read of an unwritten word can
  // look known.
  for (genvar slot = 0; slot < 6; slot++) begin : clear_data
    initial begin
      #1ps;
      for (int word = 0; word < 256; word++) begin
        dut.data[slot].port.ram.memory.array[word] = 'x;
      end
      dut.data[slot].port.ram.memory.rd_out = 'x;
    end
  end

  for (genvar bank = 0; bank < 12; bank++) begin : clear_banks
    initial begin
      #1ps;
      for (int word = 0; word < 64; word++) begin
        dut.banks[bank].synbank.memory.memory.array[word] = 'x;
      end
      dut.banks[bank].synbank.memory.memory.rdata_out = 'x;
    end
  end

  // check the outputs of each domain once its reset has ended
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int failures = 0;
  string first_failure = "";

  task automatic report(input string what);
    failures++;
    if (failures <= 20) begin
      $display("XPROP ERROR %0t: %s", $realtime, what);
    end
    if (first_failure == "") begin
      first_failure = what;
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(ing_credit)) begin
        report($sformatf("ing_credit is %b", ing_credit));
      end
      if ($isunknown(egr_valid)) begin
        report($sformatf("egr_valid is %b", egr_valid));
      end else if (egr_valid && $isunknown(egr_data)) begin
        report("egr_data is unknown while egr_valid is high");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown(pready)) begin
        report($sformatf("pready is %b", pready));
      end else if (pready && $isunknown(prdata)) begin
        report($sformatf("prdata is %h while pready is high", prdata));
      end
      if ($isunknown(pslverr)) begin
        report($sformatf("pslverr is %b", pslverr));
      end
    end
  end

  // read one register and check the data is known
  task automatic apb_read(input bit [11:0] address);
    int waited;
    @(posedge pclk);
    #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < READY_LIMIT);
    if (pready !== 1'b1) begin
      report($sformatf("no pready within %0d cycles on a read of 0x%03h", READY_LIMIT, address));
    end else if ($isunknown(prdata) || $isunknown(pslverr)) begin
      report($sformatf("read of 0x%03h returned prdata %h pslverr %b", address, prdata, pslverr));
    end else begin
      $display("XPROP read 0x%03h = 0x%08h, pslverr %b, %0d wait states", address, prdata, pslverr, waited - 1);
    end
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  int core_reset_ps = 0;
  int apb_reset_ps = 0;
  realtime core_reset_length;
  realtime apb_reset_length;

  initial begin
    // Hold each reset for its minimum length: 3 pclk plus 4 clk periods for
    // rst_n, and 2 pclk plus 5 clk periods for presetn.
    core_reset_length = 3 * PCLK_PERIOD + 4 * CLK_PERIOD;
    apb_reset_length = 2 * PCLK_PERIOD + 5 * CLK_PERIOD;
    if ($value$plusargs("core_reset_ps=%d", core_reset_ps)) begin
      core_reset_length = core_reset_ps * 1ps;
    end
    if ($value$plusargs("apb_reset_ps=%d", apb_reset_ps)) begin
      apb_reset_length = apb_reset_ps * 1ps;
    end
    $display("XPROP rst_n low for %0.3f ns, presetn low for %0.3f ns", core_reset_length, apb_reset_length);

    // let the unreset logic run, then assert both resets together
    #20.3ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(apb_reset_length);
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
      begin
        #(core_reset_length);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
    join
    $display("XPROP both resets released at %0.3f ns", $realtime);

    // watch the idle design, then read an APB-side and a core register
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("XPROP %0d core cycles after release checked", CHECK_CYCLES);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_CTRL);
    repeat (20) @(posedge clk);

    $display("XPROP %0d core samples, %0d APB samples", core_checks, apb_checks);
    if (failures == 0) begin
      $display("XPROP RESULT PASS");
    end else begin
      $display("XPROP RESULT FAIL %s (%0d errors)", first_failure, failures);
    end
    $finish;
  end

endmodule
