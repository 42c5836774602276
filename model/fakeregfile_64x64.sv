// Two-port 64x64 register file model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] array [64];
  logic [31:0] state;
  int unsigned seed;
  string name;

  // advance the xorshift generator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // make a word of random bits
  function automatic logic [63:0] random_word();
    logic [63:0] word;
    for (int i = 0; i < 2; i++) begin
      state = next_state(state);
      word[32*i+:32] = state;
    end
    return word;
  endfunction

  // Fill the array from +seed and the instance path, so that every run and
  // every macro starts with different contents.
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    state = seed ^ 32'h85eb_ca6b;
    for (int i = 0; i < name.len(); i++) begin
      state = state * 31 + 32'(name[i]);
    end
    state = state | 32'd1;
    for (int i = 0; i < 64; i++) begin
      array[i] = random_word();
    end
    rdata_out = random_word();
  end

  // Read the old word when the same address is written at the same edge.
  // An idle read port returns random data.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in];
    end else begin
      rdata_out <= random_word();
    end
  end

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
