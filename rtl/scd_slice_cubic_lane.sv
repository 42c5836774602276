// Slice lane for strong and weak rows

module scd_slice_cubic_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [27:0]      in_syndrome,
  input  logic             in_strong,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic             out_success,
  output logic [1:0]       out_count,
  output logic [2:0][8:0]  out_position
);

  localparam int STAGES = 8;

  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_valid;

  scd_slice_pipe #(
    .TAG_W(TAG_W),
    .STAGES(STAGES)
  ) pipe (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .stage_clk(stage_clk),
    .stage_valid(stage_valid),
    .out_tag(out_tag)
  );

  assign out_valid = stage_valid[STAGES-1];

  // Every row with a nonzero syndrome that is neither a single error nor an
  // early reject is solved as a cubic. The locator x^3 + s1 x^2 + s2 x + s3
  // becomes y^3 + a y + D with x = y + S1, where a = E / D for strong rows
  // (E = S1^5 + S5) and a = S3 / S1 for weak rows (s3 = 0, so one root is 0).
  // With y = sqrt(a) z this is z^3 + z = D / sqrt(a)^3, whose three roots come
  // from a table. A zero root means two errors. With a = num / den, one table
  // serves both sqrt(a) and the constant: for m = num * den and
  // t = m^254 = m^(-3/2), sqrt(a) = num * m * t and D / sqrt(a)^3 = D * den^3 * t.

  // stage 1: form D and E
  logic [8:0] s1;
  logic [8:0] s3;
  logic [8:0] s5;
  logic [8:0] s1_square;
  logic [8:0] d;
  logic [8:0] e;

  assign s1 = in_syndrome[8:0];
  assign s3 = in_syndrome[17:9];
  assign s5 = in_syndrome[26:18];
  assign s1_square = scd_pkg::gf_mul(s1, s1);
  assign d = scd_pkg::gf_mul(s1_square, s1) ^ s3;
  assign e = scd_pkg::gf_mul(scd_pkg::gf_mul(s1_square, s1_square), s1) ^ s5;

  logic [8:0] r1_s1;
  logic [8:0] r1_d;
  logic [8:0] r1_numerator;
  logic [8:0] r1_denominator;
  logic r1_parity;
  logic r1_strong;
  logic r1_s1_zero;
  logic r1_syndrome_zero;

  always_ff @(posedge stage_clk[0]) begin
    r1_s1 <= s1;
    r1_d <= d;
    r1_numerator <= in_strong ? e : s3;
    r1_denominator <= in_strong ? d : s1;
    r1_parity <= in_syndrome[27];
    r1_strong <= in_strong;
    r1_s1_zero <= s1 == '0;
    r1_syndrome_zero <= s1 == '0 && s3 == '0 && (s5 == '0 || !in_strong);
  end

  // stage 2: form m and den^3, classify the row
  logic d_zero;
  logic numerator_zero;
  logic single;
  logic reject;

  assign d_zero = r1_d == '0;
  assign numerator_zero = r1_numerator == '0;
  assign single = !r1_syndrome_zero && d_zero && (!r1_strong || numerator_zero);
  assign reject = !r1_syndrome_zero && (d_zero ? r1_strong && !numerator_zero : numerator_zero || (!r1_strong && r1_s1_zero));

  logic [8:0] r2_m;
  logic [8:0] r2_denominator_cube;
  logic [8:0] r2_numerator;
  logic [8:0] r2_d;
  logic [8:0] r2_s1;
  logic r2_parity;
  logic r2_strong;
  logic r2_syndrome_zero;
  logic r2_single;
  logic r2_reject;

  always_ff @(posedge stage_clk[1]) begin
    r2_m <= scd_pkg::gf_mul(r1_numerator, r1_denominator);
    r2_denominator_cube <= scd_pkg::gf_mul(scd_pkg::gf_mul(r1_denominator, r1_denominator), r1_denominator);
    r2_numerator <= r1_numerator;
    r2_d <= r1_d;
    r2_s1 <= r1_s1;
    r2_parity <= r1_parity;
    r2_strong <= r1_strong;
    r2_syndrome_zero <= r1_syndrome_zero;
    r2_single <= single;
    r2_reject <= reject;
  end

  // stage 3: look up t, form the factors it scales
  logic [8:0] t;

  scd_gf_power254 power_table (
    .value(r2_m),
    .power(t)
  );

  logic [8:0] r3_t;
  logic [8:0] r3_root_factor;
  logic [8:0] r3_constant_factor;
  logic [8:0] r3_s1;
  logic r3_parity;
  logic r3_strong;
  logic r3_syndrome_zero;
  logic r3_single;
  logic r3_reject;

  always_ff @(posedge stage_clk[2]) begin
    r3_t <= t;
    r3_root_factor <= scd_pkg::gf_mul(r2_numerator, r2_m);
    r3_constant_factor <= scd_pkg::gf_mul(r2_d, r2_denominator_cube);
    r3_s1 <= r2_s1;
    r3_parity <= r2_parity;
    r3_strong <= r2_strong;
    r3_syndrome_zero <= r2_syndrome_zero;
    r3_single <= r2_single;
    r3_reject <= r2_reject;
  end

  // stage 4: scale by t into sqrt(a) and the cubic constant
  logic [8:0] r4_constant;
  logic [8:0] r4_root;
  logic [8:0] r4_s1;
  logic r4_parity;
  logic r4_strong;
  logic r4_syndrome_zero;
  logic r4_single;
  logic r4_reject;

  always_ff @(posedge stage_clk[3]) begin
    r4_constant <= scd_pkg::gf_mul(r3_constant_factor, r3_t);
    r4_root <= scd_pkg::gf_mul(r3_root_factor, r3_t);
    r4_s1 <= r3_s1;
    r4_parity <= r3_parity;
    r4_strong <= r3_strong;
    r4_syndrome_zero <= r3_syndrome_zero;
    r4_single <= r3_single;
    r4_reject <= r3_reject;
  end

  // stage 5: look up the roots of z^3 + z = constant
  logic distinct;
  logic [8:0] first_root;
  logic [8:0] second_root;

  scd_gf_cubic_roots cubic_table (
    .value(r4_constant),
    .distinct(distinct),
    .first_root(first_root),
    .second_root(second_root)
  );

  logic r5_distinct;
  logic [8:0] r5_first;
  logic [8:0] r5_second;
  logic [8:0] r5_root;
  logic [8:0] r5_s1;
  logic r5_parity;
  logic r5_strong;
  logic r5_syndrome_zero;
  logic r5_single;
  logic r5_reject;

  always_ff @(posedge stage_clk[4]) begin
    r5_distinct <= distinct;
    r5_first <= first_root;
    r5_second <= second_root;
    r5_root <= r4_root;
    r5_s1 <= r4_s1;
    r5_parity <= r4_parity;
    r5_strong <= r4_strong;
    r5_syndrome_zero <= r4_syndrome_zero;
    r5_single <= r4_single;
    r5_reject <= r4_reject;
  end

  // stage 6: map roots to locators, the third from their sum
  logic [8:0] x1;
  logic [8:0] x2;

  assign x1 = scd_pkg::gf_mul(r5_root, r5_first) ^ r5_s1;
  assign x2 = scd_pkg::gf_mul(r5_root, r5_second) ^ r5_s1;

  logic [2:0][8:0] r6_x;
  logic r6_parity;
  logic r6_strong;
  logic r6_syndrome_zero;
  logic r6_single;
  logic r6_fail;

  always_ff @(posedge stage_clk[5]) begin
    r6_x[0] <= r5_single ? r5_s1 : x1;
    r6_x[1] <= x2;
    r6_x[2] <= x1 ^ x2 ^ r5_s1;
    r6_parity <= r5_parity;
    r6_strong <= r5_strong;
    r6_syndrome_zero <= r5_syndrome_zero;
    r6_single <= r5_single;
    r6_fail <= r5_reject || (!r5_syndrome_zero && !r5_single && !r5_distinct);
  end

  // stage 7: count the errors
  logic [2:0] x_zero;
  logic [1:0] roots;
  logic extra;
  logic [2:0] total;
  logic success;

  for (genvar entry = 0; entry < 3; entry++) begin : zero_checks
    assign x_zero[entry] = r6_x[entry] == '0;
  end

  always_comb begin
    if (r6_syndrome_zero) begin
      roots = 2'd0;
    end else if (r6_single) begin
      roots = 2'd1;
    end else if (x_zero != '0) begin
      roots = 2'd2;
    end else begin
      roots = 2'd3;
    end
  end

  assign extra = r6_parity ^ roots[0];
  assign total = 3'(roots) + 3'(extra);
  assign success = !r6_fail && total <= (r6_strong ? 3'd3 : 3'd2);

  logic [2:0][8:0] r7_locator;
  logic r7_success;
  logic [1:0] r7_count;

  // compact the nonzero locators to the front; locator 0 after them reads as position 511
  always_ff @(posedge stage_clk[6]) begin
    r7_locator[0] <= (roots == 2'd0) ? 9'd0 : (x_zero[0] ? r6_x[1] : r6_x[0]);
    r7_locator[1] <= (roots == 2'd1) ? 9'd0 : ((x_zero[0] || x_zero[1]) ? r6_x[2] : r6_x[1]);
    r7_locator[2] <= (roots == 2'd2) ? 9'd0 : r6_x[2];
    r7_success <= success;
    r7_count <= success ? total[1:0] : 2'd0;
  end

  // stage 8: look up positions
  logic [2:0][8:0] locator_position;

  for (genvar entry = 0; entry < 3; entry++) begin : positions
    scd_gf_position position_table (
      .locator(r7_locator[entry]),
      .position(locator_position[entry])
    );
  end

  always_ff @(posedge stage_clk[7]) begin
    out_position <= locator_position;
    out_success <= r7_success;
    out_count <= r7_count;
  end

endmodule
