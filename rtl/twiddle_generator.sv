module twiddle_generator (
  input  logic        clk,
  input  logic [11:0] angle,
  input  logic        conjugate,
  output logic [15:0] weight_re,
  output logic [15:0] weight_im
);

  // fold to the first octant
  logic [2:0] octant;
  logic [9:0] folded;

  assign octant = angle[11:9];
  assign folded = octant[0] ? 10'd512 - {1'b0, angle[8:0]} : {1'b0, angle[8:0]};

  // table lookup
  logic [31:0] coarse;
  logic [31:0] fine;

  twiddle_rom_coarse u_coarse (
    .clk     (clk),
    .address (folded[9:5]),
    .data    (coarse)
  );

  twiddle_rom_fine u_fine (
    .clk     (clk),
    .address (folded[4:0]),
    .data    (fine)
  );

  // coarse times fine
  // Every fine entry has a cosine within 32 of 1.0 and a sine below 1024, so
  // the product is taken as the coarse value plus a correction from 15 x 5
  // products: c = cc + (8192 - cc*(16384 - cf) - sc*sf) >>> 14, and likewise s.
  logic [14:0] coarse_cos;
  logic [14:0] coarse_sin;
  logic [4:0]  fine_cos_offset;
  logic [4:0]  fine_sin_low;
  logic [4:0]  fine_sin_high;

  assign coarse_cos = coarse[14:0];
  assign coarse_sin = coarse[30:16];
  assign fine_cos_offset = 5'(16'd16384 - fine[15:0]);
  assign fine_sin_low = fine[20:16];
  assign fine_sin_high = fine[25:21];

  logic [19:0] cos_offset_product;
  logic [19:0] cos_low_product;
  logic [19:0] cos_high_product;
  logic [19:0] sin_offset_product;
  logic [19:0] sin_low_product;
  logic [19:0] sin_high_product;
  logic [14:0] coarse_cos_delay [2];
  logic [14:0] coarse_sin_delay [2];

  always_ff @(posedge clk) begin
    cos_offset_product <= coarse_cos * fine_cos_offset;
    cos_low_product <= coarse_cos * fine_sin_low;
    cos_high_product <= coarse_cos * fine_sin_high;
    sin_offset_product <= coarse_sin * fine_cos_offset;
    sin_low_product <= coarse_sin * fine_sin_low;
    sin_high_product <= coarse_sin * fine_sin_high;
    coarse_cos_delay[0] <= coarse_cos;
    coarse_sin_delay[0] <= coarse_sin;
  end

  logic signed [25:0] cos_correction_sum;
  logic signed [25:0] sin_correction_sum;
  logic signed [11:0] cos_correction;
  logic signed [11:0] sin_correction;

  assign cos_correction_sum = 26'sd8192 - 26'(cos_offset_product) - 26'(sin_low_product) - (26'(sin_high_product) << 5);
  assign sin_correction_sum = 26'sd8192 - 26'(sin_offset_product) + 26'(cos_low_product) + (26'(cos_high_product) << 5);

  always_ff @(posedge clk) begin
    cos_correction <= cos_correction_sum[25:14];
    sin_correction <= sin_correction_sum[25:14];
    coarse_cos_delay[1] <= coarse_cos_delay[0];
    coarse_sin_delay[1] <= coarse_sin_delay[0];
  end

  logic [15:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge clk) begin
    cosine <= {1'b0, coarse_cos_delay[1]} + 16'(cos_correction);
    sine <= {1'b0, coarse_sin_delay[1]} + 16'(sin_correction);
  end

  // octant controls, delayed to the product
  logic [3:0] swap_delay;
  logic [3:0] cosine_negate_delay;
  logic [3:0] sine_negate_delay;

  always_ff @(posedge clk) begin
    swap_delay <= {swap_delay[2:0], octant[0] ^ octant[1]};
    cosine_negate_delay <= {cosine_negate_delay[2:0], octant[1] ^ octant[2]};
    sine_negate_delay <= {sine_negate_delay[2:0], octant[2] ^ ~conjugate};
  end

  // octant map
  logic [15:0] first;
  logic [15:0] second;

  assign first = swap_delay[3] ? sine : cosine;
  assign second = swap_delay[3] ? cosine : sine;

  always_ff @(posedge clk) begin
    weight_re <= cosine_negate_delay[3] ? 16'd0 - first : first;
    weight_im <= sine_negate_delay[3] ? 16'd0 - second : second;
  end

endmodule
