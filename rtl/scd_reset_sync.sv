// Reset synchronizer

module scd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first;
  logic second;

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In test mode the pin drives the reset through this mux, bypassing both
  // flops, so that the tester controls the reset during shift and capture.
  assign rst = test_mode ? !rst_n_in : !second;

endmodule
