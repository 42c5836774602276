// Horner step of a row syndrome

module scd_syndrome_step #(
  parameter int EXPONENT = 0
) (
  input  logic [27:0] acc_in,
  input  logic [15:0] bits,
  output logic [27:0] acc_out
);

  // Bit m of a chunk adds alpha^(k * (EXPONENT - m)) to S_k, and the running
  // sum moves on by alpha^(16 * k) for every chunk of 16 positions.
  function automatic logic [431:0] term_table(input int exponent);
    logic [431:0] table_value;
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < 16; m++) begin
        table_value[9 * (16 * k + m) +: 9] = scd_pkg::gf_alpha((2 * k + 1) * (exponent - m));
      end
    end
    return table_value;
  endfunction

  function automatic logic [242:0] shift_table();
    logic [242:0] table_value;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 9; i++) begin
        table_value[9 * (9 * k + i) +: 9] = scd_pkg::gf_mul(9'(1 << i), scd_pkg::gf_alpha(16 * (2 * k + 1)));
      end
    end
    return table_value;
  endfunction

  localparam logic [431:0] TERM = term_table(EXPONENT);
  localparam logic [242:0] SHIFT = shift_table();

  // multiply S_k by the shift constant and add the chunk
  function automatic logic [8:0] advance(input int k, input logic [8:0] value, input logic [15:0] chunk);
    logic [8:0] result;
    result = '0;
    for (int i = 0; i < 9; i++) begin
      result = result ^ ({9{value[i]}} & SHIFT[9 * (9 * k + i) +: 9]);
    end
    for (int m = 0; m < 16; m++) begin
      result = result ^ ({9{chunk[m]}} & TERM[9 * (16 * k + m) +: 9]);
    end
    return result;
  endfunction

  assign acc_out[8:0] = advance(0, acc_in[8:0], bits);
  assign acc_out[17:9] = advance(1, acc_in[17:9], bits);
  assign acc_out[26:18] = advance(2, acc_in[26:18], bits);
  assign acc_out[27] = acc_in[27] ^ (^bits);

endmodule
