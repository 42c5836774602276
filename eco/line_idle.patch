diff --git a/rtl/scd_ingress.sv b/rtl/scd_ingress.sv
index 6453dcd..e593aac 100644
--- a/rtl/scd_ingress.sv
+++ b/rtl/scd_ingress.sv
@@ -284,9 +284,11 @@ module scd_ingress (
 
   assign framing_mid_block = !buffer_empty && block_active && head_sync;
 
-  // count cycles without a beat at the pins
+  // count cycles with the buffer empty and no beat at the pins
+  // A sender holds no credit while the buffer holds beats, so those cycles do not
+  // count towards a stopped line, however long the ingress itself stalls.
   always_ff @(posedge clk) begin
-    if (rst || pin_valid) begin
+    if (rst || pin_valid || !buffer_empty) begin
       idle_count <= '0;
     end else if (!line_idle) begin
       idle_count <= idle_count + 1'b1;
diff --git a/tb/scd_model_pkg.sv b/tb/scd_model_pkg.sv
index 5ec7714..5817c92 100644
--- a/tb/scd_model_pkg.sv
+++ b/tb/scd_model_pkg.sv
@@ -6,7 +6,7 @@ package scd_model_pkg;
   localparam int WINDOW = 5;
   localparam int SWEEP_ORDER [WINDOW] = '{1, 3, 0, 2, 4};
 
-  // cycles without a beat after which a waiting flush abandons the block in progress
+  // cycles with the ingress empty before a waiting flush abandons its block
   localparam int LINE_IDLE_CYCLES = 256;
 
   localparam bit [1:0] MODE_STRONG = 2'd0;
diff --git a/tb/scd_tb.sv b/tb/scd_tb.sv
index 14541be..809187f 100644
--- a/tb/scd_tb.sv
+++ b/tb/scd_tb.sv
@@ -115,6 +115,9 @@ module scd_tb;
   beat_t beats [$];
   bit sender_run = 1'b0;
   int credits = 0;
+  int credit_delay = 0;
+  longint credit_due [$];
+  longint last_credit_cycle = 0;
   real gap_chance = 0.0;
   int pause_cycles = 0;
   bit line_started = 1'b0;
@@ -235,11 +238,11 @@ module scd_tb;
     received_blocks.delete(id);
   endfunction
 
-  // The flush waits for the block in progress. Once its line has brought no beat for
+  // The flush waits for the block in progress. Once the ingress has held no beat for
   // LINE_IDLE_CYCLES cycles, the block is dropped without a framing error, and the next
   // beat without sync is then one.
   function automatic void abandon_block();
-    $display("bench: block %0d abandoned after %0d beats, line idle for %0d cycles (cycle %0d)", current_block,
+    $display("bench: block %0d abandoned after %0d beats, ingress empty for %0d cycles (cycle %0d)", current_block,
              beat_index, line_idle_cycles, cycle);
     received_blocks.delete(current_block);
     beat_index = 0;
@@ -356,8 +359,11 @@ module scd_tb;
       end
     end
 
-    // count the edges at which no beat reaches the pins
-    if (!rst_n || ing_valid) begin
+    // count the edges at which the ingress holds no beat
+    // The sender then holds all 8 credits, received or still delayed. This count starts a few
+    // cycles after the RTL's, because the last credit reaches the sender after the buffer
+    // empties. Tests must stay clear of the LINE_IDLE_CYCLES edge.
+    if (!rst_n || credits + credit_due.size() < 8) begin
       line_idle_cycles = 0;
     end else begin
       line_idle_cycles++;
@@ -369,15 +375,23 @@ module scd_tb;
         fail("credit returned while the sender is still in reset");
       end
       credits = 0;
+      credit_due.delete();
       line_started = 1'b0;
       ing_valid <= 1'b0;
       ing_sync <= 1'b0;
     end else begin
+      // hold each credit for credit_delay cycles
+      // A beat driven at an edge is on the pins in the next cycle, hence the minus one.
       if (ing_credit) begin
+        credit_due.push_back(cycle + longint'(credit_delay) - 1);
+        last_credit_cycle = cycle;
+      end
+      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
+        void'(credit_due.pop_front());
         credits++;
       end
-      if (credits > 8) begin
-        fail($sformatf("the ingress has returned %0d credits", credits));
+      if (credits + credit_due.size() > 8) begin
+        fail($sformatf("the ingress has returned %0d credits", credits + credit_due.size()));
       end
       if (pause_cycles > 0) begin
         pause_cycles--;
@@ -1036,6 +1050,21 @@ module scd_tb;
     return block_time_limit_two_slices;
   endfunction
 
+  // read the rate mode from +mode
+  function automatic bit plusarg_mode(input string name, output bit [1:0] mode);
+    void'($value$plusargs("mode=%s", name));
+    case (name)
+      "strong": mode = MODE_STRONG;
+      "weak": mode = MODE_WEAK;
+      "mixed": mode = MODE_MIXED;
+      default: begin
+        fail($sformatf("unknown mode %s", name));
+        return 1'b0;
+      end
+    endcase
+    return 1'b1;
+  endfunction
+
   // A continuous line of +mode without errors. The block time is measured from block 8 on, once
   // the window and the input buffer have filled. With 2 slices a strong or mixed line is throttled,
   // so the sender's waits are checked only where the budget is 512 cycles.
@@ -1048,16 +1077,9 @@ module scd_tb;
     int rate;
     real mean;
     real share;
-    void'($value$plusargs("mode=%s", name));
-    case (name)
-      "strong": mode = MODE_STRONG;
-      "weak": mode = MODE_WEAK;
-      "mixed": mode = MODE_MIXED;
-      default: begin
-        fail($sformatf("unknown mode %s", name));
-        return;
-      end
-    endcase
+    if (!plusarg_mode(name, mode)) begin
+      return;
+    end
     last = block_count - 5;
     if (last - settle < 4) begin
       fail($sformatf("line needs at least %0d blocks, got %0d", settle + 9, block_count));
@@ -1467,6 +1489,121 @@ module scd_tb;
     end
   endtask
 
+  // Flush during an ingress stall, with a late sender. The egress is held from the start until
+  // the ingress stops returning credits inside a block, and the line ends with that block. The
+  // stall is far longer than LINE_IDLE_CYCLES, but the block must still complete, because the
+  // sender answers every credit and has not stopped its line. The test can follow others on an
+  // idle line, so its checks count from the figures at its start.
+  task automatic run_flush_stall(int blocks, int delay);
+    string name = "strong";
+    bit [1:0] mode;
+    int stall_limit = 64;
+    int first_block;
+    int last_block;
+    int sent;
+    longint stall_from;
+    longint ready_cycle;
+    longint start;
+    longint blocks_in_before;
+    longint released_before;
+    longint framing_before;
+    longint words_before;
+    longint checked_before;
+    bit [31:0] status;
+    if (!plusarg_mode(name, mode)) begin
+      return;
+    end
+    credit_delay = delay;
+    ready_chance = 0.0;
+    blocks_in_before = longint'(blocks_in);
+    released_before = longint'(decoder.released);
+    framing_before = longint'(framing_errors);
+    words_before = longint'(words_seen);
+    checked_before = longint'(blocks_checked);
+    first_block = next_id;
+    set_mode(mode);
+    for (int n = 0; n < blocks; n++) begin
+      queue_block(mode);
+    end
+    $display("bench: %0d %s blocks queued from block %0d, egr_ready low, each beat %0d cycles after its credit at the earliest",
+             blocks, mode_name(mode), first_block, credit_delay > 1 ? credit_delay : 1);
+
+    // wait for the ingress to stop returning credits
+    start = cycle;
+    while (!(credits == 0 && credit_due.size() == 0 && cycle - last_credit_cycle >= longint'(stall_limit))) begin
+      @(posedge clk);
+      if (beats.size() == 0 || cycle - start > 100000) begin
+        fail($sformatf("the ingress never stopped returning credits with egr_ready low, %0d beats left",
+                       beats.size()));
+        return;
+      end
+    end
+
+    // end the line with the block in progress
+    last_block = beats[0].block;
+    stall_from = last_credit_cycle;
+    if (beats[0].index == 0) begin
+      fail($sformatf("the ingress stalled between blocks %0d and %0d, the test needs a stall inside a block",
+                     last_block - 1, last_block));
+      return;
+    end
+    while (beats[$].block != last_block) begin
+      void'(beats.pop_back());
+    end
+    for (int id = last_block + 1; id < next_id; id++) begin
+      received_blocks.delete(id);
+      clean_blocks.delete(id);
+    end
+    $display("bench: no credit since cycle %0d, %0d beats in the ingress, block %0d sent up to beat %0d",
+             stall_from, 8 - credits - credit_due.size(), sending_block, sending_beat);
+    $display("bench: the line ends with block %0d, %0d beats left to send (cycle %0d)", last_block, beats.size(),
+             cycle);
+
+    // flush during the stall, then release the egress
+    start_flush();
+    wait_clk(1000);
+    ready_chance = 1.0;
+    ready_cycle = cycle;
+    $display("bench: egr_ready high at cycle %0d", cycle);
+    while (last_credit_cycle == stall_from) begin
+      @(posedge clk);
+      if (cycle - ready_cycle > 20000) begin
+        fail("no credit returns in 20,000 cycles with egr_ready high");
+        return;
+      end
+    end
+    $display("bench: credits return at cycle %0d, after %0d cycles without one", last_credit_cycle,
+             last_credit_cycle - stall_from);
+    if (last_credit_cycle - stall_from < longint'(LINE_IDLE_CYCLES + stall_limit)) begin
+      fail($sformatf("the ingress stalled for %0d cycles only, the test needs over %0d",
+                     last_credit_cycle - stall_from, LINE_IDLE_CYCLES + stall_limit));
+    end
+    finish_flush(20000);
+
+    // check that every sent block left whole
+    check_counters("flush stall");
+    apb_read(ADDR_STATUS, status);
+    if (!status[2]) begin
+      fail("STATUS in_sync reads 0 after the line's last block");
+    end
+    sent = last_block - first_block + 1;
+    if (blocks_in - blocks_in_before != longint'(sent) || decoder.released - released_before != longint'(sent)) begin
+      fail($sformatf("%0d blocks sent, the model took %0d and released %0d", sent, blocks_in - blocks_in_before,
+                     decoder.released - released_before));
+    end
+    if (framing_errors != framing_before) begin
+      fail($sformatf("the model counts %0d framing errors on a line without one", framing_errors - framing_before));
+    end
+    if (words_seen - words_before != longint'(sent * words_per_block(mode))) begin
+      fail($sformatf("%0d payload words left the pins, expected %0d", words_seen - words_before,
+                     sent * words_per_block(mode)));
+    end
+    if (blocks_checked - checked_before != longint'(sent)) begin
+      fail($sformatf("%0d of %0d blocks compared with the sent payload", blocks_checked - checked_before, sent));
+    end
+    credit_delay = 0;
+  endtask
+
   // Run an access whose first access-phase edge is the given pclk edge after the pending rise of
   // rst_n, as scheduled in core_release_at.
   task automatic apb_access_after_rise(int edge_number, input bit write, input bit [11:0] address,
@@ -1884,9 +2021,14 @@ module scd_tb;
       bit_error_rate = 0.0;
       block_count = 24;
     end
+    if (test_name == "flush_stall") begin
+      block_count = 12;
+      credit_delay = 13;
+    end
     void'($value$plusargs("ber=%f", bit_error_rate));
     void'($value$plusargs("blocks=%d", block_count));
     void'($value$plusargs("bursts=%d", burst_count));
+    void'($value$plusargs("credit_delay=%d", credit_delay));
     $display("bench: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns, BER %0.4f", test_name, seed, period_ns,
              pclk_ns, bit_error_rate);
 
@@ -1914,12 +2056,14 @@ module scd_tb;
       "framing": begin
         run_framing();
         run_flush_stop();
+        run_flush_stall(12, 13);
       end
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "resets": run_resets();
       "registers": run_registers();
       "flush_stop": run_flush_stop();
+      "flush_stall": run_flush_stall(block_count, credit_delay);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/unit/scd_data_ingress_tb.sv b/tb/unit/scd_data_ingress_tb.sv
index f5397ad..292a378 100644
--- a/tb/unit/scd_data_ingress_tb.sv
+++ b/tb/unit/scd_data_ingress_tb.sv
@@ -167,6 +167,8 @@ module scd_data_ingress_tb;
   int since_reset = 0;
   bit reset_seen = 1'b0;
   int credits = 0;
+  int credit_delay = 0;
+  int credit_due [$];
   int illegal_pending = 0;
   int framing_expected = 0;
   int framing_seen = 0;
@@ -181,6 +183,7 @@ module scd_data_ingress_tb;
   int send_percent = 100;
   bit line_pause = 1'b0;
   int last_valid_cycle = 0;
+  int last_held_cycle = 0;
   int abort_cycle = -1;
   int rmw_percent = 80;
   int egress_percent = 100;
@@ -271,11 +274,19 @@ module scd_data_ingress_tb;
   always @(posedge clk) begin
     if (rst) begin
       credits = 0;
+      credit_due.delete();
       ing_valid <= 1'b0;
       ing_sync <= 1'b0;
     end else begin
-      credits = credits + int'(ing_credit);
-      if (credits > 8) begin
+      // hold each credit for credit_delay cycles
+      if (ing_credit) begin
+        credit_due.push_back(cycle + credit_delay);
+      end
+      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
+        void'(credit_due.pop_front());
+        credits = credits + 1;
+      end
+      if (credits + credit_due.size() > 8) begin
         fail("sender holds more than 8 credits");
       end
       if (illegal_pending > 0 && dut.buffer_full && !dut.block_active && !dut.slot_available && !ing_valid) begin
@@ -478,6 +489,9 @@ module scd_data_ingress_tb;
       if (ing_valid) begin
         last_valid_cycle = cycle;
       end
+      if (!dut.buffer_empty) begin
+        last_held_cycle = cycle;
+      end
 
       if (ing_abort) begin
         aborts_seen++;
@@ -568,6 +582,8 @@ module scd_data_ingress_tb;
   initial begin
     int aborts_before;
     int flush_cycle;
+    int full_cycles;
+    int stall_cycle;
     for (int p = 0; p < 512; p++) begin
       position_table[p] = scd_pkg::position_syndrome(p);
     end
@@ -674,15 +690,48 @@ module scd_data_ingress_tb;
     if (aborts_seen != aborts_before + 1) begin
       fail($sformatf("%0d blocks abandoned while the flush waited, expected 1", aborts_seen - aborts_before));
     end else begin
-      // 256 idle samples at the pins, then the pin register and the abort register
-      $display("ingress: block abandoned %0d cycles after its last beat", abort_cycle - last_valid_cycle);
-      if (abort_cycle - last_valid_cycle != 258) begin
-        fail("abort not 258 cycles after the last beat");
+      // 256 cycles with the buffer empty, then the abort register
+      $display("ingress: block abandoned %0d cycles after its last beat, %0d after it left the buffer",
+               abort_cycle - last_valid_cycle, abort_cycle - last_held_cycle);
+      if (abort_cycle - last_held_cycle != 257) begin
+        fail("abort not 257 cycles after the last beat left the buffer");
       end
     end
     build_block(512, 1'b0);
     build_block(512, 1'b1);
     drain(5000);
+
+    // A flush waits through a stall with the buffer full, far longer than the line idle
+    // limit, while the updates are held back. The block must not be abandoned, because the
+    // sender answers every credit. Its beats come 13 cycles after their credits, after the
+    // buffer has emptied.
+    aborts_before = aborts_seen;
+    rmw_percent = 0;
+    credit_delay = 12;
+    build_block(512, 1'b1);
+    full_cycles = 0;
+    while (full_cycles < 50) begin
+      @(negedge clk);
+      full_cycles = (dut.buffer_full && dut.block_active) ? full_cycles + 1 : 0;
+    end
+    stall_cycle = cycle - 50;
+    ing_flush_wait = 1'b1;
+    repeat (400) @(negedge clk);
+    if (!dut.buffer_full || last_valid_cycle > stall_cycle) begin
+      fail("the ingress took beats with its updates held back");
+    end
+    $display("ingress: flush waits on a stall of %0d cycles with the buffer full, at cycle %0d", cycle - stall_cycle,
+             cycle);
+    rmw_percent = 80;
+    while ((stream.size() != 0 || done_expected.size() != 0) && cycle - stall_cycle < 20000) begin
+      @(negedge clk);
+    end
+    ing_flush_wait = 1'b0;
+    credit_delay = 0;
+    if (aborts_seen != aborts_before) begin
+      fail("block abandoned after a stall with the buffer full, its sender late but not stopped");
+    end
+    drain(5000);
     $display("ingress: flush cases done at cycle %0d", cycle);
 
     // a core reset in mid-block
