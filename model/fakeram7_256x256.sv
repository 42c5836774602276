// Single-port 256x256 SRAM model

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] array [256];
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
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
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
    state = seed ^ 32'h9e37_79b9;
    for (int i = 0; i < name.len(); i++) begin
      state = state * 31 + 32'(name[i]);
    end
    state = state | 32'd1;
    for (int i = 0; i < 256; i++) begin
      array[i] = random_word();
    end
    rd_out = random_word();
  end

  // Return random data after a write or an idle cycle, because the
  // interface leaves the output undefined then.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      array[addr_in] <= wd_in;
      rd_out <= random_word();
    end else if (ce_in) begin
      rd_out <= array[addr_in];
    end else begin
      rd_out <= random_word();
    end
  end

endmodule
