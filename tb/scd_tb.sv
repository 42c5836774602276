// Polmont-SCD top-level testbench

module scd_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scd_model_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CAP = 12'h004;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_CMD = 12'h00C;
  localparam bit [11:0] ADDR_STATUS = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS = 12'h020;
  localparam int COUNTERS = 7;
  localparam string COUNTER_NAME [COUNTERS] = '{"BLOCKS_IN", "BLOCKS_OUT", "WORDS_OUT", "FLIPS", "FAILS",
                                                "FRAMING", "OVERFLOW"};
  int latency_limit = 3076;
  int latency_limit_two_slices = 3960;
  int block_time_limit_two_slices = 660;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] ing_data = '0;
  logic ing_valid = 1'b0;
  logic ing_sync = 1'b0;
  logic ing_credit;
  logic [127:0] egr_data;
  logic egr_valid;
  logic egr_ready = 1'b0;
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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real pclk_ns = 9.97;
  int timeout_us = 200;
  int rst_n_pclk_min = 3;
  int rst_n_clk_min = 4;
  int presetn_pclk_min = 2;
  int presetn_clk_min = 5;
  int reset_step = 1;
  int restart_encoder = 0;
  int block_count = 16;
  int burst_count = 6;

  // bench state
  int errors = 0;
  int error_prints = 0;
  longint cycle = 0;
  int slices = 3;
  window_decoder decoder;
  staircase_encoder encoder;
  line_channel channel;
  random_source source;
  random_source timing;
  real bit_error_rate = 1.0e-3;
  int next_id = 0;
  bit [1:0] core_mode = MODE_STRONG;
  block_data received_blocks [int];
  block_data clean_blocks [int];
  bit [1:0] block_modes [int];

  // sender state
  typedef struct {
    bit [127:0] data;
    bit sync;
    int block;
    int index;
  } beat_t;
  beat_t beats [$];
  bit sender_run = 1'b0;
  int credits = 0;
  real gap_chance = 0.0;
  int pause_cycles = 0;
  bit line_started = 1'b0;
  longint credit_waits = 0;
  int block_waits [int];
  bit waiting = 1'b0;
  int wait_prints = 0;
  longint beats_sent = 0;
  int sending_block = -1;
  int sending_beat = -1;
  block_data last_queued;

  // reference view of the ingress framing
  bit hunting = 1'b1;
  int beat_index = 0;
  int current_block = -1;
  bit current_pair_ok = 1'b0;
  bit pair_ok_next = 1'b0;
  longint blocks_in = 0;
  longint framing_errors = 0;
  longint first_beat_cycle [int];
  bit flush_requested = 1'b0;

  // reference view of the flush
  bit flush_waiting = 1'b0;
  int line_idle_cycles = 0;

  // egress state
  real ready_chance = 1.0;
  released_block output_block;
  int output_word = 0;
  longint words_seen = 0;
  longint words_total = 0;
  longint last_word_cycle = 0;
  longint first_word_cycle [int];
  longint latency [int];
  bit held_valid = 1'b0;
  bit [127:0] held_data = '0;
  int core_reset_edges = 0;
  longint residual_bits = 0;
  int blocks_checked = 0;

  // report an error
  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    end
    error_prints++;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        #(pclk_ns / 2.0);
        pclk = ~pclk;
      end
    join
  end

  // watchdog
  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(real'(timeout_us) * 1000.0);
    fail($sformatf("watchdog after %0d us in test %s", timeout_us, test_name));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Follow the ingress framing rules for every beat that reaches the pins.
  function automatic void frame_beat(beat_t beat);
    if (beat.sync) begin
      if (!hunting && beat_index != 0) begin
        framing_errors++;
        current_pair_ok = 1'b0;
      end else if (hunting) begin
        current_pair_ok = 1'b0;
      end else begin
        current_pair_ok = pair_ok_next;
      end
      hunting = 1'b0;
      beat_index = 1;
      current_block = beat.block;
      first_beat_cycle[beat.block] = cycle + 1;
      return;
    end
    if (hunting) begin
      return;
    end
    if (beat_index == 0) begin
      framing_errors++;
      hunting = 1'b1;
      return;
    end
    beat_index++;
    if (beat_index == 512) begin
      complete_block(current_block, current_pair_ok);
      beat_index = 0;
      pair_ok_next = 1'b1;
    end
  endfunction

  // hand a block that the ingress completed to the model
  function automatic void complete_block(int id, bit pair_ok);
    block_data received;
    received = received_blocks[id];
    received.mode = core_mode;
    block_modes[id] = core_mode;
    blocks_in++;
    decoder.push(received, pair_ok);
    received_blocks.delete(id);
  endfunction

  // The flush waits for the block in progress. Once its line has brought no beat for
  // LINE_IDLE_CYCLES cycles, the block is dropped without a framing error, and the next
  // beat without sync is then one.
  function automatic void abandon_block();
    $display("bench: block %0d abandoned after %0d beats, line idle for %0d cycles (cycle %0d)", current_block,
             beat_index, line_idle_cycles, cycle);
    received_blocks.delete(current_block);
    beat_index = 0;
  endfunction

  // R9: every valid block leaves, and the next block is not decoded against its predecessor
  function automatic void run_flush();
    decoder.flush();
    pair_ok_next = 1'b0;
    flush_waiting = 1'b0;
    $display("bench: flush runs at cycle %0d, %0d blocks to leave", cycle,
             decoder.outputs.size() + (output_block != null));
  endfunction

  // compare a finished output block with the sent payload
  function automatic void count_residual(released_block done);
    bit [127:0] sent [$];
    int bits;
    if (!clean_blocks.exists(done.id) || clean_blocks[done.id].mode != done.mode) begin
      return;
    end
    clean_blocks[done.id].payload(sent);
    bits = 0;
    foreach (sent[w]) begin
      bits += $countones(sent[w] ^ done.words[w]);
    end
    residual_bits += longint'(bits);
    blocks_checked++;
    clean_blocks.delete(done.id);
  endfunction

  // locate a payload bit in its block for mismatch reports
  function automatic string payload_place(bit [1:0] mode, int word, int bit_index);
    int target;
    int count;
    int r;
    int c;
    target = 128 * word + bit_index;
    count = 0;
    for (int tile = 0; tile < 256; tile++) begin
      if (tile % 16 == 15) begin
        continue;
      end
      for (int i = 0; i < 16; i++) begin
        r = 16 * (tile / 16) + i;
        for (int j = 0; j < 16; j++) begin
          c = 16 * (tile % 16) + j;
          if (c < payload_columns(row_is_strong(mode, r))) begin
            if (count == target) begin
              return $sformatf("tile %0d row %0d column %0d", tile, r, c);
            end
            count++;
          end
        end
      end
    end
    return "outside the block";
  endfunction

  // take one payload word from the pins
  function automatic void take_word(bit [127:0] word);
    bit [127:0] difference;
    int first_bit;
    words_seen++;
    words_total++;
    last_word_cycle = cycle;
    if (output_block == null) begin
      // R1: after a reset no word may leave before the first block's, whatever the memories held
      if (decoder == null || decoder.outputs.size() == 0) begin
        fail($sformatf("word %h leaves with no block released by the model", word));
        return;
      end
      output_block = decoder.outputs.pop_front();
      output_word = 0;
      first_word_cycle[output_block.id] = cycle;
      if (first_beat_cycle.exists(output_block.id)) begin
        latency[output_block.id] = cycle - first_beat_cycle[output_block.id];
      end
    end
    if (word != output_block.words[output_word]) begin
      difference = word ^ output_block.words[output_word];
      first_bit = 0;
      while (!difference[first_bit]) begin
        first_bit++;
      end
      fail($sformatf("block %0d (%s) word %0d: %0d bits differ, first at bit %0d (%s), got %h expected %h",
                     output_block.id, mode_name(output_block.mode), output_word, $countones(difference),
                     first_bit, payload_place(output_block.mode, output_word, first_bit), word,
                     output_block.words[output_word]));
    end
    output_word++;
    if (output_word == output_block.words.size()) begin
      count_residual(output_block);
      output_block = null;
    end
  endfunction

  // sender, framing view and egress monitor
  always @(posedge clk) begin
    cycle++;

    // check the pins while the core is in reset
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 2) begin
      if (egr_valid) begin
        fail("egr_valid high while the core is in reset");
      end
      if (ing_credit) begin
        fail("ing_credit high while the core is in reset");
      end
    end

    // count the edges at which no beat reaches the pins
    if (!rst_n || ing_valid) begin
      line_idle_cycles = 0;
    end else begin
      line_idle_cycles++;
    end

    // R5: the sender's credit count is reset by rst_n and never exceeds the 8-beat buffer
    if (!sender_run) begin
      if (rst_n && ing_credit) begin
        fail("credit returned while the sender is still in reset");
      end
      credits = 0;
      line_started = 1'b0;
      ing_valid <= 1'b0;
      ing_sync <= 1'b0;
    end else begin
      if (ing_credit) begin
        credits++;
      end
      if (credits > 8) begin
        fail($sformatf("the ingress has returned %0d credits", credits));
      end
      if (pause_cycles > 0) begin
        pause_cycles--;
      end
      if (beats.size() > 0 && pause_cycles == 0 && !(gap_chance > 0.0 && timing.chance(gap_chance))) begin
        if (credits > 0) begin
          waiting = 1'b0;
          credits--;
          ing_valid <= 1'b1;
          ing_data <= beats[0].data;
          ing_sync <= beats[0].sync;
          sending_block = beats[0].block;
          sending_beat = beats[0].index;
          frame_beat(beats[0]);
          void'(beats.pop_front());
          beats_sent++;
          line_started = 1'b1;
        end else begin
          ing_valid <= 1'b0;
          if (line_started) begin
            if (!waiting && wait_prints < 12) begin
              $display("bench: sender waits for a credit at cycle %0d, block %0d at beat %0d", cycle,
                       beats[0].block, beats[0].index);
              wait_prints++;
            end
            waiting = 1'b1;
            credit_waits++;
            block_waits[beats[0].block]++;
          end
        end
      end else begin
        ing_valid <= 1'b0;
      end
    end

    // run the model's flush once no block is in progress
    if (flush_waiting) begin
      if (!hunting && beat_index != 0 && line_idle_cycles >= LINE_IDLE_CYCLES) begin
        abandon_block();
      end
      if (hunting || beat_index == 0) begin
        run_flush();
      end
    end

    // R7: valid/ready, a word once offered stays until taken
    if (core_reset_edges == 0 && held_valid) begin
      if (!egr_valid) begin
        fail("egr_valid fell before the word was taken");
      end else if (egr_data != held_data) begin
        fail("egr_data changed before the word was taken");
      end
    end
    if (core_reset_edges < 2 && egr_valid && egr_ready) begin
      take_word(egr_data);
    end
    held_valid = egr_valid && !egr_ready && core_reset_edges == 0;
    held_data = egr_data;
    egr_ready <= ready_chance >= 1.0 || timing.chance(ready_chance);
  end

  // APB pins while the APB side is in reset
  int apb_reset_edges = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_edges >= 2 && (pready || pslverr || prdata != 0)) begin
      fail($sformatf("APB outputs active during presetn (pready %b pslverr %b prdata %h)", pready, pslverr,
                     prdata));
    end
  end

  // pclk edges counted around the resets
  longint pclk_edges = 0;
  int core_rise_edges = 1000000;
  int core_low_edges = 0;
  int apb_rise_edges = 1000000;
  int presetn_falls = 0;
  bit handshake_history = 1'b0;
  longint last_core_done = 0;
  int last_decision_edge = 0;
  realtime core_release_at = 0.0;
  realtime last_pclk_edge = 0.0;
  always @(posedge pclk) begin
    pclk_edges++;
    last_pclk_edge = $realtime;
    if (!rst_n) begin
      core_rise_edges = 0;
      core_low_edges++;
    end else begin
      core_low_edges = 0;
      if (core_rise_edges < 1000000) begin
        core_rise_edges++;
      end
    end
    if (!presetn) begin
      apb_rise_edges = 0;
    end else if (apb_rise_edges < 1000000) begin
      apb_rise_edges++;
    end
    if (!rst_n || !presetn) begin
      handshake_history = 1'b0;
    end
  end
  always @(negedge presetn) begin
    presetn_falls++;
  end

  // sample the APB outputs at the edge
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;
  always @(posedge pclk) begin
    sampled_pready <= pready;
    sampled_pslverr <= pslverr;
    sampled_prdata <= prdata;
  end

  // Check every access against the APB rules. Edges are counted from the last rise of rst_n, and
  // the closing of a handshake ends at most 4 pclk plus 5 clk periods after its access completes.
  bit access_abandoned = 1'b0;
  function automatic void check_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                       bit [31:0] read_data, bit error, int waits, longint setup_edge,
                                       bit history, int decision_rise, int decision_low,
                                       bit decision_in_reset);
    bit core_register;
    bit carried;
    bit apb_register;
    bit after_presetn;
    bit reset_error;
    bit served;
    bit rejected;
    longint gap;
    string what;
    core_register = address[11:2] == ADDR_CTRL[11:2] || address[11:2] == ADDR_CMD[11:2] ||
                    (address[11:2] >= ADDR_COUNTERS[11:2] && address[11:2] < ADDR_COUNTERS[11:2] + COUNTERS);
    // A CMD read, a snapshot write and a write without byte 0 carry nothing to the core.
    carried = core_register && !(!write && address[11:2] == ADDR_CMD[11:2]) &&
              !(write && address[11:2] >= ADDR_COUNTERS[11:2]) && !(write && !strobe[0]);
    apb_register = address[11:2] == ADDR_ID[11:2] || address[11:2] == ADDR_CAP[11:2] ||
                   address[11:2] == ADDR_STATUS[11:2];
    after_presetn = apb_rise_edges < waits + 4;
    gap = setup_edge - last_core_done - 1;
    what = $sformatf("%s of %h", write ? "write" : "read", address);

    // core reset around the access
    // An access decided before rst_n falls may have been acknowledged already, so its outcome is free.
    reset_error = (decision_in_reset && decision_low >= 3) || (decision_in_reset && core_low_edges >= 3) ||
                  (!decision_in_reset && decision_rise <= 2);
    served = rst_n && !decision_in_reset && decision_rise >= 5 && core_rise_edges >= waits + 5;
    rejected = write && address[11:2] == ADDR_CTRL[11:2] && strobe[0] && data[1:0] == 2'd3;

    // core registers
    if (core_register) begin
      if (reset_error && !error) begin
        fail($sformatf("%s decided at pclk edge %0d after rst_n rose (%0d edges in reset), %0d wait states, %0d edges in reset at its end, ends without pslverr",
                       what, decision_in_reset ? 0 : decision_rise, decision_low, waits, core_low_edges));
      end
      if (served && !rejected && error) begin
        fail($sformatf("%s decided at pclk edge %0d after rst_n rose ends with pslverr", what, decision_rise));
      end
      if (error || after_presetn || !rst_n) begin
        handshake_history = 1'b0;
        return;
      end
      if (!carried) begin
        if (waits != 0) begin
          fail($sformatf("%s carries nothing to the core: %0d wait states, expected none", what, waits));
        end
        if (!write && read_data != 0) begin
          fail($sformatf("read of CMD returns %h", read_data));
        end
        return;
      end
      if (history && gap == 0 && waits != 4) begin
        fail($sformatf("%s right after a core access: %0d wait states, expected 4", what, waits));
      end else if (history && gap >= 5 && waits != 3) begin
        fail($sformatf("%s %0d pclk cycles after a core access: %0d wait states, expected 3", what, gap, waits));
      end else if (waits != 3 && waits != 4) begin
        fail($sformatf("%s: %0d wait states, expected 3 or 4", what, waits));
      end
      if (!write && address[11:2] == ADDR_CMD[11:2] && read_data != 0) begin
        fail($sformatf("read of CMD returns %h", read_data));
      end
      handshake_history = 1'b1;
      last_core_done = pclk_edges;
      return;
    end

    // registers answered from the APB side
    if (apb_register && !after_presetn) begin
      if (error || waits != 0) begin
        fail($sformatf("%s: pslverr %b, %0d wait states, expected none (%0d pclk edges after presetn rose)", what,
                       error, waits, apb_rise_edges));
      end
      if (!write && address[11:2] == ADDR_STATUS[11:2]) begin
        if (!decision_in_reset && decision_rise <= 2 && !read_data[0]) begin
          fail($sformatf("STATUS core_reset reads 0 at pclk edge %0d after rst_n rose", decision_rise));
        end
        if (served && read_data[0]) begin
          fail($sformatf("STATUS core_reset reads 1 at pclk edge %0d after rst_n rose", decision_rise));
        end
        if (decision_in_reset && decision_low >= 3 && !read_data[0]) begin
          fail($sformatf("STATUS core_reset reads 0 after %0d pclk edges in reset", decision_low));
        end
        if (history && gap == 0 && !read_data[3]) begin
          fail("STATUS handshake_busy reads 0 right after a core access, in its closing");
        end
        if (history && gap >= 5 && read_data[3]) begin
          fail($sformatf("STATUS handshake_busy reads 1 %0d pclk cycles after the last core access", gap));
        end
        if (!flush_requested && read_data[1]) begin
          fail($sformatf("STATUS flush_busy reads 1 with no flush requested (pclk edge %0d after rst_n rose)",
                         decision_in_reset ? 0 : decision_rise));
        end
      end
    end
  endfunction

  // One APB access, set up at once and ended just after the edge that completes it. Signals are
  // driven a little after each edge, because Verilator lets a task's assignment made at an edge reach
  // flops clocked by that same edge.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                            output int waits);
    int falls;
    longint setup_edge;
    bit history;
    int decision_rise;
    int decision_low;
    bit decision_in_reset;
    falls = presetn_falls;
    #(pclk_ns / 20.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'(timing.next());
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'(timing.next());
    @(posedge pclk);
    #(pclk_ns / 20.0);
    setup_edge = pclk_edges;
    history = handshake_history;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      #(pclk_ns / 20.0);
      if (waits == 0) begin
        decision_rise = core_rise_edges;
        decision_low = core_low_edges;
        decision_in_reset = !rst_n;
        last_decision_edge = decision_in_reset ? 0 : decision_rise;
      end
      if (presetn_falls != falls) begin
        break;
      end
      if (sampled_pready) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = sampled_prdata;
    error = sampled_pslverr;
    psel = 1'b0;
    penable = 1'b0;
    access_abandoned = presetn_falls != falls;
    if (access_abandoned) begin
      handshake_history = 1'b0;
      return;
    end
    if (error && !write && read_data != 0) begin
      fail($sformatf("read of %h with pslverr returns %h", address, read_data));
    end
    check_access(write, address, data, strobe, read_data, error, waits, setup_edge, history, decision_rise,
                 decision_low, decision_in_reset);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] read_data);
    bit error;
    int waits;
    apb_access(1'b0, address, 0, 4'b0000, read_data, error, waits);
    if (error) begin
      fail($sformatf("read of %h ends with pslverr", address));
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, 4'b1111, unused, error, waits);
    if (error) begin
      fail($sformatf("write of %h to %h ends with pslverr", data, address));
    end
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input string what);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected,
                     mask));
    end
  endtask

  // wait until the configuration handshake is idle
  task automatic wait_handshake();
    bit [31:0] status;
    for (int k = 0; k < 200; k++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[3]) begin
        return;
      end
    end
    fail("STATUS handshake_busy never falls");
  endtask

  // write the rate mode and wait until the core holds it
  task automatic set_mode(bit [1:0] mode);
    apb_write(ADDR_CTRL, 32'(mode));
    wait_handshake();
    core_mode = mode;
  endtask

  // counter snapshot against the bench and the model
  task automatic check_counters(string when);
    bit [31:0] value;
    longint expected [COUNTERS];
    apb_write(ADDR_CMD, 32'h2);
    wait_handshake();
    expected[0] = blocks_in;
    expected[1] = decoder.released;
    expected[2] = words_seen;
    expected[3] = decoder.flips;
    expected[4] = decoder.fails;
    expected[5] = framing_errors;
    expected[6] = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), value);
      $display("bench: %s %s = %0d (expected %0d)", when, COUNTER_NAME[k], value, expected[k]);
      if (value != 32'(expected[k])) begin
        fail($sformatf("%s: counter %s reads %0d, expected %0d", when, COUNTER_NAME[k], value, expected[k]));
      end
    end
    if (decoder.words_out != words_seen) begin
      fail($sformatf("%s: the model released %0d words and %0d left the pins", when, decoder.words_out,
                     words_seen));
    end
  endtask

  // clear the counters on both sides while the line is quiet
  task automatic clear_counters();
    apb_write(ADDR_CMD, 32'h4);
    wait_handshake();
    decoder.clear_counters();
    blocks_in = 0;
    framing_errors = 0;
    words_seen = 0;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // put an encoded, corrupted block on the sender's queue, with a second sync at glitch_beat if above 0
  task automatic queue_block(bit [1:0] mode, int length = 512, bit missing_sync = 1'b0, int glitch_beat = 0);
    block_data clean;
    block_data received;
    int errors_added;
    int id;
    id = next_id;
    next_id++;
    clean = encoder.encode(id, mode, source);
    received = channel.corrupt(clean, errors_added);
    clean_blocks[id] = clean;
    received_blocks[id] = received;
    last_queued = received;
    for (int b = 0; b < length; b++) begin
      beats.push_back('{received.beat(b), (b == 0 && !missing_sync) || (glitch_beat > 0 && b == glitch_beat), id, b});
    end
  endtask

  // put the beats of a cut block from the given one on, without sync
  task automatic queue_rest(block_data received, int first);
    for (int b = first; b < 512; b++) begin
      beats.push_back('{received.beat(b), 1'b0, received.id, b});
    end
  endtask

  task automatic wait_sent();
    longint start;
    start = cycle;
    while (beats.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("sender stuck with %0d beats left", beats.size()));
        return;
      end
    end
    wait_clk(2);
  endtask

  // wait until the model's released blocks have all left the pins
  task automatic wait_released(int limit);
    longint start;
    start = cycle;
    while (decoder.outputs.size() != 0 || output_block != null) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d blocks released by the model have not left the pins (word %0d of block %0d)",
                       decoder.outputs.size() + (output_block != null), output_word,
                       output_block != null ? output_block.id : -1));
        return;
      end
    end
    wait_clk(20);
  endtask

  // write the flush command, which the core has taken once the write ends
  task automatic start_flush();
    flush_requested = 1'b1;
    apb_write(ADDR_CMD, 32'h1);
    flush_waiting = 1'b1;
    $display("bench: flush requested at cycle %0d", cycle);
  endtask

  // R9: wait for the model's flush, check that every block leaves and that the flush ends
  task automatic finish_flush(int limit);
    bit [31:0] status;
    int polls;
    longint start;
    start = cycle;
    while (flush_waiting) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail("the model's flush still waits for a block in progress");
        break;
      end
    end
    wait_released(limit);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) begin
      fail("STATUS flush_busy never falls");
    end
    flush_requested = 1'b0;
    $display("bench: flush done at cycle %0d", cycle);
  endtask

  task automatic flush_window();
    wait_sent();
    start_flush();
    finish_flush(40000);
  endtask

  // core reset alone, with the sender reset by the same rst_n
  task automatic core_reset(int pclk_cycles, int clk_cycles, int sender_delay);
    realtime fall;
    @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b0;
    sender_run = 1'b0;
    fall = $realtime;
    core_release_at = fall + reset_length(pclk_cycles, clk_cycles);
    @(posedge clk);
    #(period_ns / 10.0);
    decoder.clear();
    output_block = null;
    hunting = 1'b1;
    beat_index = 0;
    flush_waiting = 1'b0;
    blocks_in = 0;
    framing_errors = 0;
    words_seen = 0;
    core_mode = MODE_STRONG;
    #(core_release_at - $realtime);
    rst_n = 1'b1;
    wait_clk(sender_delay);
    #(period_ns / 10.0);
    sender_run = 1'b1;
  endtask

  // length of a reset in pclk and clk periods
  function automatic realtime reset_length(int pclk_cycles, int clk_cycles);
    return real'(pclk_cycles) * pclk_ns + real'(clk_cycles) * period_ns;
  endfunction

  // Apply both resets at their minimum lengths. Order 0 starts them together, order 1 starts presetn
  // later and order 2 starts rst_n later, so they also end in different orders.
  task automatic reset_both(int order);
    fork
      begin
        realtime fall;
        if (order == 2) begin
          wait_clk(37);
        end
        #(period_ns / 10.0);
        rst_n = 1'b0;
        sender_run = 1'b0;
        fall = $realtime;
        core_release_at = fall + reset_length(rst_n_pclk_min, rst_n_clk_min);
        wait_clk(1);
        decoder.clear();
        output_block = null;
        hunting = 1'b1;
        beat_index = 0;
        flush_waiting = 1'b0;
        blocks_in = 0;
        framing_errors = 0;
        words_seen = 0;
        core_mode = MODE_STRONG;
        #(core_release_at - $realtime);
        rst_n = 1'b1;
        sender_run = 1'b1;
      end
      begin
        if (order == 1) begin
          wait_pclk(3);
        end
        #(pclk_ns / 10.0);
        presetn = 1'b0;
        #(reset_length(presetn_pclk_min, presetn_clk_min));
        presetn = 1'b1;
      end
    join
  endtask

  // wait until the APB side sees the core out of reset
  task automatic wait_core_ready();
    bit [31:0] status;
    for (int k = 0; k < 100; k++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("STATUS core_reset never falls");
  endtask

  // power-up, identity and slice count
  task automatic start_up();
    bit [31:0] cap;
    reset_both(0);
    wait_pclk(2);
    wait_core_ready();
    expect_read(ADDR_ID, 32'h5343_4401, '1, "ID");
    apb_read(ADDR_CAP, cap);
    slices = int'(cap[3:0]);
    if (cap[31:4] != 28'h000_C065 || slices < 2 || slices > 4) begin
      fail($sformatf("CAP reads %h", cap));
    end
    $display("bench: CAP reads %0d slices", slices);
    decoder.slices = slices;
  endtask

  // R8: with 2 slices the longer bound applies to blocks that meet strong pairs
  function automatic int latency_bound(int id);
    if (slices >= 3) begin
      return latency_limit;
    end
    for (int k = id - 5; k <= id + 5; k++) begin
      if (block_modes.exists(k) && block_modes[k] != MODE_WEAK) begin
        return latency_limit_two_slices;
      end
    end
    return latency_limit;
  endfunction

  // latency of every block of a continuous stretch, and its mean block time
  task automatic check_latency(int first, int last, bit measure_rate, output int worst, output int rate,
                               input bit bounded = 1'b1);
    worst = 0;
    rate = 0;
    for (int id = first; id <= last; id++) begin
      if (!latency.exists(id)) begin
        fail($sformatf("block %0d never reached the pins", id));
        continue;
      end
      if (latency[id] > longint'(worst)) begin
        worst = int'(latency[id]);
      end
      if (bounded && latency[id] > longint'(latency_bound(id))) begin
        fail($sformatf("block %0d latency %0d cycles over the bound %0d", id, latency[id], latency_bound(id)));
      end
    end
    // The first block after a reset is not decoded as a pair and leaves early, so the
    // steady state starts with the second block.
    if (measure_rate && first_word_cycle.exists(first + 1) && first_word_cycle.exists(last)) begin
      rate = int'((first_word_cycle[last] - first_word_cycle[first + 1] + longint'((last - first - 1) / 2))
                  / longint'(last - first - 1));
    end
    $display("bench: blocks %0d to %0d, worst latency %0d cycles", first, last, worst);
  endtask

  // R2: a continuous line is never held back for credits
  task automatic check_no_credit_wait(string what);
    $display("bench: %s, sender waited %0d cycles for credits", what, credit_waits);
    if (credit_waits != 0) begin
      fail($sformatf("%s: credits withheld for %0d cycles on a continuous line", what, credit_waits));
    end
  endtask

  // Continuous traffic of one mode. R3: the weak run checks every word and the latency of every block
  // with W4 issued after the engine pass and left out of the first of two sweeps.
  task automatic run_continuous(bit [1:0] mode, int count, bit is_workload);
    int worst;
    int rate;
    set_mode(mode);
    credit_waits = 0;
    for (int n = 0; n < count; n++) begin
      queue_block(mode);
    end
    wait_sent();
    check_no_credit_wait(mode_name(mode));
    flush_window();
    check_latency(0, count - 5, 1'b1, worst, rate);
    check_counters(mode_name(mode));
    if (is_workload) begin
      $display("FIGURE block_cycles %0d", rate);
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE slices %0d", slices);
      if (slices >= 3 && rate != 512) begin
        fail($sformatf("block time %0d cycles on a continuous strong line, expected 512", rate));
      end
    end else begin
      $display("bench: %s block time %0d cycles", mode_name(mode), rate);
      if (rate > block_time_budget(mode)) begin
        fail($sformatf("block time %0d cycles on a continuous %s line, budget %0d", rate, mode_name(mode),
                       block_time_budget(mode)));
      end
    end
  endtask

  // block time that the decode budget allows
  function automatic int block_time_budget(bit [1:0] mode);
    if (slices >= 3 || mode == MODE_WEAK) begin
      return 512;
    end
    return block_time_limit_two_slices;
  endfunction

  // A continuous line of +mode without errors. The block time is measured from block 8 on, once
  // the window and the input buffer have filled. With 2 slices a strong or mixed line is throttled,
  // so the sender's waits are checked only where the budget is 512 cycles.
  task automatic run_line();
    string name = "mixed";
    bit [1:0] mode;
    int settle = 8;
    int last;
    int worst;
    int rate;
    real mean;
    real share;
    void'($value$plusargs("mode=%s", name));
    case (name)
      "strong": mode = MODE_STRONG;
      "weak": mode = MODE_WEAK;
      "mixed": mode = MODE_MIXED;
      default: begin
        fail($sformatf("unknown mode %s", name));
        return;
      end
    endcase
    last = block_count - 5;
    if (last - settle < 4) begin
      fail($sformatf("line needs at least %0d blocks, got %0d", settle + 9, block_count));
      return;
    end

    // send the line
    set_mode(mode);
    credit_waits = 0;
    for (int n = 0; n < block_count; n++) begin
      queue_block(mode);
    end
    wait_sent();
    share = real'(beats_sent) / real'(beats_sent + credit_waits);
    $display("bench: %s line of %0d blocks, sender waited %0d cycles for credits, line %0.1f Gb/s", name,
             block_count, credit_waits, 128.0 * share);
    if (block_time_budget(mode) == 512) begin
      check_no_credit_wait(name);
    end
    flush_window();

    // block times and latencies
    check_latency(0, last, 1'b0, worst, rate);
    for (int id = 1; id <= last; id++) begin
      if (first_word_cycle.exists(id) && first_word_cycle.exists(id - 1) && latency.exists(id)) begin
        $display("bench: block %0d leaves at cycle %0d, %0d cycles after block %0d, latency %0d", id,
                 first_word_cycle[id], first_word_cycle[id] - first_word_cycle[id - 1], id - 1, latency[id]);
      end
    end
    check_counters(name);
    if (!first_word_cycle.exists(settle) || !first_word_cycle.exists(last)) begin
      fail($sformatf("no block time from block %0d to %0d", settle, last));
      return;
    end
    mean = real'(first_word_cycle[last] - first_word_cycle[settle]) / real'(last - settle);
    rate = int'((first_word_cycle[last] - first_word_cycle[settle] + longint'((last - settle) / 2))
                / longint'(last - settle));
    $display("bench: %s block time %0.1f cycles from block %0d to %0d, %0d slices, budget %0d", name, mean,
             settle, last, slices, block_time_budget(mode));
    $display("FIGURE block_cycles %0d", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE slices %0d", slices);
    if (mean > real'(block_time_budget(mode))) begin
      fail($sformatf("block time %0.1f cycles on a continuous %s line with %0d slices, budget %0d", mean, name,
                     slices, block_time_budget(mode)));
    end
  endtask

  // R4, R8: mode changes in both directions at block boundaries
  task automatic run_modes();
    bit [1:0] plan [] = '{MODE_STRONG, MODE_STRONG, MODE_STRONG, MODE_WEAK, MODE_WEAK, MODE_WEAK, MODE_WEAK,
                          MODE_WEAK, MODE_STRONG, MODE_STRONG, MODE_STRONG, MODE_STRONG, MODE_STRONG,
                          MODE_MIXED, MODE_MIXED, MODE_MIXED, MODE_MIXED, MODE_MIXED};
    bit [31:0] status;
    int worst;
    int rate;
    longint pause_start;
    set_mode(plan[0]);
    foreach (plan[n]) begin
      if (plan[n] != core_mode) begin
        wait_sent();
        pause_start = cycle;
        set_mode(plan[n]);
        $display("bench: mode %s from block %0d, line paused %0d cycles", mode_name(plan[n]), n,
                 cycle - pause_start);
        queue_block(plan[n]);
        wait_clk(100);
        apb_read(ADDR_STATUS, status);
        if (status[5:4] != plan[n]) begin
          fail($sformatf("STATUS block_mode %0d after block %0d started in mode %0d", status[5:4], n,
                         plan[n]));
        end
      end else begin
        queue_block(plan[n]);
      end
    end
    flush_window();
    check_latency(0, plan.size() - 5, 1'b0, worst, rate);
    $display("FIGURE mode_change_latency_cycles %0d", worst);
    check_counters("modes");
  endtask

  // High BER, the line throttled without loss. The run is long because the result queues of the flip
  // queue fill at random moments, and every row in flight at such a moment must still find room.
  task automatic run_high_ber();
    set_mode(MODE_STRONG);
    credit_waits = 0;
    for (int n = 0; n < block_count; n++) begin
      queue_block(MODE_STRONG);
    end
    wait_sent();
    $display("bench: high BER %0.4f, sender waited %0d cycles for credits", bit_error_rate, credit_waits);
    flush_window();
    check_counters("high BER");
  endtask

  // One point of the BER sweep: a continuous strong line of +blocks blocks at +ber. Blocks are queued
  // a few at a time to keep the sender's queue short on long runs. The line share is counted from
  // block settle_blocks on, once the window is full. The latency bound holds only on a line that
  // was never throttled, so it is checked only then.
  task automatic run_ber_sweep();
    int settle_blocks = 8;
    int queued;
    int next_report;
    longint settle_waits;
    longint settle_beats;
    longint line_waits;
    longint line_beats;
    int throttled_blocks;
    int worst;
    int rate;
    real share;
    set_mode(MODE_STRONG);
    credit_waits = 0;
    block_waits.delete();
    if (block_count < settle_blocks + 8) begin
      fail($sformatf("ber_sweep needs at least %0d blocks, got %0d", settle_blocks + 8, block_count));
      return;
    end

    // feed the line, and mark the start of the steady state
    queued = 0;
    next_report = 100;
    settle_waits = -1;
    settle_beats = 0;
    while (queued < block_count || beats.size() != 0) begin
      while (queued < block_count && beats.size() < 1024) begin
        queue_block(MODE_STRONG);
        queued++;
      end
      @(posedge clk);
      if (settle_waits < 0 && sending_block >= settle_blocks) begin
        settle_waits = credit_waits;
        settle_beats = beats_sent;
      end
      if (sending_block >= next_report) begin
        $display("bench: block %0d of %0d on the line at cycle %0d, sender waited %0d cycles so far", sending_block,
                 block_count, cycle, credit_waits);
        next_report += 100;
      end
    end
    wait_clk(2);

    // line share of the steady state
    line_waits = credit_waits - settle_waits;
    line_beats = beats_sent - settle_beats;
    share = real'(line_beats) / real'(line_beats + line_waits);
    throttled_blocks = 0;
    foreach (block_waits[id]) begin
      if (id >= settle_blocks) begin
        throttled_blocks++;
      end
    end
    $display("bench: BER %0.5f, blocks %0d to %0d: sender waited %0d of %0d cycles, %0d blocks held back, line %0.2f Gb/s",
             bit_error_rate, settle_blocks, block_count - 1, line_waits, line_beats + line_waits, throttled_blocks,
             128.0 * share);

    // check that every block leaves whole
    flush_window();
    check_latency(0, block_count - 5, 1'b1, worst, rate, credit_waits == 0);
    check_counters("BER sweep");
    if (blocks_in != longint'(block_count) || decoder.released != longint'(block_count)) begin
      fail($sformatf("%0d blocks sent, %0d received and %0d released", block_count, blocks_in, decoder.released));
    end
    if (words_seen != longint'(block_count * words_per_block(MODE_STRONG))) begin
      fail($sformatf("%0d payload words left the pins, expected %0d", words_seen,
                     block_count * words_per_block(MODE_STRONG)));
    end
    $display("FIGURE credit_wait_cycles %0d", line_waits);
    $display("FIGURE line_cycles %0d", line_beats + line_waits);
    $display("FIGURE throttled_blocks %0d", throttled_blocks);
    $display("FIGURE block_cycles %0d", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE flips %0d", decoder.flips);
    $display("FIGURE fails %0d", decoder.fails);
  endtask

  // Random egr_ready and ingress gaps, a flush, then a long weak burst that the egress holds back. In
  // the second burst the ingress writes each tile right behind the egress read of the same macro.
  task automatic run_gaps();
    set_mode(MODE_MIXED);
    ready_chance = 0.6;
    gap_chance = 0.1;
    for (int n = 0; n < 6; n++) begin
      queue_block(MODE_MIXED);
      if (n == 2) begin
        wait_sent();
        pause_cycles = 300;
      end
    end
    flush_window();
    check_counters("first burst");
    if (restart_encoder != 0) begin
      $display("bench: the far-end encoder restarts from zeros");
      encoder.restart();
    end
    set_mode(MODE_WEAK);
    ready_chance = 0.65;
    credit_waits = 0;
    for (int n = 0; n < block_count; n++) begin
      queue_block(MODE_WEAK);
    end
    wait_sent();
    $display("bench: egress held back, sender waited %0d cycles for credits", credit_waits);
    if (credit_waits == 0) begin
      fail("the line was never throttled while egr_ready was high in 65% of cycles");
    end
    flush_window();
    check_counters("second burst");
  endtask

  // framing errors with the far-end encoder continuing
  task automatic run_framing();
    bit [31:0] status;
    set_mode(MODE_STRONG);
    for (int n = 0; n < 4; n++) begin
      queue_block(MODE_STRONG);
    end

    // cut a block after 100 beats, the next sync falls on its beat 100
    queue_block(MODE_STRONG, 100);
    for (int n = 0; n < 3; n++) begin
      queue_block(MODE_STRONG);
    end

    // cut a block after one beat
    queue_block(MODE_STRONG, 1);
    queue_block(MODE_STRONG);
    queue_block(MODE_STRONG);

    // drop the sync of a whole block
    queue_block(MODE_STRONG, 512, 1'b1);
    for (int n = 0; n < 5; n++) begin
      queue_block(MODE_STRONG);
    end
    while (sending_block != 11) begin
      @(posedge clk);
    end
    wait_clk(100);
    apb_read(ADDR_STATUS, status);
    if (status[2]) begin
      fail("STATUS in_sync reads 1 while the ingress hunts for sync");
    end
    while (sending_block != 13) begin
      @(posedge clk);
    end
    apb_read(ADDR_STATUS, status);
    if (!status[2]) begin
      fail("STATUS in_sync reads 0 after sync was found again");
    end
    flush_window();
    check_counters("framing");
  endtask

  // One burst whose last block stops part way, then a flush. The burst has whole blocks in the
  // given mode, then length beats of a cut block with a second sync at glitch_beat if above 0.
  // The flush is written after 1,500 cycles without a word, or at beat flush_beat of the cut block
  // if above 0, which must leave at least nine beats sent so that the credits prove that the
  // block has started. With after above 0, the rest of the cut block follows the flush, then that
  // many whole blocks and a second flush.
  task automatic run_stopped_burst(int number, bit [1:0] mode, int whole, int length, int glitch_beat,
                                   int flush_beat, int after);
    bit [31:0] status;
    block_data cut;
    longint start;
    longint quiet_from;
    string choices;
    set_mode(mode);
    clear_counters();
    choices = "";
    if (glitch_beat > 0) begin
      choices = {choices, $sformatf(", sync again at beat %0d", glitch_beat)};
    end
    if (flush_beat > 0) begin
      choices = {choices, $sformatf(", flush at its beat %0d", flush_beat)};
    end
    if (after > 0) begin
      choices = {choices, ", its rest after the flush"};
    end
    $display("bench: burst %0d, %s, %0d whole blocks, then %0d beats of block %0d%s", number, mode_name(mode), whole,
             length, next_id + whole, choices);
    for (int n = 0; n < whole; n++) begin
      queue_block(mode);
    end
    queue_block(mode, length, 1'b0, glitch_beat);
    cut = last_queued;

    // flush while the cut block arrives
    if (flush_beat > 0) begin
      while (!(sending_block == cut.id && sending_beat >= flush_beat)) begin
        @(posedge clk);
      end
      start_flush();
    end
    wait_sent();

    // or wait for 1,500 cycles without a word
    if (flush_beat == 0) begin
      start = cycle;
      quiet_from = cycle;
      while (cycle - quiet_from < 1500) begin
        @(posedge clk);
        quiet_from = (last_word_cycle > start) ? last_word_cycle : start;
        if (cycle - start > 20000) begin
          fail("words still leave 20,000 cycles after the line stopped");
          break;
        end
      end
      if (decoder.outputs.size() != 0 || output_block != null) begin
        fail($sformatf("%0d blocks released by the model stay in the core with the line stopped",
                       decoder.outputs.size() + (output_block != null)));
      end
      start_flush();
      apb_read(ADDR_STATUS, status);
      if (!status[1]) begin
        fail("STATUS flush_busy reads 0 right after the flush command");
      end
    end
    finish_flush(20000);

    // every whole block left, and the cut block gave nothing
    check_counters($sformatf("burst %0d", number));
    if (blocks_in != longint'(whole) || decoder.released != longint'(whole)) begin
      fail($sformatf("burst %0d: %0d whole blocks sent, the model took %0d and released %0d", number, whole,
                     blocks_in, decoder.released));
    end
    if (framing_errors != longint'(glitch_beat > 0)) begin
      fail($sformatf("burst %0d: the model counts %0d framing errors for %0d sync glitches", number, framing_errors,
                     glitch_beat > 0));
    end
    if (after == 0) begin
      return;
    end

    // the rest of the cut block is dropped, and whole blocks follow
    $display("bench: burst %0d, %0d beats of the cut block after the flush, then %0d whole blocks", number,
             512 - length, after);
    queue_rest(cut, length);
    for (int n = 0; n < after; n++) begin
      queue_block(mode);
    end
    flush_window();
    check_counters($sformatf("burst %0d after the rest", number));
    if (blocks_in != longint'(whole + after) || decoder.released != longint'(whole + after)) begin
      fail($sformatf("burst %0d: %0d whole blocks sent, the model took %0d and released %0d", number,
                     whole + after, blocks_in, decoder.released));
    end
    if (framing_errors != longint'(glitch_beat > 0) + 1) begin
      fail($sformatf("burst %0d: the model counts %0d framing errors for %0d sync glitches and a cut block's rest",
                     number, framing_errors, glitch_beat > 0));
    end
  endtask

  // A flush whose last block's line has stopped. The first burst is the plain case of five whole
  // strong blocks and 178 beats. Bursts 1 to 3 add a sync glitch, an early flush and the rest of
  // the cut block, burst 4 all three, and later bursts draw each. In burst 4 the flush is written
  // at least 80 beats ahead of the glitch, so that the glitch reaches a waiting flush.
  task automatic run_flush_stop();
    bit [1:0] mode_order [3] = '{MODE_STRONG, MODE_WEAK, MODE_MIXED};
    random_source plan;
    int whole;
    int length;
    int glitch_beat;
    int flush_beat;
    bit glitch;
    bit early;
    bit rest;
    plan = new(longint'(seed) + 3000);
    for (int burst = 0; burst < burst_count; burst++) begin
      if (burst == 0) begin
        run_stopped_burst(0, MODE_STRONG, 5, 178, 0, 0, 0);
      end else begin
        whole = 2 + int'(plan.below(4));
        length = 1 + int'(plan.below(510));
        glitch = (burst == 1 || burst == 4) || (burst > 4 && plan.chance(0.5));
        early = (burst == 2 || burst == 4) || (burst > 4 && plan.chance(0.5));
        rest = (burst == 3 || burst == 4) || (burst > 4 && plan.chance(0.5));

        // a glitch needs a beat before it, and a flush during the block nine beats
        if (glitch && length < 2) begin
          length = 2 + int'(plan.below(509));
        end
        if (early && length < 10) begin
          length = 10 + int'(plan.below(501));
        end
        if (burst == 4 && length < 120) begin
          length = 120 + int'(plan.below(391));
        end
        glitch_beat = 0;
        if (glitch) begin
          glitch_beat = length - 1 - int'(plan.below((length - 1 < 32) ? length - 1 : 32));
        end
        flush_beat = 0;
        if (early) begin
          flush_beat = 8 + int'(plan.below(length - 8));
          if (burst == 4) begin
            flush_beat = 8 + int'(plan.below(glitch_beat - 87));
          end
        end
        run_stopped_burst(burst, mode_order[burst % 3], whole, length, glitch_beat, flush_beat,
                          rest ? 2 + int'(plan.below(2)) : 0);
      end
      if (errors != 0) begin
        $display("bench: burst %0d failed, no further bursts", burst);
        break;
      end
    end
  endtask

  // Run an access whose first access-phase edge is the given pclk edge after the pending rise of
  // rst_n, as scheduled in core_release_at.
  task automatic apb_access_after_rise(int edge_number, input bit write, input bit [11:0] address,
                                       input bit [31:0] data, output bit [31:0] read_data, output bit error);
    int waits;
    #(pclk_ns / 40.0);
    while (last_pclk_edge + real'(3 - edge_number) * pclk_ns <= core_release_at) begin
      @(posedge pclk);
      #(pclk_ns / 40.0);
    end
    apb_access(write, address, data, write ? 4'b1111 : 4'b0000, read_data, error, waits);
    $display("bench: %s of %h decided at pclk edge %0d after rst_n rose: pslverr %b data %h, %0d wait states",
             write ? "write" : "read", address, last_decision_edge, error, read_data, waits);
    if (last_decision_edge != edge_number) begin
      fail($sformatf("access meant for pclk edge %0d after rst_n rose was decided at edge %0d", edge_number,
                     last_decision_edge));
    end
  endtask

  // core reset alone in mid-traffic and in a gap
  task automatic run_core_reset();
    bit [31:0] value;
    bit error;
    int waits;
    set_mode(MODE_MIXED);
    for (int n = 0; n < 8; n++) begin
      queue_block(MODE_MIXED);
    end
    while (sending_block != 6) begin
      @(posedge clk);
    end
    wait_clk(200);

    // R1, R5: reset in mid-block, the sender leaves reset with rst_n
    $display("bench: core reset in block %0d at cycle %0d", sending_block, cycle);
    fork
      core_reset(30, rst_n_clk_min, 0);
      begin
        wait_pclk(3);
        apb_access(1'b0, ADDR_CTRL, 0, 4'b0000, value, error, waits);
        if (!error) begin
          fail("CTRL read during the core reset ends without pslverr");
        end
        apb_access(1'b1, ADDR_CMD, 32'h4, 4'b1111, value, error, waits);
        if (!error) begin
          fail("CMD write during the core reset ends without pslverr");
        end
        apb_access(1'b0, ADDR_CMD, 0, 4'b0000, value, error, waits);
        if (!error) begin
          fail("CMD read during the core reset ends without pslverr");
        end
        apb_access(1'b0, ADDR_COUNTERS, 0, 4'b0000, value, error, waits);
        if (!error) begin
          fail("counter read during the core reset ends without pslverr");
        end
        expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS during the core reset");
        expect_read(ADDR_ID, 32'h5343_4401, '1, "ID during the core reset");
        if (!rst_n) begin
          // access at edge 1 fails, STATUS at edge 5 shows the core out of reset
          apb_access_after_rise(1, 1'b0, ADDR_CTRL, 0, value, error);
          if (!error) begin
            fail("CTRL read at pclk edge 1 after rst_n rose ends without pslverr");
          end
          apb_access_after_rise(3, 1'b0, ADDR_STATUS, 0, value, error);
          apb_access_after_rise(5, 1'b0, ADDR_STATUS, 0, value, error);
          if (value[0]) begin
            fail("STATUS core_reset still reads 1 at pclk edge 5 after rst_n rose");
          end
          apb_access_after_rise(7, 1'b0, ADDR_CTRL, 0, value, error);
          if (error || value != 0) begin
            fail($sformatf("CTRL read at pclk edge 7 after rst_n alone: pslverr %b data %h, expected 0", error,
                           value));
          end
        end else begin
          fail("core reset ended before the accesses during it");
        end
      end
    join
    wait_core_ready();
    expect_read(ADDR_CTRL, 32'(MODE_STRONG), '1, "CTRL after rst_n alone");

    // the rest of the cut block is dropped, the next blocks take the reset mode
    for (int n = 0; n < 5; n++) begin
      queue_block(MODE_STRONG);
    end
    wait_sent();
    wait_clk(300);

    // reset of minimum length in a gap with the sender holding its credits, sender leaves reset 16 cycles late
    $display("bench: core reset in a gap at cycle %0d", cycle);
    set_mode(MODE_WEAK);
    fork
      core_reset(rst_n_pclk_min, rst_n_clk_min, 16);
      begin
        wait (!rst_n);
        // write at edge 2 fails and changes nothing, edge 6 is served
        apb_access_after_rise(2, 1'b1, ADDR_CTRL, 32'(MODE_MIXED), value, error);
        if (!error) begin
          fail("CTRL write at pclk edge 2 after rst_n rose ends without pslverr");
        end
        apb_access_after_rise(4, 1'b0, ADDR_STATUS, 0, value, error);
        apb_access_after_rise(6, 1'b0, ADDR_CTRL, 0, value, error);
        if (error || value != 0) begin
          fail($sformatf("CTRL read at pclk edge 6 after rst_n alone: pslverr %b data %h, expected 0", error,
                         value));
        end
      end
    join
    wait_core_ready();
    expect_read(ADDR_CTRL, 32'(MODE_STRONG), '1, "CTRL after a minimum rst_n alone");
    set_mode(MODE_WEAK);
    for (int n = 0; n < 7; n++) begin
      queue_block(MODE_WEAK);
    end
    flush_window();
    check_counters("after the core resets");
  endtask

  // APB reset alone in mid-traffic
  task automatic run_apb_reset();
    bit [31:0] value;
    bit error;
    int waits;
    set_mode(MODE_WEAK);
    for (int n = 0; n < 9; n++) begin
      queue_block(MODE_WEAK);
    end
    while (sending_block != 5) begin
      @(posedge clk);
    end
    $display("bench: APB reset at cycle %0d", cycle);
    @(posedge pclk);
    #(pclk_ns / 10.0);
    presetn = 1'b0;
    #(reset_length(presetn_pclk_min, presetn_clk_min));
    presetn = 1'b1;

    // access set up in the first pclk cycle after presetn rises
    apb_access(1'b0, ADDR_ID, 0, 4'b0000, value, error, waits);
    $display("bench: ID read in the first pclk cycle after presetn: %0d wait states", waits);
    if (error || value != 32'h5343_4401) begin
      fail($sformatf("ID read after presetn: pslverr %b data %h", error, value));
    end

    // CTRL reads the core's mode, and its handshake closes after the read
    expect_read(ADDR_CTRL, 32'(MODE_WEAK), '1, "CTRL after presetn alone");
    expect_read(ADDR_STATUS, 32'h1C, 32'h3F, "STATUS right after the CTRL read");
    wait_handshake();
    expect_read(ADDR_STATUS, 32'h14, 32'h3F, "STATUS after presetn");
    flush_window();
    check_counters("after the APB reset");
  endtask

  // both resets at minimum length over every cycle of a configuration transfer
  task automatic run_resets();
    bit [31:0] value;
    bit error;
    int waits;
    longint start;
    int transfer;
    bit [1:0] mode;

    // measure one transfer
    start = cycle;
    apb_write(ADDR_CTRL, 32'h1);
    wait_handshake();
    transfer = int'(cycle - start);
    $display("bench: one CTRL transfer takes about %0d cycles", transfer);

    for (int offset = 0; offset < transfer + 20; offset += reset_step) begin
      mode = 2'(1 + offset % 2);
      wait_handshake();
      $display("bench: CTRL write of mode %0d, both resets %0d cycles later in order %0d", mode, offset, offset % 3);

      // the write is still in its handshake or closing when the resets start
      fork
        apb_access(1'b1, ADDR_CTRL, 32'(mode), 4'b1111, value, error, waits);
        begin
          wait_clk(offset);
          reset_both(offset % 3);
        end
      join
      wait_pclk(1);
      wait_core_ready();
      apb_read(ADDR_STATUS, value);
      if (value[3:0] != 4'b0000) begin
        fail($sformatf("offset %0d: STATUS %h after both resets", offset, value));
      end
      expect_read(ADDR_CTRL, 0, '1, $sformatf("offset %0d: CTRL after both resets", offset));
      set_mode(2'(3 - mode));
      expect_read(ADDR_CTRL, 32'(3 - mode), '1, $sformatf("offset %0d: CTRL written after both resets",
                                                             offset));
    end

    // traffic after the loop
    set_mode(MODE_MIXED);
    for (int n = 0; n < 7; n++) begin
      queue_block(MODE_MIXED);
    end
    flush_window();
    check_counters("after the reset loop");
  endtask

  // check one access to a core register for its wait states
  task automatic expect_waits(bit write, bit [11:0] address, bit [31:0] data, int expected, string what);
    bit [31:0] value;
    bit error;
    int waits;
    apb_access(write, address, data, write ? 4'b1111 : 4'b0000, value, error, waits);
    $display("bench: %s, %0d wait states", what, waits);
    if (error || waits != expected) begin
      fail($sformatf("%s: pslverr %b, %0d wait states, expected %0d", what, error, waits, expected));
    end
  endtask

  // every register, strobes, wait states and errors
  task automatic run_registers();
    bit [31:0] value;
    bit error;
    int waits;
    bit [31:0] first [COUNTERS];
    longint words_before;
    longint words_after;
    longint expected [COUNTERS];
    bit [11:0] unmapped [] = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    bit [11:0] core_register [] = '{ADDR_CTRL, ADDR_CMD, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                                    12'h038};
    bit [11:0] apb_register [] = '{ADDR_ID, ADDR_CAP, ADDR_STATUS};

    // reset values
    expect_read(ADDR_ID, 32'h5343_4401, '1, "ID");
    expect_read(ADDR_CAP, 32'h000C_0650 | 32'(slices), '1, "CAP");
    expect_read(ADDR_CTRL, 0, '1, "CTRL reset value");
    wait_handshake();
    expect_read(ADDR_CMD, 0, '1, "CMD");
    wait_handshake();
    wait_pclk(20);
    expect_read(ADDR_STATUS, 0, '1, "STATUS at idle");
    apb_write(ADDR_CMD, 32'h2);
    wait_handshake();
    for (int k = 0; k < COUNTERS; k++) begin
      expect_read(ADDR_COUNTERS + 12'(4 * k), 0, '1, $sformatf("%s after reset", COUNTER_NAME[k]));
    end

    // every core access runs its handshake, which is busy in its closing
    // A read of CMD carries nothing to the core and is answered at once.
    wait_pclk(20);
    expect_waits(1'b0, ADDR_CMD, 0, 0, "read of CMD after 20 idle pclk cycles");
    expect_read(ADDR_STATUS, 32'h0, 32'h8, "STATUS handshake_busy after a read of CMD");
    foreach (core_register[k]) begin
      if (core_register[k] == ADDR_CMD) begin
        continue;
      end
      wait_pclk(20);
      expect_waits(1'b0, core_register[k], 0, 3, $sformatf("read of %h after 20 idle pclk cycles",
                                                            core_register[k]));
      expect_read(ADDR_STATUS, 32'h8, 32'h8, $sformatf("STATUS handshake_busy after a read of %h",
                                                       core_register[k]));
      wait_handshake();
    end
    wait_pclk(20);
    expect_waits(1'b1, ADDR_CTRL, 32'h0, 3, "CTRL write after 20 idle pclk cycles");
    expect_read(ADDR_STATUS, 32'h8, 32'h8, "STATUS handshake_busy after a CTRL write");
    wait_handshake();
    wait_pclk(20);
    expect_waits(1'b1, ADDR_CMD, 32'h0, 3, "CMD write after 20 idle pclk cycles");
    expect_read(ADDR_STATUS, 32'h8, 32'h8, "STATUS handshake_busy after a CMD write");
    wait_handshake();

    // byte strobes
    apb_access(1'b1, ADDR_CTRL, 32'h2, 4'b0000, value, error, waits);
    wait_handshake();
    expect_read(ADDR_CTRL, 0, '1, "CTRL after a write with no strobe");
    apb_access(1'b1, ADDR_CTRL, 32'hFFFF_FF02, 4'b1110, value, error, waits);
    wait_handshake();
    expect_read(ADDR_CTRL, 0, '1, "CTRL after a write of the upper bytes");
    wait_pclk(20);
    apb_access(1'b1, ADDR_CTRL, 32'hFFFF_FF01, 4'b0001, value, error, waits);
    if (error) begin
      fail("CTRL write of the low byte ends with pslverr");
    end
    expect_read(ADDR_CTRL, 1, '1, "CTRL after a low-byte write");

    // mode 3 is rejected
    wait_handshake();
    apb_access(1'b1, ADDR_CTRL, 32'h3, 4'b1111, value, error, waits);
    if (!error) begin
      fail("CTRL mode 3 accepted without pslverr");
    end
    wait_handshake();
    expect_read(ADDR_CTRL, 1, '1, "CTRL after mode 3");

    // an access right after a handshake waits for its closing
    wait_handshake();
    wait_pclk(20);
    apb_write(ADDR_CTRL, 32'h2);
    expect_waits(1'b1, ADDR_CTRL, 32'h0, 4, "back-to-back CTRL write");
    expect_waits(1'b1, ADDR_CMD, 32'h2, 4, "CMD write right after a CTRL write");
    expect_waits(1'b0, ADDR_COUNTERS, 0, 4, "counter read right after a snapshot");
    expect_waits(1'b0, ADDR_CTRL, 0, 4, "CTRL read right after a counter read");
    wait_handshake();
    expect_read(ADDR_CTRL, 0, '1, "CTRL after the back-to-back writes");

    // unmapped addresses and read-only registers
    foreach (unmapped[k]) begin
      apb_access(1'b0, unmapped[k], 0, 4'b0000, value, error, waits);
      if (!error) begin
        fail($sformatf("read of unmapped %h without pslverr", unmapped[k]));
      end
      apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'b1111, value, error, waits);
      if (!error) begin
        fail($sformatf("write to unmapped %h without pslverr", unmapped[k]));
      end
    end
    wait_handshake();
    foreach (apb_register[k]) begin
      wait_pclk(10);
      apb_write(apb_register[k], 32'hFFFF_FFFF);
      expect_read(ADDR_STATUS, 0, 32'h8, $sformatf("STATUS handshake_busy after a write to read-only %h",
                                                   apb_register[k]));
    end
    for (int k = 0; k < COUNTERS; k++) begin
      wait_pclk(10);
      expect_waits(1'b1, ADDR_COUNTERS + 12'(4 * k), 32'hFFFF_FFFF, 0,
                   $sformatf("write to read-only %s", COUNTER_NAME[k]));
      expect_read(ADDR_STATUS, 32'h0, 32'h8, $sformatf("STATUS handshake_busy after a write to %s",
                                                       COUNTER_NAME[k]));
      wait_handshake();
    end
    expect_read(ADDR_ID, 32'h5343_4401, '1, "ID after a write");
    expect_read(ADDR_CAP, 32'h000C_0650 | 32'(slices), '1, "CAP after a write");
    expect_read(ADDR_COUNTERS, 0, '1, "BLOCKS_IN after a write");
    wait_handshake();
    wait_pclk(20);
    expect_read(ADDR_STATUS, 0, 32'hFFFF_FFFB, "STATUS after a write");

    // counters with traffic, then snapshot and clear together
    set_mode(MODE_STRONG);
    for (int n = 0; n < 6; n++) begin
      queue_block(MODE_STRONG);
    end
    flush_window();
    expect_read(ADDR_STATUS, 32'h4, 32'h3F, "STATUS after traffic");
    check_counters("registers");
    apb_write(ADDR_CMD, 32'h6);
    wait_handshake();
    expect_read(ADDR_COUNTERS, 32'(blocks_in), '1, "BLOCKS_IN snapshot taken with the clear");
    decoder.clear_counters();
    blocks_in = 0;
    words_seen = 0;
    check_counters("after the clear");

    // Snapshot and clear while words leave every cycle. The snapshot holds the counts before its
    // own cycle and the cleared counters keep the events of that cycle, so the two parts add up.
    for (int n = 0; n < 6; n++) begin
      queue_block(MODE_STRONG);
    end
    while (words_seen < 200) begin
      @(posedge clk);
    end
    words_before = words_seen;
    apb_write(ADDR_CMD, 32'h6);
    words_after = words_seen;
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), first[k]);
    end
    $display("bench: snapshot with a clear during traffic, WORDS_OUT %0d, %0d to %0d words at the pins", first[2],
             words_before, words_after);
    if (longint'(first[2]) < words_before || longint'(first[2]) > words_after) begin
      fail($sformatf("WORDS_OUT snapshot %0d outside the %0d to %0d words seen during the CMD write", first[2],
                     words_before, words_after));
    end
    flush_window();
    apb_write(ADDR_CMD, 32'h2);
    wait_handshake();
    expected[0] = blocks_in;
    expected[1] = decoder.released;
    expected[2] = words_seen;
    expected[3] = decoder.flips;
    expected[4] = decoder.fails;
    expected[5] = framing_errors;
    expected[6] = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * k), value);
      $display("bench: %s %0d before the clear and %0d after it (expected %0d in all)", COUNTER_NAME[k],
               first[k], value, expected[k]);
      if (longint'(first[k]) + longint'(value) != expected[k]) begin
        fail($sformatf("counter %s: %0d before the clear and %0d after it, expected %0d in all", COUNTER_NAME[k],
                       first[k], value, expected[k]));
      end
    end
    expect_read(ADDR_CMD, 0, '1, "CMD after writes");
  endtask

  // main sequence
  initial begin
    int wrong;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rst_n_pclk=%d", rst_n_pclk_min));
    void'($value$plusargs("rst_n_clk=%d", rst_n_clk_min));
    void'($value$plusargs("presetn_pclk=%d", presetn_pclk_min));
    void'($value$plusargs("presetn_clk=%d", presetn_clk_min));
    void'($value$plusargs("reset_step=%d", reset_step));
    void'($value$plusargs("restart=%d", restart_encoder));
    void'($value$plusargs("latency_bound=%d", latency_limit));
    if (test_name == "high_ber") begin
      bit_error_rate = 5.0e-3;
      block_count = 24;
    end
    if (test_name == "ber_sweep") begin
      block_count = 200;
    end
    if (test_name == "line") begin
      bit_error_rate = 0.0;
      block_count = 24;
    end
    void'($value$plusargs("ber=%f", bit_error_rate));
    void'($value$plusargs("blocks=%d", block_count));
    void'($value$plusargs("bursts=%d", burst_count));
    $display("bench: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns, BER %0.4f", test_name, seed, period_ns,
             pclk_ns, bit_error_rate);

    // check the model's decode rule first
    source = new(longint'(seed));
    timing = new(longint'(seed) + 1000);
    wrong = row_rule_self_test(source, 2000);
    if (wrong != 0) begin
      fail($sformatf("model decode rule wrong on %0d of 2000 patterns", wrong));
    end
    encoder = new();
    channel = new(longint'(seed) + 2000, bit_error_rate);
    decoder = new(3);

    start_up();
    case (test_name)
      "workload": run_continuous(MODE_STRONG, 18, 1'b1);
      "weak": run_continuous(MODE_WEAK, 13, 1'b0);
      "mixed": run_continuous(MODE_MIXED, 13, 1'b0);
      "line": run_line();
      "modes": run_modes();
      "high_ber": run_high_ber();
      "ber_sweep": run_ber_sweep();
      "gaps": run_gaps();
      "framing": begin
        run_framing();
        run_flush_stop();
      end
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "resets": run_resets();
      "registers": run_registers();
      "flush_stop": run_flush_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench: %0d words checked, %0d blocks compared with the sent payload, %0d residual bits",
             words_total, blocks_checked, residual_bits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
