// Slice lane for weak rows

module scd_slice_quadratic_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [27:0]      in_syndrome,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic             out_success,
  output logic [1:0]       out_count,
  output logic [1:0][8:0]  out_position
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

  // The quadratic x^2 + S1 x + D / S1 becomes z^2 + z = D / S1^3 with
  // x = S1 z. S1^-3 = (S1^127)^4 comes from a chain of multipliers.

  // value^(2^squarings) * factor
  function automatic logic [8:0] squared_product(input logic [8:0] value, input int squarings, input logic [8:0] factor);
    logic [8:0] result;
    result = value;
    for (int i = 0; i < squarings; i++) begin
      result = scd_pkg::gf_mul(result, result);
    end
    return scd_pkg::gf_mul(result, factor);
  endfunction

  // stage 1: take the row, weak rows ignore S5
  logic [8:0] r1_s1;
  logic [8:0] r1_s3;
  logic r1_parity;

  always_ff @(posedge stage_clk[0]) begin
    r1_s1 <= in_syndrome[8:0];
    r1_s3 <= in_syndrome[17:9];
    r1_parity <= in_syndrome[27];
  end

  // stage 2: form S1^3 and D
  logic [8:0] s1_cube;

  assign s1_cube = squared_product(r1_s1, 1, r1_s1);

  logic [8:0] r2_s1;
  logic [8:0] r2_s1_cube;
  logic [8:0] r2_d;
  logic r2_parity;
  logic r2_syndrome_zero;
  logic r2_single;
  logic r2_reject;

  always_ff @(posedge stage_clk[1]) begin
    r2_s1 <= r1_s1;
    r2_s1_cube <= s1_cube;
    r2_d <= s1_cube ^ r1_s3;
    r2_parity <= r1_parity;
    r2_syndrome_zero <= r1_s1 == '0 && r1_s3 == '0;
    r2_single <= r1_s1 != '0 && s1_cube == r1_s3;
    r2_reject <= r1_s1 == '0 && r1_s3 != '0;
  end

  // stage 3: form S1^7 and S1^15
  logic [8:0] r3_s1;
  logic [8:0] r3_s1_7;
  logic [8:0] r3_s1_15;
  logic [8:0] r3_d;
  logic r3_parity;
  logic r3_syndrome_zero;
  logic r3_single;
  logic r3_reject;

  always_ff @(posedge stage_clk[2]) begin
    r3_s1 <= r2_s1;
    r3_s1_7 <= squared_product(r2_s1_cube, 1, r2_s1);
    r3_s1_15 <= squared_product(r2_s1_cube, 2, r2_s1_cube);
    r3_d <= r2_d;
    r3_parity <= r2_parity;
    r3_syndrome_zero <= r2_syndrome_zero;
    r3_single <= r2_single;
    r3_reject <= r2_reject;
  end

  // stage 4: form S1^127
  logic [8:0] r4_s1;
  logic [8:0] r4_s1_127;
  logic [8:0] r4_d;
  logic r4_parity;
  logic r4_syndrome_zero;
  logic r4_single;
  logic r4_reject;

  always_ff @(posedge stage_clk[3]) begin
    r4_s1 <= r3_s1;
    r4_s1_127 <= squared_product(r3_s1_15, 3, r3_s1_7);
    r4_d <= r3_d;
    r4_parity <= r3_parity;
    r4_syndrome_zero <= r3_syndrome_zero;
    r4_single <= r3_single;
    r4_reject <= r3_reject;
  end

  // stage 5: solve z^2 + z = D * S1^-3
  logic [8:0] quadratic_constant;
  logic [8:0] quadratic_root;
  logic solvable;

  assign quadratic_constant = squared_product(r4_s1_127, 2, r4_d);

  scd_gf_quadratic_root quadratic (
    .value(quadratic_constant),
    .root(quadratic_root),
    .solvable(solvable)
  );

  logic [8:0] r5_s1;
  logic [8:0] r5_root;
  logic r5_solvable;
  logic r5_parity;
  logic r5_syndrome_zero;
  logic r5_single;
  logic r5_reject;

  always_ff @(posedge stage_clk[4]) begin
    r5_s1 <= r4_s1;
    r5_root <= quadratic_root;
    r5_solvable <= solvable;
    r5_parity <= r4_parity;
    r5_syndrome_zero <= r4_syndrome_zero;
    r5_single <= r4_single;
    r5_reject <= r4_reject;
  end

  // stage 6: form locators, count the errors
  logic [8:0] x1;
  logic [1:0] roots;
  logic extra;
  logic [2:0] total;
  logic success;

  assign x1 = scd_pkg::gf_mul(r5_s1, r5_root);

  always_comb begin
    if (r5_syndrome_zero) begin
      roots = 2'd0;
    end else if (r5_single) begin
      roots = 2'd1;
    end else begin
      roots = 2'd2;
    end
  end

  assign extra = r5_parity ^ roots[0];
  assign total = 3'(roots) + 3'(extra);
  assign success = !r5_reject && (roots != 2'd2 || r5_solvable) && total <= 3'd2;

  logic [1:0][8:0] r6_locator;
  logic r6_success;
  logic [1:0] r6_count;

  // locator 0 after the nonzero locators reads as position 511
  always_ff @(posedge stage_clk[5]) begin
    r6_locator[0] <= (roots == 2'd0) ? 9'd0 : (r5_single ? r5_s1 : x1);
    r6_locator[1] <= (roots == 2'd1) ? 9'd0 : x1 ^ r5_s1;
    r6_success <= success;
    r6_count <= success ? total[1:0] : 2'd0;
  end

  // stage 7: look up positions
  logic [1:0][8:0] locator_position;

  for (genvar entry = 0; entry < 2; entry++) begin : positions
    scd_gf_position position_table (
      .locator(r6_locator[entry]),
      .position(locator_position[entry])
    );
  end

  logic [1:0][8:0] r7_position;
  logic r7_success;
  logic [1:0] r7_count;

  always_ff @(posedge stage_clk[6]) begin
    r7_position <= locator_position;
    r7_success <= r6_success;
    r7_count <= r6_count;
  end

  // stage 8: delay to the common latency
  always_ff @(posedge stage_clk[7]) begin
    out_position <= r7_position;
    out_success <= r7_success;
    out_count <= r7_count;
  end

endmodule
