// Reference model self-test

module scd_model_tb;
  import scd_model_pkg::*;

  int errors = 0;

  // run a stream of blocks through encoder, channel and window schedule
  task automatic run_stream(input string name, input bit [1:0] modes [], input real bit_error_rate,
                            input longint unsigned seed, input bit expect_clean);
    staircase_encoder encoder;
    line_channel channel;
    window_decoder decoder;
    random_source source;
    block_data clean [$];
    block_data received;
    bit [127:0] sent [$];
    int channel_errors;
    longint total_errors;
    int residual;
    int block_residual;
    int syndrome;
    encoder = new();
    channel = new(seed + 1, bit_error_rate);
    decoder = new(3);
    source = new(seed);
    total_errors = 0;

    // encode, corrupt and decode
    for (int n = 0; n < modes.size(); n++) begin
      clean.push_back(encoder.encode(n, modes[n], source));
      for (int r = 0; r < ROWS; r++) begin
        syndrome = codeword_syndrome(n == 0 ? 256'(0) : clean[n - 1].column[r], clean[n].row[r]);
        if (!row_is_strong(modes[n], r)) begin
          syndrome = syndrome & ~('h1FF << 18);
        end
        if (syndrome != 0) begin
          $display("MODEL FAIL: %s block %0d row %0d is not a codeword (syndrome %h)", name, n, r,
                   syndrome);
          errors++;
        end
      end
      received = channel.corrupt(clean[n], channel_errors);
      total_errors += longint'(channel_errors);
      decoder.push(received, n != 0);
    end
    decoder.flush();

    // compare the released payload with the sent payload
    if (decoder.outputs.size() != modes.size()) begin
      $display("MODEL FAIL: %s released %0d of %0d blocks", name, decoder.outputs.size(), modes.size());
      errors++;
    end
    residual = 0;
    foreach (decoder.outputs[k]) begin
      clean[k].payload(sent);
      if (decoder.outputs[k].id != k || decoder.outputs[k].words.size() != words_per_block(modes[k])) begin
        $display("MODEL FAIL: %s output %0d is block %0d with %0d words", name, k, decoder.outputs[k].id,
                 decoder.outputs[k].words.size());
        errors++;
        continue;
      end
      block_residual = 0;
      foreach (sent[w]) begin
        block_residual += $countones(sent[w] ^ decoder.outputs[k].words[w]);
      end
      if (block_residual != 0) begin
        $display("model: %s block %0d keeps %0d wrong payload bits", name, k, block_residual);
      end
      if (k >= 2 && k < modes.size() - 1) begin
        residual += block_residual;
      end
    end
    $display("model: %s %0d blocks, %0d channel errors, %0d flips, %0d failed decodes, %0d inner residual bits",
             name, modes.size(), total_errors, decoder.flips, decoder.fails, residual);
    // The first and last blocks lie in one code only, so only the blocks between are held to zero.
    if (expect_clean && residual != 0) begin
      $display("MODEL FAIL: %s left %0d wrong payload bits in its inner blocks", name, residual);
      errors++;
    end
  endtask

  initial begin
    random_source source;
    bit [1:0] modes [];
    int wrong;
    if ($value$plusargs("fault=%d", rule_fault)) begin
      $display("model: decode rule broken on purpose, fault %0d", rule_fault);
    end
    source = new(7);

    // check the row rule against known error patterns
    wrong = row_rule_self_test(source, 20000);
    $display("model: row rule, %0d of 20000 patterns wrong", wrong);
    if (wrong != 0) begin
      $display("MODEL FAIL: row rule");
      errors++;
    end

    // decode streams of one mode and of changing modes
    modes = new[10];
    foreach (modes[n]) modes[n] = MODE_STRONG;
    run_stream("strong", modes, 1.0e-3, 11, 1'b1);
    foreach (modes[n]) modes[n] = MODE_WEAK;
    run_stream("weak", modes, 1.0e-3, 12, 1'b1);
    foreach (modes[n]) modes[n] = MODE_MIXED;
    run_stream("mixed", modes, 1.0e-3, 13, 1'b1);
    modes = '{MODE_STRONG, MODE_STRONG, MODE_WEAK, MODE_WEAK, MODE_STRONG, MODE_MIXED, MODE_MIXED,
              MODE_WEAK, MODE_STRONG, MODE_WEAK};
    run_stream("changing", modes, 1.0e-3, 14, 1'b1);
    modes = new[8];
    foreach (modes[n]) modes[n] = MODE_STRONG;
    run_stream("strong high BER", modes, 5.0e-3, 15, 1'b0);

    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
