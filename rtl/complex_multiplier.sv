module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] data_re,
  input  logic signed [15:0] data_im,
  input  logic [15:0]        weight_re,
  input  logic [15:0]        weight_im,
  output logic signed [18:0] product_re,
  output logic signed [18:0] product_im
);

  // weight digits
  // The weight arrives one cycle ahead of the data and is held as radix-4 digits,
  // so that the first product stage starts from the select lines without a decode.
  logic [16:0] padded_re;
  logic [16:0] padded_im;
  logic [7:0]  negative_re;
  logic [7:0]  once_re;
  logic [7:0]  twice_re;
  logic [7:0]  negative_im;
  logic [7:0]  once_im;
  logic [7:0]  twice_im;

  assign padded_re = {weight_re, 1'b0};
  assign padded_im = {weight_im, 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      {negative_re[i], once_re[i], twice_re[i]} <= digit_code(padded_re[2*i +: 3]);
      {negative_im[i], once_im[i], twice_im[i]} <= digit_code(padded_im[2*i +: 3]);
    end
  end

  function automatic logic [2:0] digit_code(input logic [2:0] bits);
    logic once;
    logic twice;
    once = bits[1] ^ bits[0];
    twice = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
    digit_code = {bits[2], once, twice};
  endfunction

  // one digit row, complemented for a negative digit; the missing one is added with the row
  function automatic logic signed [17:0] digit_row(input logic signed [15:0] data, input logic negative, input logic once, input logic twice);
    logic signed [17:0] magnitude;
    magnitude = 18'd0;
    if (once) begin
      magnitude = 18'(data);
    end
    if (twice) begin
      magnitude = 18'(data) <<< 1;
    end
    digit_row = magnitude ^ {18{negative}};
  endfunction

  // data times a pair of digits
  function automatic logic signed [20:0] pair_product(input logic signed [15:0] data, input logic [1:0] negative, input logic [1:0] once, input logic [1:0] twice);
    logic signed [20:0] low_row;
    logic signed [20:0] high_row;
    low_row = 21'(digit_row(data, negative[0], once[0], twice[0]));
    high_row = 21'(digit_row(data, negative[1], once[1], twice[1])) <<< 2;
    pair_product = low_row + high_row + 21'(negative[0]) + (21'(negative[1]) << 2);
  endfunction

  // partial products, weight nibble n with weight 16^n
  logic signed [20:0] re_re [4];
  logic signed [20:0] im_im [4];
  logic signed [20:0] re_im [4];
  logic signed [20:0] im_re [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      re_re[n] <= pair_product(data_re, negative_re[2*n +: 2], once_re[2*n +: 2], twice_re[2*n +: 2]);
      im_im[n] <= pair_product(data_im, negative_im[2*n +: 2], once_im[2*n +: 2], twice_im[2*n +: 2]);
      re_im[n] <= pair_product(data_re, negative_im[2*n +: 2], once_im[2*n +: 2], twice_im[2*n +: 2]);
      im_re[n] <= pair_product(data_im, negative_re[2*n +: 2], once_re[2*n +: 2], twice_re[2*n +: 2]);
    end
  end

  // nibble rows and the rounding constant reduced to sum and carry
  // The subtracted rows are complemented; the constant holds 8192 and the four
  // missing ones of the complements (1 + 16 + 256 + 4096).
  logic [296:0] real_rows;
  logic [296:0] imag_rows;
  logic [65:0]  real_reduced;
  logic [65:0]  imag_reduced;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      real_rows[33*n +: 33] = 33'(re_re[n]) << (4*n);
      real_rows[33*(n + 4) +: 33] = (~33'(im_im[n])) << (4*n);
      imag_rows[33*n +: 33] = 33'(re_im[n]) << (4*n);
      imag_rows[33*(n + 4) +: 33] = 33'(im_re[n]) << (4*n);
    end
    real_rows[33*8 +: 33] = 33'd12561;
    imag_rows[33*8 +: 33] = 33'd8192;
  end

  assign real_reduced = reduce(real_rows);
  assign imag_reduced = reduce(imag_rows);

  logic [32:0] real_sum;
  logic [32:1] real_carry;
  logic [32:0] imag_sum;
  logic [32:1] imag_carry;

  always_ff @(posedge clk) begin
    real_sum <= real_reduced[32:0];
    real_carry <= real_reduced[65:34];
    imag_sum <= imag_reduced[32:0];
    imag_carry <= imag_reduced[65:34];
  end

  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  // nine rows to two in four levels
  function automatic logic [65:0] reduce(input logic [296:0] rows);
    logic [65:0] level1 [3];
    logic [65:0] level2 [2];
    logic [65:0] level3;
    for (int n = 0; n < 3; n++) begin
      level1[n] = compress(rows[99*n +: 33], rows[99*n + 33 +: 33], rows[99*n + 66 +: 33]);
    end
    level2[0] = compress(level1[0][32:0], level1[0][65:33], level1[1][32:0]);
    level2[1] = compress(level1[1][65:33], level1[2][32:0], level1[2][65:33]);
    level3 = compress(level2[0][32:0], level2[0][65:33], level2[1][32:0]);
    reduce = compress(level3[32:0], level3[65:33], level2[1][65:33]);
  endfunction

  // carry-propagate sum, scaled by 2^-14
  logic [32:0] real_total;
  logic [32:0] imag_total;

  assign real_total = real_sum + {real_carry, 1'b0};
  assign imag_total = imag_sum + {imag_carry, 1'b0};

  always_ff @(posedge clk) begin
    product_re <= real_total[32:14];
    product_im <= imag_total[32:14];
  end

endmodule
