module butterfly_unit
  import channelizer_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     issue_valid,
  input  logic                     issue_wake,
  input  logic [1:0]               issue_element,
  input  logic                     issue_old,
  input  logic [2:0]               issue_shift,
  input  logic                     issue_inverse,
  input  logic [1:0]               issue_weight_mode,
  input  logic [35:0]              issue_angles,
  input  logic [3:0]               issue_stored,
  input  logic [15:0]              issue_subbands,
  input  logic                     issue_slot,
  input  logic [1:0]               issue_rotation,
  input  logic                     issue_transpose,
  input  logic                     maximum_clear,
  input  logic [511:0]             data_window_new,
  input  logic [511:0]             data_window_old,
  input  logic [511:0]             coefficient_window_new,
  input  logic [511:0]             coefficient_window_old,
  output logic                     result_valid,
  output logic                     result_slot,
  output logic [15:0]              result_enables,
  output logic [31:0]              result_legs,
  output logic [127:0]             result_data,
  output logic [SUBBANDS*15-1:0]   subband_maximum,
  output logic [2:0]               saturation_count
);

  localparam logic [1:0] WEIGHT_TWIDDLE = 2'd0;
  localparam logic [1:0] WEIGHT_CORRECTION = 2'd2;
  localparam int DEPTH = 11;

  typedef struct packed {
    logic        valid;
    logic [1:0]  element;
    logic        old;
    logic [2:0]  shift;
    logic        inverse;
    logic [1:0]  weight_mode;
    logic [3:0]  stored;
    logic [15:0] subbands;
    logic        slot;
    logic [1:0]  rotation;
    logic        transpose;
  } control_t;

  // control pipeline, stage n holds the butterfly issued n cycles ago
  control_t issued;
  control_t control [1:DEPTH];
  logic     pipeline_busy;

  assign issued.valid = issue_valid;
  assign issued.element = issue_element;
  assign issued.old = issue_old;
  assign issued.shift = issue_shift;
  assign issued.inverse = issue_inverse;
  assign issued.weight_mode = issue_weight_mode;
  assign issued.stored = issue_stored;
  assign issued.subbands = issue_subbands;
  assign issued.slot = issue_slot;
  assign issued.rotation = issue_rotation;
  assign issued.transpose = issue_transpose;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int n = 1; n <= DEPTH; n++) begin
      pipeline_busy = pipeline_busy | control[n].valid;
    end
  end

  // unit clock
  // the enable is a flop, set a cycle ahead of an issue or a maximum clear and held while
  // the pipeline holds a butterfly
  logic unit_open;
  logic unit_clk;

  always_ff @(posedge clk) begin
    unit_open <= issue_wake | issue_valid | pipeline_busy | !rst_n;
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_open),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    control[1] <= issued;
    for (int n = 2; n <= DEPTH; n++) begin
      control[n] <= control[n-1];
    end
    if (!rst_n) begin
      for (int n = 1; n <= DEPTH; n++) begin
        control[n].valid <= 1'b0;
      end
    end
  end

  // twiddles for legs 1 to 3
  logic [35:0] angles;
  logic [15:0] twiddle_re [1:3];
  logic [15:0] twiddle_im [1:3];

  always_ff @(posedge unit_clk) begin
    angles <= issue_angles;
  end

  for (genvar k = 1; k <= 3; k++) begin : g_twiddle
    twiddle_generator u_twiddle (
      .clk       (unit_clk),
      .angle     (angles[12*(k-1) +: 12]),
      .conjugate (control[1].inverse),
      .weight_re (twiddle_re[k]),
      .weight_im (twiddle_im[k])
    );
  end

  // element select and block shift
  logic [511:0]       data_window;
  logic signed [15:0] selected_re [4];
  logic signed [15:0] selected_im [4];
  logic signed [15:0] input_re [4];
  logic signed [15:0] input_im [4];

  assign data_window = control[4].old ? data_window_old : data_window_new;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      selected_re[k] = data_window[128*k + 32*control[4].element +: 16];
      selected_im[k] = data_window[128*k + 32*control[4].element + 16 +: 16];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 4; k++) begin
      input_re[k] <= selected_re[k] >>> control[4].shift;
      input_im[k] <= selected_im[k] >>> control[4].shift;
    end
  end

  // first adder level
  logic signed [15:0] sum_ac_re;
  logic signed [15:0] sum_ac_im;
  logic signed [15:0] difference_ac_re;
  logic signed [15:0] difference_ac_im;
  logic signed [15:0] sum_bd_re;
  logic signed [15:0] sum_bd_im;
  logic signed [15:0] difference_bd_re;
  logic signed [15:0] difference_bd_im;

  always_ff @(posedge unit_clk) begin
    sum_ac_re <= input_re[0] + input_re[2];
    sum_ac_im <= input_im[0] + input_im[2];
    difference_ac_re <= input_re[0] - input_re[2];
    difference_ac_im <= input_im[0] - input_im[2];
    sum_bd_re <= input_re[1] + input_re[3];
    sum_bd_im <= input_im[1] + input_im[3];
    difference_bd_re <= input_re[1] - input_re[3];
    difference_bd_im <= input_im[1] - input_im[3];
  end

  // second adder level
  // the block shift leaves every input below 2^(15 - growth), so every leg fits in 16 bits
  logic signed [15:0] leg_re [4];
  logic signed [15:0] leg_im [4];
  logic signed [15:0] minus_j_re;
  logic signed [15:0] minus_j_im;
  logic signed [15:0] plus_j_re;
  logic signed [15:0] plus_j_im;

  assign minus_j_re = difference_ac_re + difference_bd_im;
  assign minus_j_im = difference_ac_im - difference_bd_re;
  assign plus_j_re = difference_ac_re - difference_bd_im;
  assign plus_j_im = difference_ac_im + difference_bd_re;

  always_ff @(posedge unit_clk) begin
    leg_re[0] <= sum_ac_re + sum_bd_re;
    leg_im[0] <= sum_ac_im + sum_bd_im;
    leg_re[2] <= sum_ac_re - sum_bd_re;
    leg_im[2] <= sum_ac_im - sum_bd_im;
    leg_re[1] <= minus_j_re;
    leg_im[1] <= minus_j_im;
    leg_re[3] <= plus_j_re;
    leg_im[3] <= plus_j_im;
  end

  // coefficients
  logic [511:0] coefficient_window;
  logic [31:0]  correction [4];
  logic [15:0]  weight_re [1:3];
  logic [15:0]  weight_im [1:3];
  logic         leg0_multiply [5:10];

  assign coefficient_window = control[6].old ? coefficient_window_old : coefficient_window_new;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      correction[k] = coefficient_window[128*k + 32*control[6].element +: 32];
    end
  end

  always_comb begin
    for (int n = 5; n <= 10; n++) begin
      leg0_multiply[n] = control[n].valid & (control[n].weight_mode == WEIGHT_CORRECTION) & control[n].stored[0];
    end
  end

  // each multiplier registers its weight in the cycle of the leg register
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      if (control[6].weight_mode == WEIGHT_TWIDDLE) begin
        weight_re[k] = twiddle_re[k];
        weight_im[k] = twiddle_im[k];
      end else if (control[6].weight_mode == WEIGHT_CORRECTION && control[6].stored[k]) begin
        weight_re[k] = correction[k][15:0];
        weight_im[k] = correction[k][31:16];
      end else begin
        weight_re[k] = 16'd16384;
        weight_im[k] = 16'd0;
      end
    end
  end

  // leg 0 multiplies only with a correction, in its own clock region
  // stage 5 opens the gate for stage 6, and a stage that waits while the unit clock is closed
  // keeps it open
  logic leg0_open;
  logic leg0_clk;

  always_ff @(posedge clk) begin
    leg0_open <= leg0_multiply[5] | leg0_multiply[6] | leg0_multiply[7] | leg0_multiply[8] | leg0_multiply[9] | !rst_n;
  end

  clock_gate u_leg0_gate (
    .clk         (clk),
    .enable      (leg0_open),
    .test_enable (scan_en),
    .gated_clk   (leg0_clk)
  );

  // products
  logic signed [18:0] product_re [4];
  logic signed [18:0] product_im [4];

  complex_multiplier u_leg0 (
    .clk        (leg0_clk),
    .data_re    (leg_re[0]),
    .data_im    (leg_im[0]),
    .weight_re  (correction[0][15:0]),
    .weight_im  (correction[0][31:16]),
    .product_re (product_re[0]),
    .product_im (product_im[0])
  );

  for (genvar k = 1; k < 4; k++) begin : g_leg
    complex_multiplier u_multiplier (
      .clk        (unit_clk),
      .data_re    (leg_re[k]),
      .data_im    (leg_im[k]),
      .weight_re  (weight_re[k]),
      .weight_im  (weight_im[k]),
      .product_re (product_re[k]),
      .product_im (product_im[k])
    );
  end

  // leg 0 bypass, as long as the multiplier
  logic signed [15:0] bypass_re [8:10];
  logic signed [15:0] bypass_im [8:10];

  always_ff @(posedge unit_clk) begin
    bypass_re[8] <= leg_re[0];
    bypass_im[8] <= leg_im[0];
    bypass_re[9] <= bypass_re[8];
    bypass_im[9] <= bypass_im[8];
    bypass_re[10] <= bypass_re[9];
    bypass_im[10] <= bypass_im[9];
  end

  // rounding and saturation into the collection register
  logic signed [18:0] rounded_re [4];
  logic signed [18:0] rounded_im [4];
  logic [15:0]        result_re [4];
  logic [15:0]        result_im [4];
  logic [3:0]         saturated;

  always_comb begin
    rounded_re[0] = leg0_multiply[10] ? product_re[0] : 19'(bypass_re[10]);
    rounded_im[0] = leg0_multiply[10] ? product_im[0] : 19'(bypass_im[10]);
    for (int k = 1; k < 4; k++) begin
      rounded_re[k] = product_re[k];
      rounded_im[k] = product_im[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result_re[k] = saturate(rounded_re[k]);
      result_im[k] = saturate(rounded_im[k]);
      saturated[k] = overflow(rounded_re[k]) | overflow(rounded_im[k]);
      result_data[32*k +: 32] = {result_im[k], result_re[k]};
    end
  end

  assign result_valid = control[10].valid;
  assign result_slot = control[10].slot;

  // collection slots of the results, decoded a stage ahead
  // Element e of the write word for bank b takes leg b - rotation of butterfly e, or in a
  // transposed pass leg e of butterfly b - rotation.
  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        if (control[9].transpose) begin
          result_enables[4*b + e] <= control[9].valid && 2'(b) == control[9].element + control[9].rotation;
          result_legs[8*b + 2*e +: 2] <= 2'(e);
        end else begin
          result_enables[4*b + e] <= control[9].valid && 2'(e) == control[9].element;
          result_legs[8*b + 2*e +: 2] <= 2'(b) - control[9].rotation;
        end
      end
    end
    if (!rst_n) begin
      result_enables <= '0;
    end
  end

  function automatic logic overflow(input logic signed [18:0] value);
    overflow = (value[18:15] != 4'b0000) && (value[18:15] != 4'b1111);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (!overflow(value)) begin
      saturate = value[15:0];
    end else if (value[18]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // saturations and magnitudes of the stored results
  logic [2:0]  saturation_sum;
  logic [14:0] magnitude [4];

  always_comb begin
    saturation_sum = 3'd0;
    for (int k = 0; k < 4; k++) begin
      saturation_sum = saturation_sum + {2'd0, control[10].valid & control[10].stored[k] & saturated[k]};
    end
  end

  always_ff @(posedge unit_clk) begin
    saturation_count <= saturation_sum;
    for (int k = 0; k < 4; k++) begin
      if (control[10].valid && control[10].stored[k]) begin
        magnitude[k] <= (result_re[k][14:0] ^ {15{result_re[k][15]}}) | (result_im[k][14:0] ^ {15{result_im[k][15]}});
      end else begin
        magnitude[k] <= 15'd0;
      end
    end
    if (!rst_n) begin
      saturation_count <= 3'd0;
    end
  end

  // block maximum per sub-band
  logic [14:0] maximum [SUBBANDS];
  logic [14:0] maximum_update [SUBBANDS];

  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      maximum_update[j] = 15'd0;
      for (int k = 0; k < 4; k++) begin
        if (control[11].subbands[4*k +: 4] == 4'(j)) begin
          maximum_update[j] = maximum_update[j] | magnitude[k];
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < SUBBANDS; j++) begin
      if (!rst_n || maximum_clear) begin
        maximum[j] <= 15'd0;
      end else begin
        maximum[j] <= maximum[j] | maximum_update[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      subband_maximum[15*j +: 15] = maximum[j];
    end
  end

  // each gate must cover every cycle with work behind it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid | pipeline_busy | maximum_clear) || unit_open)
        else $error("butterfly unit active with its clock gate closed");
      assert (!(leg0_multiply[6] | leg0_multiply[7] | leg0_multiply[8] | leg0_multiply[9]) || leg0_open)
        else $error("leg 0 multiplier active with its clock gate closed");
    end
  end

endmodule
