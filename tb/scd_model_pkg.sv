// Staircase decoder reference model

package scd_model_pkg;

  localparam int ROWS = 256;
  localparam int WINDOW = 5;
  localparam int SWEEP_ORDER [WINDOW] = '{1, 3, 0, 2, 4};

  // cycles without a beat after which a waiting flush abandons the block in progress
  localparam int LINE_IDLE_CYCLES = 256;

  localparam bit [1:0] MODE_STRONG = 2'd0;
  localparam bit [1:0] MODE_WEAK = 2'd1;
  localparam bit [1:0] MODE_MIXED = 2'd2;

  // field and code tables, filled by prepare_tables
  int field_exp [0:1021];
  int field_log [0:511];
  int syndrome_table [0:63][0:255];
  bit [26:0] generator_strong;
  bit [17:0] generator_weak;
  bit tables_ready = 1'b0;

  // Set only by the model's own self-test to break the decode rule on purpose.
  int rule_fault = 0;

  function automatic bit row_is_strong(bit [1:0] mode, int row);
    if (mode == MODE_STRONG) begin
      return 1'b1;
    end
    if (mode == MODE_WEAK) begin
      return 1'b0;
    end
    return (row % 2) == 0;
  endfunction

  function automatic int payload_columns(bit row_strong);
    return row_strong ? 228 : 237;
  endfunction

  function automatic int words_per_block(bit [1:0] mode);
    int bits;
    bits = 0;
    for (int r = 0; r < ROWS; r++) begin
      bits += payload_columns(row_is_strong(mode, r));
    end
    return bits / 128;
  endfunction

  function automatic string mode_name(bit [1:0] mode);
    case (mode)
      MODE_STRONG: return "strong";
      MODE_WEAK: return "weak";
      MODE_MIXED: return "mixed";
      default: return "invalid";
    endcase
  endfunction

  // GF(2^9) arithmetic
  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic int gf_div(int a, int b);
    if (a == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + 511 - field_log[b]];
  endfunction

  function automatic int gf_pow(int a, int exponent);
    if (a == 0) begin
      return 0;
    end
    return field_exp[(field_log[a] * exponent) % 511];
  endfunction

  // Product of (x + alpha^j) over the cyclotomic cosets of the given exponents.
  function automatic void coset_product(input int first, input int count, output bit [27:0] poly,
                                        output int degree);
    int coefficient [0:27];
    bit used [0:510];
    int root;
    for (int k = 0; k <= 27; k++) begin
      coefficient[k] = 0;
    end
    coefficient[0] = 1;
    degree = 0;
    for (int e = 0; e < 511; e++) begin
      used[e] = 1'b0;
    end
    for (int c = 0; c < count; c++) begin
      root = (2 * c + first) % 511;
      while (!used[root]) begin
        used[root] = 1'b1;
        for (int k = degree + 1; k >= 1; k--) begin
          coefficient[k] = coefficient[k - 1] ^ gf_mul(field_exp[root], coefficient[k]);
        end
        coefficient[0] = gf_mul(field_exp[root], coefficient[0]);
        degree++;
        root = (root * 2) % 511;
      end
    end
    poly = '0;
    for (int k = 0; k <= degree; k++) begin
      if (coefficient[k] > 1) begin
        $fatal(1, "model: generator coefficient %0d is not binary", k);
      end
      poly[k] = coefficient[k][0];
    end
  endfunction

  function automatic void prepare_tables();
    int value;
    int exponent;
    int contribution [0:510];
    bit [27:0] poly;
    int degree;
    if (tables_ready) begin
      return;
    end

    // build exponent and log tables
    value = 1;
    for (int e = 0; e < 1022; e++) begin
      field_exp[e] = value;
      value = value << 1;
      if ((value & 'h200) != 0) begin
        value = value ^ 'h211;
      end
    end
    for (int v = 0; v < 512; v++) begin
      field_log[v] = -1;
    end
    for (int e = 0; e < 511; e++) begin
      if (field_log[field_exp[e]] != -1) begin
        $fatal(1, "model: x^9 + x^4 + 1 is not primitive");
      end
      field_log[field_exp[e]] = e;
    end

    // build per-byte syndrome tables, position 511 carries parity only
    for (int p = 0; p < 511; p++) begin
      exponent = 510 - p;
      contribution[p] = field_exp[exponent] | (field_exp[(3 * exponent) % 511] << 9)
                        | (field_exp[(5 * exponent) % 511] << 18);
    end
    for (int g = 0; g < 64; g++) begin
      for (int b = 0; b < 256; b++) begin
        value = 0;
        for (int k = 0; k < 8; k++) begin
          if (b[k] && (8 * g + k) < 511) begin
            value = value ^ contribution[8 * g + k];
          end
        end
        syndrome_table[g][b] = value;
      end
    end

    // build generator polynomials from the roots alpha^1, alpha^3 and alpha^5
    coset_product(1, 3, poly, degree);
    if (degree != 27) begin
      $fatal(1, "model: strong generator has degree %0d", degree);
    end
    generator_strong = poly[26:0];
    coset_product(1, 2, poly, degree);
    if (degree != 18) begin
      $fatal(1, "model: weak generator has degree %0d", degree);
    end
    generator_weak = poly[17:0];
    tables_ready = 1'b1;
  endfunction

  // Syndrome word of a 512-bit codeword: [8:0] S1, [17:9] S3, [26:18] S5, [27] P.
  function automatic int codeword_syndrome(bit [255:0] column_part, bit [255:0] row_part);
    int value;
    value = 0;
    for (int g = 0; g < 32; g++) begin
      value = value ^ syndrome_table[g][column_part[8 * g +: 8]];
      value = value ^ syndrome_table[32 + g][row_part[8 * g +: 8]];
    end
    if ((^column_part) ^ (^row_part)) begin
      value = value | (1 << 27);
    end
    return value;
  endfunction

  // Nonzero roots of x^3 + c2 x^2 + c1 x + c0, found by trying every element.
  function automatic int find_roots(input int c2, input int c1, input int c0, output int roots [3]);
    int count;
    int x;
    int x2;
    int sum;
    count = 0;
    for (int e = 0; e < 511; e++) begin
      x = field_exp[e];
      x2 = gf_mul(x, x);
      sum = gf_mul(x2, x) ^ gf_mul(c2, x2) ^ gf_mul(c1, x) ^ c0;
      if (sum == 0) begin
        if (count < 3) begin
          roots[count] = x;
        end
        count++;
      end
    end
    return count;
  endfunction

  // Nonzero roots of x^2 + c1 x + c0.
  function automatic int find_quadratic_roots(input int c1, input int c0, output int roots [3]);
    int count;
    int x;
    count = 0;
    for (int e = 0; e < 511; e++) begin
      x = field_exp[e];
      if ((gf_mul(x, x) ^ gf_mul(c1, x) ^ c0) == 0) begin
        if (count < 3) begin
          roots[count] = x;
        end
        count++;
      end
    end
    return count;
  endfunction

  // Decode rule of one row: positions 0..511 of the errors, or failure.
  function automatic bit decode_syndrome(input int syndrome, input bit row_strong, output int count,
                                         output int positions [4]);
    int s1;
    int s3;
    int s5;
    bit parity;
    int nu;
    int locator [3];
    int found;
    int d;
    int sigma2;
    int sigma3;
    int extra;
    int limit;
    s1 = syndrome & 'h1FF;
    s3 = (syndrome >> 9) & 'h1FF;
    s5 = (syndrome >> 18) & 'h1FF;
    parity = syndrome[27];
    limit = row_strong ? 3 : 2;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      positions[k] = -1;
    end

    // solve for the BCH locators
    if (row_strong) begin
      if (s1 == 0 && s3 == 0 && s5 == 0) begin
        nu = 0;
      end else begin
        d = gf_pow(s1, 3) ^ s3;
        if (d == 0) begin
          if (s1 == 0 || s5 != gf_pow(s1, 5)) begin
            return 1'b0;
          end
          nu = 1;
          locator[0] = s1;
        end else begin
          sigma2 = gf_div(gf_mul(gf_mul(s1, s1), s3) ^ s5, d);
          sigma3 = d ^ gf_mul(s1, sigma2);
          if (sigma3 == 0) begin
            nu = 2;
            found = find_quadratic_roots(s1, sigma2, locator);
          end else begin
            nu = 3;
            found = find_roots(s1, sigma2, sigma3, locator);
          end
          if (found != nu) begin
            return 1'b0;
          end
        end
      end
    end else begin
      if (s1 == 0 && s3 == 0) begin
        nu = 0;
      end else if (s1 == 0) begin
        return 1'b0;
      end else begin
        d = gf_pow(s1, 3) ^ s3;
        if (d == 0) begin
          nu = 1;
          locator[0] = s1;
        end else begin
          nu = 2;
          found = find_quadratic_roots(s1, gf_div(d, s1), locator);
          if (found != 2) begin
            return 1'b0;
          end
        end
      end
    end

    // add the overall parity position
    extra = int'(parity) ^ (nu % 2);
    if (rule_fault == 2) begin
      extra = 0;
    end
    if (nu + extra > limit) begin
      return 1'b0;
    end
    for (int k = 0; k < nu; k++) begin
      positions[k] = 510 - field_log[locator[k]];
      if (rule_fault == 1) begin
        positions[k] = 509 - field_log[locator[k]];
      end
    end
    if (extra != 0) begin
      positions[nu] = 511;
    end
    count = nu + extra;
    return 1'b1;
  endfunction

  // random numbers, xorshift64*, independent of the simulator's generator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function bit [127:0] word();
      return {next(), next()};
    endfunction

    // true with the given probability
    function bit chance(real probability);
      longint unsigned value;
      value = next();
      return real'(value[63:32]) < probability * 4294967296.0;
    endfunction
  endclass

  // one 256 x 256 block, kept by rows and by columns
  class block_data;
    int id;
    bit [1:0] mode;
    bit [255:0] row [ROWS];
    bit [255:0] column [ROWS];

    function new(int block_id, bit [1:0] block_mode);
      id = block_id;
      mode = block_mode;
      for (int r = 0; r < ROWS; r++) begin
        row[r] = '0;
        column[r] = '0;
      end
    endfunction

    function block_data duplicate();
      block_data other;
      other = new(id, mode);
      other.row = row;
      other.column = column;
      return other;
    endfunction

    function void flip(int r, int c);
      row[r][c] = ~row[r][c];
      column[c][r] = ~column[c][r];
    endfunction

    function void rebuild_columns();
      for (int c = 0; c < ROWS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          column[c][r] = row[r][c];
        end
      end
    endfunction

    // beat 2k carries tile rows 0..7 of tile k, beat 2k+1 rows 8..15
    function bit [127:0] beat(int index);
      bit [127:0] value;
      int tile;
      int first_row;
      int first_column;
      tile = index / 2;
      first_row = 16 * (tile / 16) + 8 * (index % 2);
      first_column = 16 * (tile % 16);
      for (int i = 0; i < 8; i++) begin
        value[16 * i +: 16] = row[first_row + i][first_column +: 16];
      end
      return value;
    endfunction

    // payload in tile order without parity, packed LSB first
    function void payload(ref bit [127:0] words [$]);
      bit [127:0] word;
      int fill;
      int r;
      int c;
      int limit;
      words.delete();
      word = '0;
      fill = 0;
      for (int tile = 0; tile < 256; tile++) begin
        if (tile % 16 == 15) begin
          continue;
        end
        for (int i = 0; i < 16; i++) begin
          r = 16 * (tile / 16) + i;
          limit = payload_columns(row_is_strong(mode, r));
          for (int j = 0; j < 16; j++) begin
            c = 16 * (tile % 16) + j;
            if (c < limit) begin
              word[fill] = row[r][c];
              fill++;
              if (fill == 128) begin
                words.push_back(word);
                word = '0;
                fill = 0;
              end
            end
          end
        end
      end
      if (fill != 0) begin
        $fatal(1, "model: payload of block %0d is not a whole number of words", id);
      end
    endfunction
  endclass

  // systematic staircase encoder of the far end
  class staircase_encoder;
    block_data previous;

    function new();
      prepare_tables();
      restart();
    endfunction

    function void restart();
      previous = new(-1, MODE_STRONG);
    endfunction

    function block_data encode(int id, bit [1:0] mode, random_source source);
      block_data coded;
      bit row_strong;
      int columns;
      int degree;
      bit [26:0] generator;
      bit [26:0] remainder;
      bit [511:0] codeword;
      bit feedback;
      coded = new(id, mode);
      for (int r = 0; r < ROWS; r++) begin
        row_strong = row_is_strong(mode, r);
        columns = payload_columns(row_strong);
        degree = row_strong ? 27 : 18;
        generator = row_strong ? generator_strong : 27'(generator_weak);

        // place the previous column and random payload
        codeword = '0;
        codeword[255:0] = previous.column[r];
        for (int c = 0; c < columns; c += 64) begin
          codeword[256 + c +: 64] = source.next();
        end
        for (int c = columns; c < 256; c++) begin
          codeword[256 + c] = 1'b0;
        end

        // divide by the generator, information from position 0 down
        remainder = '0;
        for (int p = 0; p < 256 + columns; p++) begin
          feedback = codeword[p] ^ remainder[degree - 1];
          remainder = remainder << 1;
          if (degree == 18) begin
            remainder[26:18] = '0;
          end
          if (feedback) begin
            remainder = remainder ^ generator;
          end
        end
        for (int k = 0; k < degree; k++) begin
          codeword[510 - k] = remainder[k];
        end
        codeword[511] = ^codeword[510:0];
        coded.row[r] = codeword[511:256];
      end
      coded.rebuild_columns();
      previous = coded;
      return coded;
    endfunction
  endclass

  // binary symmetric channel
  class line_channel;
    random_source source;
    real bit_error_rate;

    function new(longint unsigned seed, real rate);
      source = new(seed);
      bit_error_rate = rate;
    endfunction

    function block_data corrupt(block_data clean, output int errors);
      block_data received;
      int unsigned threshold;
      longint unsigned value;
      received = clean.duplicate();
      threshold = int'(bit_error_rate * 4294967295.0);
      errors = 0;
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < ROWS; c++) begin
          value = source.next();
          if (value[63:32] < threshold) begin
            received.flip(r, c);
            errors++;
          end
        end
      end
      return received;
    endfunction
  endclass

  // a block as it leaves the decoder
  class released_block;
    int id;
    bit [1:0] mode;
    bit [127:0] words [$];
  endclass

  // Window schedule decoded row by row in issue order. The syndromes always equal the data, so each
  // row's syndrome is computed from the blocks when the row is decoded.
  class window_decoder;
    block_data block [WINDOW];
    bit valid [WINDOW];
    bit pair_ok [WINDOW];
    block_data departed;
    int slices;
    longint flips;
    longint fails;
    longint released;
    longint words_out;
    longint block_times;
    longint decodes;
    released_block outputs [$];

    function new(int slice_count);
      prepare_tables();
      slices = slice_count;
      clear();
    endfunction

    // core reset or start: every slot invalid, counters zero
    function void clear();
      for (int w = 0; w < WINDOW; w++) begin
        block[w] = null;
        valid[w] = 1'b0;
        pair_ok[w] = 1'b0;
      end
      departed = null;
      flips = 0;
      fails = 0;
      released = 0;
      words_out = 0;
      block_times = 0;
      decodes = 0;
      outputs.delete();
    endfunction

    function void clear_counters();
      flips = 0;
      fails = 0;
      released = 0;
      words_out = 0;
    endfunction

    function bit empty();
      for (int w = 0; w < WINDOW; w++) begin
        if (valid[w]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // a completed block enters as W4
    function void push(block_data received, bit received_pair_ok);
      advance(received, 1'b1, received_pair_ok);
      run_block_time();
    endfunction

    // advance with empty blocks until every valid block has left
    function void flush();
      while (!empty()) begin
        advance(null, 1'b0, 1'b0);
        run_block_time();
      end
    endfunction

    function void advance(block_data incoming, bit incoming_valid, bit incoming_pair_ok);
      departed = valid[0] ? block[0] : null;
      for (int w = 0; w < WINDOW - 1; w++) begin
        block[w] = block[w + 1];
        valid[w] = valid[w + 1];
        pair_ok[w] = pair_ok[w + 1];
      end
      block[WINDOW - 1] = incoming;
      valid[WINDOW - 1] = incoming_valid;
      pair_ok[WINDOW - 1] = incoming_valid && incoming_pair_ok;
    endfunction

    function void run_block_time();
      bit all_weak;
      released_block leaving;
      all_weak = 1'b1;
      for (int w = 0; w < WINDOW; w++) begin
        if (valid[w] && pair_ok[w] && block[w].mode != MODE_WEAK) begin
          all_weak = 1'b0;
        end
      end

      // run one sweep, or two for an all-weak window, the first without W4
      if (slices >= 3 && all_weak) begin
        sweep(1'b1);
      end
      sweep(1'b0);

      // release W0
      if (valid[0]) begin
        leaving = new();
        leaving.id = block[0].id;
        leaving.mode = block[0].mode;
        block[0].payload(leaving.words);
        outputs.push_back(leaving);
        released++;
        words_out += longint'(leaving.words.size());
      end
      block_times++;
    endfunction

    function void sweep(bit without_newest);
      int w;
      for (int k = 0; k < WINDOW; k++) begin
        w = SWEEP_ORDER[k];
        if (without_newest && w == WINDOW - 1) begin
          continue;
        end
        if (valid[w] && pair_ok[w]) begin
          decode_pair(w);
        end
      end
    endfunction

    function void decode_pair(int w);
      block_data own;
      block_data earlier;
      own = block[w];
      earlier = (w == 0) ? departed : block[w - 1];
      if (earlier == null || (w > 0 && !valid[w - 1])) begin
        $fatal(1, "model: pair of block %0d has no predecessor", own.id);
      end
      for (int r = 0; r < ROWS; r++) begin
        decode_row(own, earlier, w, r);
      end
    endfunction

    function void decode_row(block_data own, block_data earlier, int w, int r);
      int syndrome;
      bit row_strong;
      int count;
      int positions [4];
      int check;
      syndrome = codeword_syndrome(earlier.column[r], own.row[r]);
      if (syndrome == 0) begin
        return;
      end
      decodes++;
      row_strong = row_is_strong(own.mode, r);
      if (!decode_syndrome(syndrome, row_strong, count, positions)) begin
        fails++;
        return;
      end

      // flip the data, flips into the departed block are dropped
      for (int k = 0; k < count; k++) begin
        if (positions[k] < 256) begin
          earlier.flip(positions[k], r);
          if (w > 0) begin
            flips++;
          end
        end else begin
          own.flip(r, positions[k] - 256);
          flips++;
        end
      end

      // check that the row is now a codeword
      check = codeword_syndrome(earlier.column[r], own.row[r]);
      if (!row_strong) begin
        check = check & ~('h1FF << 18);
      end
      if (check != 0 && rule_fault == 0) begin
        $fatal(1, "model: row %0d of block %0d is not a codeword after its decode", r, own.id);
      end
    endfunction
  endclass

  // Decode random rows with known error patterns. Returns the number of wrong results.
  function automatic int row_rule_self_test(random_source source, int trials);
    int wrong;
    int weight;
    bit row_strong;
    int limit;
    int pattern [4];
    int syndrome;
    int count;
    int positions [4];
    bit success;
    bit duplicate;
    int matched;
    prepare_tables();
    wrong = 0;
    for (int trial = 0; trial < trials; trial++) begin
      row_strong = trial % 2 == 0;
      limit = row_strong ? 3 : 2;
      weight = source.below(limit + 2);

      // draw distinct error positions, some at the parity bit
      for (int k = 0; k < weight; k++) begin
        do begin
          pattern[k] = source.chance(0.1) ? 511 : int'(source.below(511));
          duplicate = 1'b0;
          for (int m = 0; m < k; m++) begin
            if (pattern[m] == pattern[k]) begin
              duplicate = 1'b1;
            end
          end
        end while (duplicate);
      end

      // form the syndrome of the pattern
      syndrome = 0;
      for (int k = 0; k < weight; k++) begin
        if (pattern[k] < 511) begin
          syndrome = syndrome ^ syndrome_table[pattern[k] / 8][1 << (pattern[k] % 8)];
        end
        syndrome = syndrome ^ (1 << 27);
      end
      success = decode_syndrome(syndrome, row_strong, count, positions);

      // up to t errors are corrected exactly, t + 1 are always detected
      if (weight <= limit) begin
        matched = 0;
        for (int k = 0; k < weight; k++) begin
          for (int m = 0; m < count; m++) begin
            if (positions[m] == pattern[k]) begin
              matched++;
            end
          end
        end
        if (!success || count != weight || matched != weight) begin
          wrong++;
        end
      end else if (success) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

endpackage
