module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] data_re,
  input  logic signed [15:0] data_im,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  output logic signed [18:0] product_re,
  output logic signed [18:0] product_im
);

  // weight nibbles: the upper one signed, the others unsigned
  logic signed [4:0] nibble_re [4];
  logic signed [4:0] nibble_im [4];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      nibble_re[n] = {1'b0, weight_re[4*n +: 4]};
      nibble_im[n] = {1'b0, weight_im[4*n +: 4]};
    end
    nibble_re[3] = {weight_re[15], weight_re[15:12]};
    nibble_im[3] = {weight_im[15], weight_im[15:12]};
  end

  // partial products, four rows each
  logic signed [20:0] re_re [4];
  logic signed [20:0] im_im [4];
  logic signed [20:0] re_im [4];
  logic signed [20:0] im_re [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      re_re[n] <= data_re * nibble_re[n];
      im_im[n] <= data_im * nibble_im[n];
      re_im[n] <= data_re * nibble_im[n];
      im_re[n] <= data_im * nibble_re[n];
    end
  end

  // sums of like nibbles
  logic signed [21:0] real_part [4];
  logic signed [21:0] imag_part [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      real_part[n] <= 22'(re_re[n]) - 22'(im_im[n]);
      imag_part[n] <= 22'(re_im[n]) + 22'(im_re[n]);
    end
  end

  // nibbles joined with the rounding constant and scaled by 2^-14
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;

  assign real_sum = (33'(real_part[3]) <<< 12) + (33'(real_part[2]) <<< 8) + (33'(real_part[1]) <<< 4) + 33'(real_part[0]) + 33'sd8192;
  assign imag_sum = (33'(imag_part[3]) <<< 12) + (33'(imag_part[2]) <<< 8) + (33'(imag_part[1]) <<< 4) + 33'(imag_part[0]) + 33'sd8192;

  always_ff @(posedge clk) begin
    product_re <= real_sum[32:14];
    product_im <= imag_sum[32:14];
  end

endmodule
