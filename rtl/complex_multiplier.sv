module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] data_re,
  input  logic signed [15:0] data_im,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  output logic signed [18:0] product_re,
  output logic signed [18:0] product_im
);

  // weight halves: signed upper byte, unsigned lower byte
  logic signed [7:0] weight_re_high;
  logic signed [8:0] weight_re_low;
  logic signed [7:0] weight_im_high;
  logic signed [8:0] weight_im_low;

  assign weight_re_high = weight_re[15:8];
  assign weight_re_low = {1'b0, weight_re[7:0]};
  assign weight_im_high = weight_im[15:8];
  assign weight_im_low = {1'b0, weight_im[7:0]};

  // partial products
  logic signed [23:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [24:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= data_re * weight_re_high;
    re_re_low <= data_re * weight_re_low;
    im_im_high <= data_im * weight_im_high;
    im_im_low <= data_im * weight_im_low;
    re_im_high <= data_re * weight_im_high;
    re_im_low <= data_re * weight_im_low;
    im_re_high <= data_im * weight_re_high;
    im_re_low <= data_im * weight_re_low;
  end

  // sums of like halves, rounding constant in the lower half
  logic signed [24:0] real_high;
  logic signed [25:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [25:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 25'(re_re_high) - 25'(im_im_high);
    real_low <= 26'(re_re_low) - 26'(im_im_low) + 26'sd8192;
    imag_high <= 25'(re_im_high) + 25'(im_re_high);
    imag_low <= 26'(re_im_low) + 26'(im_re_low) + 26'sd8192;
  end

  // halves joined and scaled by 2^-14
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;

  assign real_sum = (33'(real_high) <<< 8) + 33'(real_low);
  assign imag_sum = (33'(imag_high) <<< 8) + 33'(imag_low);

  always_ff @(posedge clk) begin
    product_re <= real_sum[32:14];
    product_im <= imag_sum[32:14];
  end

endmodule
