// Event counters

module scd_counters #(
  parameter int NUM_SLICES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    cnt_block_in,
  input  logic                    cnt_block_out,
  input  logic                    cnt_word_out,
  input  logic [5:0]              cnt_flip,
  input  logic [2*NUM_SLICES-1:0] cnt_fail,
  input  logic                    cnt_framing,
  input  logic                    cnt_overflow,
  input  logic                    counter_clear,
  input  logic                    counter_snapshot,
  output logic [6:0][31:0]        snapshot_value
);

  localparam int COUNTERS = 7;

  logic [7:0] fail_bits;
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0][3:0] increment_held;
  logic clear_held;
  logic snapshot_held;
  logic [COUNTERS-1:0][31:0] count;

  // count the set bits of a pulse vector
  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // widen the fail vector to one byte
  assign fail_bits = 8'(cnt_fail);

  // events per counter in this cycle
  assign increment[0] = 4'(cnt_block_in);
  assign increment[1] = 4'(cnt_block_out);
  assign increment[2] = 4'(cnt_word_out);
  assign increment[3] = popcount({2'b00, cnt_flip});
  assign increment[4] = popcount(fail_bits);
  assign increment[5] = 4'(cnt_framing);
  assign increment[6] = 4'(cnt_overflow);

  // Register the events together with the commands, so that a clear or a
  // snapshot meets the events of its own input cycle in the next stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_held <= '0;
      clear_held <= 1'b0;
      snapshot_held <= 1'b0;
    end else begin
      increment_held <= increment;
      clear_held <= counter_clear;
      snapshot_held <= counter_snapshot;
    end
  end

  // A clear keeps the events of its own cycle, and a snapshot takes the
  // count before them.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      snapshot_value <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_held) begin
          count[i] <= 32'(increment_held[i]);
        end else begin
          count[i] <= count[i] + 32'(increment_held[i]);
        end
        if (snapshot_held) begin
          snapshot_value[i] <= count[i];
        end
      end
    end
  end

endmodule
