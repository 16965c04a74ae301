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
  logic [18:0] cosine;
  logic [18:0] sine;

  complex_multiplier u_product (
    .clk        (clk),
    .data_re    (coarse[15:0]),
    .data_im    (coarse[31:16]),
    .weight_re  (fine[15:0]),
    .weight_im  (fine[31:16]),
    .product_re (cosine),
    .product_im (sine)
  );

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

  assign first = swap_delay[3] ? sine[15:0] : cosine[15:0];
  assign second = swap_delay[3] ? cosine[15:0] : sine[15:0];

  always_ff @(posedge clk) begin
    weight_re <= cosine_negate_delay[3] ? 16'd0 - first : first;
    weight_im <= sine_negate_delay[3] ? 16'd0 - second : second;
  end

endmodule
