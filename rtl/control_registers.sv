module control_registers
  import channelizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_response,
  output logic        reg_error,
  output logic [31:0] reg_read_data,
  output logic        enable,
  output logic        bypass,
  input  logic        idle,
  input  logic        input_beat,
  input  logic        output_beat,
  input  logic        segment_drained,
  input  logic        segment_discarded,
  input  logic [3:0]  saturation_events,
  output logic        access_valid,
  output logic        access_wake,
  output logic        access_write,
  output logic [11:0] access_position,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  logic        correction;
  logic        correction_allowed;
  logic        register_write;
  logic        response;
  logic        reset_seen;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [31:0] segments;
  logic [31:0] input_beats;
  logic [31:0] output_beats;
  logic [31:0] discarded;
  logic [31:0] saturations;

  localparam int COUNTERS = 5;

  logic [3:0]  count_step [COUNTERS];
  logic [15:0] count_low [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic        count_top [COUNTERS];
  logic [4:0]  nibble_sum [COUNTERS];

  // decode
  assign correction = reg_address[14];
  assign correction_allowed = !enable & idle;
  assign register_write = reg_request & reg_write & !correction;

  always_comb begin
    case (reg_address[5:2])
      4'h0: register_value = {30'd0, bypass, enable};
      4'h1: register_value = {30'd0, reset_seen, idle};
      4'h2: register_value = {16'd0, 8'(SUBBANDS), 4'd0, 4'(BUTTERFLY_UNITS)};
      4'h4: register_value = segments;
      4'h5: register_value = input_beats;
      4'h6: register_value = output_beats;
      4'h7: register_value = discarded;
      default: register_value = saturations;
    endcase
  end

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bypass <= 1'b0;
      reset_seen <= 1'b1;
    end else if (register_write) begin
      if (reg_address[5:2] == 4'h0) begin
        enable <= reg_write_data[0];
        bypass <= reg_write_data[1];
      end
      if (reg_address[5:2] == 4'h1 && reg_write_data[1]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // counters
  // Each counter is split at bits 4 and 16. count_top is kept equal to bits 15:4 being all
  // ones, so a carry out of the low nibble alone decides both increments above it, and every
  // part changes at the same edge. A read never sees half of an update.
  assign count_step[0] = {3'd0, segment_drained};
  assign count_step[1] = {3'd0, input_beat};
  assign count_step[2] = {3'd0, output_beat};
  assign count_step[3] = {3'd0, segment_discarded};
  assign count_step[4] = saturation_events;

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      nibble_sum[n] = {1'b0, count_low[n][3:0]} + {1'b0, count_step[n]};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!rst_n) begin
        count_low[n] <= 16'd0;
        count_high[n] <= 16'd0;
        count_top[n] <= 1'b0;
      end else begin
        count_low[n][3:0] <= nibble_sum[n][3:0];
        if (nibble_sum[n][4]) begin
          count_low[n][15:4] <= count_low[n][15:4] + 12'd1;
          count_top[n] <= count_low[n][15:4] == 12'hffe;
          if (count_top[n]) begin
            count_high[n] <= count_high[n] + 16'd1;
          end
        end
      end
    end
  end

  assign segments = {count_high[0], count_low[0]};
  assign input_beats = {count_high[1], count_low[1]};
  assign output_beats = {count_high[2], count_low[2]};
  assign discarded = {count_high[3], count_low[3]};
  assign saturations = {count_high[4], count_low[4]};

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      response <= reg_request & !(correction & correction_allowed);
      access_valid <= reg_request & correction & correction_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      read_value <= register_value;
      reg_error <= correction & !correction_allowed;
    end
  end

  // correction window
  assign access_wake = reg_request & correction;
  assign access_write = reg_write;
  assign access_position = reg_address[13:2];
  assign access_write_data = reg_write_data;

  // a correction access answers in the cycle of its macro write, so that the bridge samples the core reset with the write
  assign reg_response = response | access_done;
  assign reg_read_data = access_done ? access_read_data : read_value;

endmodule
