// Polmont-SCD shared definitions

package scd_pkg;

  // block and tile geometry
  localparam int BLOCK_BEATS = 512;
  localparam int TILES = 256;
  localparam int ROWS = 256;
  localparam int SLOTS = 6;
  localparam int WINDOW = 5;

  // slice pipeline depth
  localparam int SLICE_LATENCY = 8;

  // rate modes
  localparam logic [1:0] MODE_STRONG = 2'd0;
  localparam logic [1:0] MODE_WEAK = 2'd1;
  localparam logic [1:0] MODE_MIXED = 2'd2;

  // syndrome half-word layout
  localparam int SYN_S1 = 0;
  localparam int SYN_S3 = 9;
  localparam int SYN_S5 = 18;
  localparam int SYN_PARITY = 27;
  localparam int SYN_STRONG = 28;
  localparam int SYN_FAIL = 29;
  localparam int SYN_BITS = 28;

  // payload columns per row
  localparam int PAYLOAD_STRONG = 228;
  localparam int PAYLOAD_WEAK = 237;

  // row strength of a rate mode
  function automatic logic row_is_strong(input logic [1:0] mode, input logic [7:0] row);
    case (mode)
      MODE_STRONG: row_is_strong = 1'b1;
      MODE_WEAK: row_is_strong = 1'b0;
      default: row_is_strong = ~row[0];
    endcase
  endfunction

  // GF(2^9) with x^9 + x^4 + 1
  function automatic logic [8:0] gf_mul(input logic [8:0] a, input logic [8:0] b);
    logic [16:0] product;
    product = '0;
    for (int i = 0; i < 9; i++) begin
      if (b[i]) begin
        product = product ^ (17'(a) << i);
      end
    end
    for (int i = 16; i >= 9; i--) begin
      if (product[i]) begin
        product = product ^ (17'h211 << (i - 9));
      end
    end
    gf_mul = product[8:0];
  endfunction

  // alpha to a power, for constant tables
  function automatic logic [8:0] gf_alpha(input int exponent);
    logic [8:0] value;
    int reduced;
    reduced = exponent % 511;
    if (reduced < 0) begin
      reduced = reduced + 511;
    end
    value = 9'd1;
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, 9'd2);
    end
    gf_alpha = value;
  endfunction

  // syndrome contribution of one codeword position
  function automatic logic [SYN_BITS-1:0] position_syndrome(input int position);
    logic [SYN_BITS-1:0] value;
    value = '0;
    value[SYN_PARITY] = 1'b1;
    if (position < 511) begin
      value[SYN_S1+:9] = gf_alpha(510 - position);
      value[SYN_S3+:9] = gf_alpha(3 * (510 - position));
      value[SYN_S5+:9] = gf_alpha(5 * (510 - position));
    end
    position_syndrome = value;
  endfunction

endpackage
