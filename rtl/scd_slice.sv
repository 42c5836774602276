// Algebraic slice

module scd_slice #(
  parameter int TAG_W = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic [1:0]            in_valid,
  input  logic [1:0][27:0]      in_syndrome,
  input  logic [1:0]            in_strong,
  input  logic [1:0][TAG_W-1:0] in_tag,
  output logic [1:0]            out_valid,
  output logic [1:0][TAG_W-1:0] out_tag,
  output logic [1:0]            out_success,
  output logic [1:0][1:0]       out_count,
  output logic [1:0][2:0][8:0]  out_position
);

  // lane 0 decodes strong or weak rows
  scd_slice_cubic_lane #(
    .TAG_W(TAG_W)
  ) lane0 (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(in_valid[0]),
    .in_syndrome(in_syndrome[0]),
    .in_strong(in_strong[0]),
    .in_tag(in_tag[0]),
    .out_valid(out_valid[0]),
    .out_tag(out_tag[0]),
    .out_success(out_success[0]),
    .out_count(out_count[0]),
    .out_position(out_position[0])
  );

  // lane 1 decodes weak rows only, so in_strong[1] is not used
  scd_slice_quadratic_lane #(
    .TAG_W(TAG_W)
  ) lane1 (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(in_valid[1]),
    .in_syndrome(in_syndrome[1]),
    .in_tag(in_tag[1]),
    .out_valid(out_valid[1]),
    .out_tag(out_tag[1]),
    .out_success(out_success[1]),
    .out_count(out_count[1]),
    .out_position(out_position[1][1:0])
  );

  assign out_position[1][2] = '0;

  // check that lane 1 never receives a strong row
  always_ff @(posedge clk) begin
    if (!rst && in_valid[1]) begin
      assert (!in_strong[1]);
    end
  end

endmodule
