// Slice lane valid, clock and tag pipeline

module scd_slice_pipe #(
  parameter int TAG_W = 8,
  parameter int STAGES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  output logic [STAGES-1:0] stage_clk,
  output logic [STAGES-1:0] stage_valid,
  output logic [TAG_W-1:0]  out_tag
);

  logic [STAGES-1:0] stage_load;

  // shift the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // clock each stage only when valid data enters it
  assign stage_load = {stage_valid[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gates
    scd_clock_gate gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(test_mode),
      .gated_clk(stage_clk[stage])
    );
  end

  // carry the tag, one register per gated stage
  wire [TAG_W-1:0] tag_chain [STAGES+1];

  assign tag_chain[0] = in_tag;

  for (genvar stage = 0; stage < STAGES; stage++) begin : tags
    logic [TAG_W-1:0] tag;

    always_ff @(posedge stage_clk[stage]) begin
      tag <= tag_chain[stage];
    end

    assign tag_chain[stage+1] = tag;
  end

  assign out_tag = tag_chain[STAGES];

endmodule
