// Radix-2 butterfly

module butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        inverse,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_twiddle,
  output logic [31:0] out_a,
  output logic [31:0] out_b
);

  localparam int PRODUCT_WIDTH = 33;

  // Each Booth row keeps its sign bit inverted, which adds 2^16 at the row's weight.
  // This constant takes the eight offsets back out.
  localparam logic [PRODUCT_WIDTH-1:0] ROW_OFFSETS = PRODUCT_WIDTH'(33'h0_5555_0000);
  localparam logic [PRODUCT_WIDTH-1:0] ROW_CONSTANT = PRODUCT_WIDTH'(-ROW_OFFSETS);

  typedef logic [PRODUCT_WIDTH-1:0] product_t;

  // Add three rows without carry propagation
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] compress(input product_t x, input product_t y, input product_t z);
    logic [1:0][PRODUCT_WIDTH-1:0] result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  // Add three short rows without carry propagation
  function automatic logic [1:0][18:0] compress_short(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [1:0][18:0] result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  // Reduce x * y * (negate ? -1 : 1) + round * 2^14 to carry-save form with radix-4 Booth rows
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] booth_product(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic        negate,
    input logic [1:0]  round
  );
    logic [8:0][PRODUCT_WIDTH-1:0] rows;
    logic [16:0] extended;
    logic [16:0] doubled;
    logic [16:0] selected;
    logic [2:0] triplet;
    logic [7:0] minus;
    logic [1:0] last_bits;
    logic [5:0][1:0][PRODUCT_WIDTH-1:0] level;

    extended = {multiplicand[15], multiplicand};
    doubled = {multiplicand, 1'b0};

    // Build one row per Booth digit
    for (int j = 0; j < 8; j++) begin
      triplet = {multiplier[2 * j + 1], multiplier[2 * j], (j == 0) ? 1'b0 : multiplier[2 * j - 1]};
      minus[j] = triplet[2] ^ negate;
      if (triplet[1] ^ triplet[0]) begin
        selected = extended;
      end else if ((triplet == 3'b100) || (triplet == 3'b011)) begin
        selected = doubled;
      end else begin
        selected = '0;
      end
      selected = selected ^ {17{minus[j]}};
      rows[j] = PRODUCT_WIDTH'({~selected[16], selected[15:0]}) << (2 * j);
    end

    // Place each row's two's complement increment in the next row's free bits
    for (int j = 1; j < 8; j++) begin
      rows[j][2 * j - 2] = minus[j - 1];
    end

    // Merge the last increment, the rounding term and the sign offsets
    last_bits = 2'(minus[7]) + round;
    rows[8] = ROW_CONSTANT | (PRODUCT_WIDTH'(last_bits) << 14);

    // Reduce nine rows to two in four levels
    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(rows[3], rows[4], rows[5]);
    level[2] = compress(rows[6], rows[7], rows[8]);
    level[3] = compress(level[0][0], level[0][1], level[1][0]);
    level[4] = compress(level[1][1], level[2][0], level[2][1]);
    level[5] = compress(level[3][0], level[3][1], level[4][0]);
    return compress(level[5][0], level[5][1], level[4][1]);
  endfunction

  // Add two carry-save products
  function automatic product_t product_sum(input logic [1:0][PRODUCT_WIDTH-1:0] first, input logic [1:0][PRODUCT_WIDTH-1:0] second);
    logic [1:0][PRODUCT_WIDTH-1:0] partial;
    logic [1:0][PRODUCT_WIDTH-1:0] pair;
    partial = compress(first[0], first[1], second[0]);
    pair = compress(partial[0], partial[1], second[1]);
    return pair[0] + pair[1];
  endfunction

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18] && !(&value[17:15])) begin
      return 16'h8000;
    end
    if (!value[18] && (|value[17:15])) begin
      return 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // Scale a result by one half in the forward transform
  function automatic logic [15:0] scale(input logic [18:0] value, input logic inverse_mode);
    if (inverse_mode) begin
      return saturate(value);
    end
    return saturate({value[18], value[18:1]});
  endfunction

  logic gated_clk;

  logic [31:0] a_input;
  logic [31:0] b_input;
  logic [31:0] twiddle_input;
  logic inverse_input;

  logic [3:0][1:0][PRODUCT_WIDTH-1:0] products;
  logic [31:0] a_products;
  logic inverse_products;

  logic [17:0] real_high;
  logic [17:0] imag_high;
  logic real_remainder;
  logic imag_remainder;
  logic [31:0] a_sums;
  logic inverse_sums;

  logic [1:0] round;
  logic [1:0][PRODUCT_WIDTH-1:0] product_rr;
  logic [1:0][PRODUCT_WIDTH-1:0] product_ii;
  logic [1:0][PRODUCT_WIDTH-1:0] product_ri;
  logic [1:0][PRODUCT_WIDTH-1:0] product_ir;
  product_t real_total;
  product_t imag_total;
  logic [18:0] a_real;
  logic [18:0] a_imag;
  logic [18:0] b_real;
  logic [18:0] b_imag;
  logic [1:0][18:0] b_real_rows;
  logic [1:0][18:0] b_imag_rows;
  logic [1:0] b_real_offset;
  logic [1:0] b_imag_offset;

  // Run only while a transform is in progress
  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Edge 2: input register
  always_ff @(posedge gated_clk) begin
    a_input <= in_a;
    b_input <= in_b;
    twiddle_input <= in_twiddle;
    inverse_input <= inverse;
  end

  // Select the rounding term, 2^15 forward and 2^14 inverse
  assign round = inverse_input ? 2'd1 : 2'd2;

  // Form the four products, negated to give b*W forward and b*conj(W) inverse
  assign product_rr = booth_product(b_input[31:16], twiddle_input[31:16], 1'b0, 2'd0);
  assign product_ii = booth_product(b_input[15:0], twiddle_input[15:0], ~inverse_input, round);
  assign product_ri = booth_product(b_input[31:16], twiddle_input[15:0], inverse_input, 2'd0);
  assign product_ir = booth_product(b_input[15:0], twiddle_input[31:16], 1'b0, round);

  // Edge 3: partial products in carry-save form
  always_ff @(posedge gated_clk) begin
    products[0] <= product_rr;
    products[1] <= product_ii;
    products[2] <= product_ri;
    products[3] <= product_ir;
    a_products <= a_input;
    inverse_products <= inverse_input;
  end

  // Add the product pairs, t plus the rounding term
  assign real_total = product_sum(products[0], products[1]);
  assign imag_total = product_sum(products[2], products[3]);

  // Edge 4: product sums above bit 15 and whether any lower bit is set
  always_ff @(posedge gated_clk) begin
    real_high <= real_total[32:15];
    imag_high <= imag_total[32:15];
    real_remainder <= |real_total[14:0];
    imag_remainder <= |imag_total[14:0];
    a_sums <= a_products;
    inverse_sums <= inverse_products;
  end

  // The sums carry the rounding term, so a' is a plus the sum's bits from 15 up, halved when forward
  assign a_real = {{3{a_sums[31]}}, a_sums[31:16]} + {real_high[17], real_high};
  assign a_imag = {{3{a_sums[15]}}, a_sums[15:0]} + {imag_high[17], imag_high};

  // Form b' from the same sums: a*2^15 - t + round equals a*2^15 - sum + 2*round, which in units of 2^15
  // is a + ~high + 1, plus 2 forward or 1 inverse, less one when any lower bit of the sum is set.
  assign b_real_offset = (inverse_sums ? 2'd2 : 2'd3) - {1'b0, real_remainder};
  assign b_imag_offset = (inverse_sums ? 2'd2 : 2'd3) - {1'b0, imag_remainder};
  assign b_real_rows = compress_short({{3{a_sums[31]}}, a_sums[31:16]}, ~{real_high[17], real_high}, {17'd0, b_real_offset});
  assign b_imag_rows = compress_short({{3{a_sums[15]}}, a_sums[15:0]}, ~{imag_high[17], imag_high}, {17'd0, b_imag_offset});
  assign b_real = b_real_rows[0] + b_real_rows[1];
  assign b_imag = b_imag_rows[0] + b_imag_rows[1];

  // Edge 5: scaled and saturated outputs
  always_ff @(posedge gated_clk) begin
    out_a <= {scale(a_real, inverse_sums), scale(a_imag, inverse_sums)};
    out_b <= {scale(b_real, inverse_sums), scale(b_imag, inverse_sums)};
  end

endmodule
