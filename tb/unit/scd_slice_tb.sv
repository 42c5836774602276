// Algebraic slice unit testbench

module scd_slice_tb #(
  parameter int WATCHDOG_CYCLES = 400000
);

  localparam int TAG_W = 12;
  localparam int LATENCY = scd_pkg::SLICE_LATENCY;
  localparam int RING = 32;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic [1:0] in_valid = '0;
  logic [1:0][27:0] in_syndrome = '0;
  logic [1:0] in_strong = '0;
  logic [1:0][TAG_W-1:0] in_tag = '0;
  logic [1:0] out_valid;
  logic [1:0][TAG_W-1:0] out_tag;
  logic [1:0] out_success;
  logic [1:0][1:0] out_count;
  logic [1:0][2:0][8:0] out_position;

  scd_slice #(
    .TAG_W(TAG_W)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_syndrome(in_syndrome),
    .in_strong(in_strong),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_success(out_success),
    .out_count(out_count),
    .out_position(out_position)
  );

  always #5 clk = ~clk;

  // count gated clock edges against the cycles that load each stage
  bit count_gates = 1'b0;
  int gate_edges [2][8];
  int gate_loads [2][8];

  for (genvar stage = 0; stage < 8; stage++) begin : gate_counters
    always @(posedge dut.lane0.stage_clk[stage]) begin
      if (count_gates) begin
        gate_edges[0][stage]++;
      end
    end

    always @(posedge dut.lane1.stage_clk[stage]) begin
      if (count_gates) begin
        gate_edges[1][stage]++;
      end
    end

    always @(posedge clk) begin
      if (count_gates) begin
        gate_loads[0][stage] += int'(dut.lane0.pipe.stage_load[stage] || test_mode);
        gate_loads[1][stage] += int'(dut.lane1.pipe.stage_load[stage] || test_mode);
      end
    end
  end

  task automatic check_gates();
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = 0; stage < 8; stage++) begin
        if (gate_edges[lane][stage] != gate_loads[lane][stage] || gate_loads[lane][stage] == 0) begin
          report_error($sformatf("lane %0d stage %0d clock edges %0d, loads %0d", lane, stage + 1,
            gate_edges[lane][stage], gate_loads[lane][stage]));
        end
      end
    end
    $display("clock gates: lane 0 stage 8 clocked %0d times, lane 1 stage 8 clocked %0d times",
      gate_edges[0][7], gate_edges[1][7]);
  endtask

  // GF(2^9) arithmetic of the bench, from its own exponent table
  int exp_table [1022];
  int log_table [512];

  function automatic void build_field();
    int element;
    element = 1;
    for (int exponent = 0; exponent < 511; exponent++) begin
      exp_table[exponent] = element;
      exp_table[exponent + 511] = element;
      log_table[element] = exponent;
      element = element << 1;
      if (element >= 512) begin
        element = element ^ 'h211;
      end
    end
    log_table[0] = -1;
  endfunction

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic int pow(int a, int n);
    if (a == 0) begin
      return 0;
    end
    return exp_table[(log_table[a] * n) % 511];
  endfunction

  function automatic int divide(int a, int b);
    return mul(a, exp_table[(511 - log_table[b]) % 511]);
  endfunction

  // syndrome {P, S5, S3, S1} of a set of error positions
  function automatic logic [27:0] syndrome_of(int positions [$]);
    int s1;
    int s3;
    int s5;
    int parity;
    int exponent;
    s1 = 0;
    s3 = 0;
    s5 = 0;
    parity = 0;
    foreach (positions[i]) begin
      parity = parity ^ 1;
      if (positions[i] < 511) begin
        exponent = 510 - positions[i];
        s1 = s1 ^ exp_table[exponent % 511];
        s3 = s3 ^ exp_table[(3 * exponent) % 511];
        s5 = s5 ^ exp_table[(5 * exponent) % 511];
      end
    end
    return {1'(parity), 9'(s5), 9'(s3), 9'(s1)};
  endfunction

  // field elements x with x^3 + c2 x^2 + c1 x + c0 = 0, by trying every element
  function automatic void polynomial_roots(int c3, int c2, int c1, int c0, output int roots [$]);
    int value;
    roots = {};
    for (int x = 0; x < 512; x++) begin
      value = mul(c3, mul(x, mul(x, x))) ^ mul(c2, mul(x, x)) ^ mul(c1, x) ^ c0;
      if (value == 0) begin
        roots.push_back(x);
      end
    end
  endfunction

  // decode rule of a row, written from the rule text
  function automatic bit reference_decode(logic [27:0] syndrome, bit is_strong, output int positions [$]);
    int s1;
    int s3;
    int s5;
    int parity;
    int d;
    int sigma2;
    int sigma3;
    int nu;
    int extra;
    int roots [$];
    int locators [$];
    s1 = int'(syndrome[8:0]);
    s3 = int'(syndrome[17:9]);
    s5 = int'(syndrome[26:18]);
    parity = int'(syndrome[27]);
    positions = {};
    locators = {};
    d = pow(s1, 3) ^ s3;
    if (s1 == 0 && s3 == 0 && (s5 == 0 || !is_strong)) begin
      nu = 0;
    end else if (is_strong) begin
      if (d == 0) begin
        if (s1 != 0 && s5 == pow(s1, 5)) begin
          nu = 1;
          locators.push_back(s1);
        end else begin
          return 1'b0;
        end
      end else begin
        sigma2 = divide(mul(pow(s1, 2), s3) ^ s5, d);
        sigma3 = d ^ mul(s1, sigma2);
        if (sigma3 == 0) begin
          polynomial_roots(0, 1, s1, sigma2, roots);
          nu = 2;
        end else begin
          polynomial_roots(1, s1, sigma2, sigma3, roots);
          nu = 3;
        end
        if (roots.size() != nu) begin
          return 1'b0;
        end
        foreach (roots[i]) begin
          if (roots[i] == 0) begin
            return 1'b0;
          end
          locators.push_back(roots[i]);
        end
      end
    end else begin
      if (s1 == 0) begin
        return 1'b0;
      end
      if (d == 0) begin
        nu = 1;
        locators.push_back(s1);
      end else begin
        polynomial_roots(0, 1, s1, divide(d, s1), roots);
        if (roots.size() != 2 || roots[0] == 0) begin
          return 1'b0;
        end
        nu = 2;
        locators = roots;
      end
    end
    extra = parity ^ (nu % 2);
    if (nu + extra > (is_strong ? 3 : 2)) begin
      return 1'b0;
    end
    foreach (locators[i]) begin
      positions.push_back(510 - log_table[locators[i]]);
    end
    if (extra == 1) begin
      positions.push_back(511);
    end
    positions.sort();
    return 1'b1;
  endfunction

  function automatic bit same_positions(int first [$], int second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // rows in flight, by the cycle they entered
  typedef struct {
    bit valid;
    bit is_strong;
    logic [27:0] syndrome;
    logic [TAG_W-1:0] tag;
    bit known;
    int errors [$];
  } row_t;

  row_t sent [RING][2];

  int cycle = 0;
  int checked = 0;
  int failures = 0;
  int tag_counter = 0;
  // outcomes by group: lane 0 strong, lane 0 weak, lane 1
  int outcome [3][5];

  task automatic report_error(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // compare one lane's output with its row
  task automatic check_lane(int lane, row_t row);
    int expected [$];
    int got [$];
    bit expected_success;
    logic [27:0] rebuilt;
    logic [27:0] compare_mask;
    int limit;
    int group;
    if (out_valid[lane] !== row.valid) begin
      report_error($sformatf("lane %0d out_valid %b, expected %b", lane, out_valid[lane], row.valid));
      return;
    end
    if (!row.valid) begin
      return;
    end
    checked++;
    limit = row.is_strong ? 3 : 2;
    group = (lane == 1) ? 2 : (row.is_strong ? 0 : 1);
    if (out_tag[lane] !== row.tag) begin
      report_error($sformatf("lane %0d tag %h, expected %h", lane, out_tag[lane], row.tag));
    end
    expected_success = reference_decode(row.syndrome, row.is_strong, expected);
    if (out_success[lane] !== expected_success) begin
      report_error($sformatf("lane %0d strong %0d syndrome %h success %b, expected %b", lane, row.is_strong,
        row.syndrome, out_success[lane], expected_success));
      return;
    end
    if (!expected_success) begin
      outcome[group][4]++;
      if (row.known && row.errors.size() <= limit) begin
        report_error($sformatf("lane %0d rejected %0d correctable errors", lane, row.errors.size()));
      end
      return;
    end
    outcome[group][int'(out_count[lane])]++;
    for (int entry = 0; entry < int'(out_count[lane]); entry++) begin
      got.push_back(int'(out_position[lane][entry]));
    end
    got.sort();
    if (!same_positions(got, expected)) begin
      report_error($sformatf("lane %0d strong %0d syndrome %h positions %p, expected %p", lane, row.is_strong,
        row.syndrome, got, expected));
      return;
    end
    foreach (got[i]) begin
      if (i > 0 && got[i] == got[i-1]) begin
        report_error($sformatf("lane %0d repeated position %0d", lane, got[i]));
      end
    end
    if (got.size() > limit) begin
      report_error($sformatf("lane %0d count %0d above t", lane, got.size()));
    end
    rebuilt = syndrome_of(got);
    compare_mask = row.is_strong ? 28'hfffffff : 28'h803ffff;
    if ((rebuilt & compare_mask) != (row.syndrome & compare_mask)) begin
      report_error($sformatf("lane %0d positions %p give syndrome %h, not %h", lane, got, rebuilt, row.syndrome));
    end
    if (row.known && row.errors.size() <= limit) begin
      expected = row.errors;
      expected.sort();
      if (!same_positions(got, expected)) begin
        report_error($sformatf("lane %0d decoded %p, the errors were %p", lane, got, expected));
      end
    end
  endtask

  // random error pattern of 0 to 4 distinct positions, 511 now and then
  function automatic void random_errors(int count, output int errors [$]);
    int position;
    errors = {};
    while (errors.size() < count) begin
      position = ($urandom_range(0, 5) == 0) ? 511 : int'($urandom_range(0, 510));
      if (!(position inside {errors})) begin
        errors.push_back(position);
      end
    end
  endfunction

  // fill one lane's row with a random case
  function automatic row_t random_row(bit is_strong);
    row_t row;
    int kind;
    int s1;
    row.valid = 1'b1;
    row.is_strong = is_strong;
    row.known = 1'b0;
    row.errors = {};
    kind = int'($urandom_range(0, 9));
    if (kind < 5) begin
      random_errors(int'($urandom_range(0, is_strong ? 4 : 3)), row.errors);
      row.known = 1'b1;
      row.syndrome = syndrome_of(row.errors);
    end else if (kind < 8) begin
      row.syndrome = 28'($urandom());
    end else if (kind == 8) begin
      s1 = int'($urandom_range(0, 511));
      row.syndrome = {1'($urandom()), ($urandom_range(0, 1) == 0) ? 9'(pow(s1, 5)) : 9'($urandom()), 9'(pow(s1, 3)),
        9'(s1)};
    end else begin
      row.syndrome = 28'($urandom()) & {1'b1, {9{1'($urandom())}}, {9{1'($urandom())}}, {9{1'($urandom())}}};
    end
    return row;
  endfunction

  function automatic row_t idle_row();
    row_t row;
    row.valid = 1'b0;
    row.is_strong = 1'b0;
    row.syndrome = '0;
    row.known = 1'b0;
    row.errors = {};
    return row;
  endfunction

  function automatic row_t error_row(bit is_strong, int errors [$]);
    row_t row;
    row.valid = 1'b1;
    row.is_strong = is_strong;
    row.known = 1'b1;
    row.errors = errors;
    row.syndrome = syndrome_of(errors);
    return row;
  endfunction

  // present two rows in the current cycle
  task automatic drive(row_t lane0, row_t lane1);
    row_t rows [2];
    rows[0] = lane0;
    rows[1] = lane1;
    for (int lane = 0; lane < 2; lane++) begin
      rows[lane].tag = TAG_W'(tag_counter);
      tag_counter++;
      in_valid[lane] = rows[lane].valid;
      in_syndrome[lane] = rows[lane].valid ? rows[lane].syndrome : 28'($urandom());
      in_strong[lane] = rows[lane].is_strong;
      in_tag[lane] = rows[lane].tag;
      sent[cycle % RING][lane] = rows[lane];
    end
  endtask

  // check the outputs of this cycle, then wait for the next one
  task automatic step();
    for (int lane = 0; lane < 2; lane++) begin
      if (cycle >= LATENCY) begin
        check_lane(lane, sent[(cycle - LATENCY) % RING][lane]);
      end
    end
    @(negedge clk);
    cycle++;
  endtask

  // hold reset; rows already in the pipeline are lost
  task automatic reset_cycles(int count);
    for (int i = 0; i < count; i++) begin
      rst = 1'b1;
      drive(idle_row(), idle_row());
      for (int back = 1; back < LATENCY; back++) begin
        if (cycle >= back) begin
          sent[(cycle - back) % RING][0] = idle_row();
          sent[(cycle - back) % RING][1] = idle_row();
        end
      end
      step();
    end
    rst = 1'b0;
  endtask

  task automatic random_phase(string name, int cycles, int valid_percent);
    row_t lane0;
    row_t lane1;
    int start_count;
    start_count = checked;
    for (int i = 0; i < cycles; i++) begin
      lane0 = ($urandom_range(1, 100) <= valid_percent) ? random_row(1'($urandom())) : idle_row();
      lane1 = ($urandom_range(1, 100) <= valid_percent) ? random_row(1'b0) : idle_row();
      drive(lane0, lane1);
      step();
    end
    $display("phase %s: %0d rows checked, %0d errors so far", name, checked - start_count, failures);
  endtask

  // every single error, pair and triple around each position
  task automatic directed_phase();
    int errors [$];
    int none [$];
    int start_count;
    start_count = checked;
    drive(error_row(1'b1, none), error_row(1'b0, none));
    step();
    drive(error_row(1'b0, {511}), error_row(1'b0, {511}));
    step();
    drive(error_row(1'b1, {511}), idle_row());
    step();
    for (int position = 0; position < 512; position++) begin
      drive(error_row(1'b1, {position}), error_row(1'b0, {position}));
      step();
      drive(error_row(1'b0, {position}), error_row(1'b0, {position, (position + 1) % 512}));
      step();
      errors = {position, (position + 7) % 512, (position + 300) % 512};
      drive(error_row(1'b1, errors), error_row(1'b0, {position, (position + 255) % 512}));
      step();
      drive(error_row(1'b1, {position, (position + 128) % 512}), error_row(1'b0, {(position + 5) % 511, 511}));
      step();
    end
    $display("phase directed: %0d rows checked, %0d errors so far", checked - start_count, failures);
  endtask

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      drive(idle_row(), idle_row());
      step();
    end
  endtask

  // require every outcome to have been seen often enough to mean something
  task automatic check_coverage();
    string names [5] = '{"0 errors", "1 error", "2 errors", "3 errors", "rejected"};
    string groups [3] = '{"lane 0 strong", "lane 0 weak", "lane 1 weak"};
    for (int group = 0; group < 3; group++) begin
      for (int kind = 0; kind < 5; kind++) begin
        $display("coverage %s rows, %s: %0d", groups[group], names[kind], outcome[group][kind]);
        if ((kind != 3 || group == 0) && outcome[group][kind] < 200) begin
          report_error($sformatf("too few %s rows with %s", groups[group], names[kind]));
        end
      end
    end
  endtask

  // stop a run that hangs
  initial begin
    #(10 * WATCHDOG_CYCLES + 1000);
    $display("ERROR watchdog: simulation did not finish");
    $display("SLICE FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_field();
    $display("slice test: latency %0d, tag width %0d", LATENCY, TAG_W);
    @(negedge clk);
    reset_cycles(4);
    count_gates = 1'b1;
    directed_phase();
    random_phase("full rate", 20000, 100);
    random_phase("gaps", 10000, 50);
    random_phase("sparse", 3000, 10);
    test_mode = 1'b1;
    random_phase("test mode", 3000, 60);
    test_mode = 1'b0;
    random_phase("before reset", 20, 100);
    reset_cycles(3);
    random_phase("after reset", 3000, 100);
    idle_cycles(LATENCY + 2);
    check_coverage();
    check_gates();
    $display("%0d rows checked, %0d errors", checked, failures);
    if (failures == 0 && checked > 0) begin
      $display("SLICE PASS");
      $finish;
    end else begin
      $display("SLICE FAIL");
      $fatal(1, "slice test failed");
    end
  end

endmodule
