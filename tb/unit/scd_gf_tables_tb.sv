// GF table unit test

module scd_gf_tables_tb;

  localparam int POLY = 'h211;

  logic [8:0] value;
  logic cubic_distinct;
  logic [8:0] cubic_first;
  logic [8:0] cubic_second;
  logic [8:0] inverse_power;
  logic [8:0] position;
  int failures;

  scd_gf_cubic_roots cubic (
    .value(value),
    .distinct(cubic_distinct),
    .first_root(cubic_first),
    .second_root(cubic_second)
  );

  scd_gf_power254 power254 (
    .value(value),
    .power(inverse_power)
  );

  scd_gf_position locator_position (
    .locator(value),
    .position(position)
  );

  // multiply by shift and add, reducing by the primitive polynomial
  function automatic int multiply(int a, int b);
    int product;
    product = 0;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      product = product << 1;
      if (product & 'h200) begin
        product = product ^ POLY;
      end
      if ((b >> bit_index) & 1) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  function automatic int power(int a, int exponent);
    int result;
    result = 1;
    for (int step = 0; step < exponent; step++) begin
      result = multiply(result, a);
    end
    return result;
  endfunction

  initial begin
    int roots [0:2];
    int root_count;
    int alpha_power;
    failures = 0;

    // check every input of the three tables
    for (int entry = 0; entry < 512; entry++) begin
      value = entry[8:0];
      #1;

      // cubic z^3 + z = c, searched over the whole field
      root_count = 0;
      for (int z = 0; z < 512; z++) begin
        if ((multiply(multiply(z, z), z) ^ z) == entry) begin
          if (root_count < 3) begin
            roots[root_count] = z;
          end
          root_count++;
        end
      end
      if (root_count == 3) begin
        if (!cubic_distinct || cubic_first == cubic_second
            || !(cubic_first == roots[0] || cubic_first == roots[1] || cubic_first == roots[2])
            || !(cubic_second == roots[0] || cubic_second == roots[1] || cubic_second == roots[2])) begin
          $display("tables: cubic entry %03x gives %b %03x %03x, roots %03x %03x %03x", entry, cubic_distinct,
                   cubic_first, cubic_second, roots[0], roots[1], roots[2]);
          failures++;
        end
      end else if (cubic_distinct) begin
        $display("tables: cubic entry %03x marked distinct with %0d roots", entry, root_count);
        failures++;
      end

      // power 254, zero to zero
      if (inverse_power != 9'(entry == 0 ? 0 : power(entry, 254))) begin
        $display("tables: power254 entry %03x gives %03x", entry, inverse_power);
        failures++;
      end

      // position 510 - log(locator), 511 for zero
      if (entry == 0) begin
        if (position != 9'd511) begin
          $display("tables: position of zero is %0d", position);
          failures++;
        end
      end else begin
        alpha_power = power(2, 510 - int'(position));
        if (position > 9'd510 || alpha_power != entry) begin
          $display("tables: position entry %03x gives %0d", entry, position);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("TABLES PASS 512 entries of each table");
    end else begin
      $display("TABLES FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
