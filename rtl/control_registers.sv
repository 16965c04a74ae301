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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments <= 32'd0;
      input_beats <= 32'd0;
      output_beats <= 32'd0;
      discarded <= 32'd0;
      saturations <= 32'd0;
    end else begin
      if (segment_drained) begin
        segments <= segments + 32'd1;
      end
      if (input_beat) begin
        input_beats <= input_beats + 32'd1;
      end
      if (output_beat) begin
        output_beats <= output_beats + 32'd1;
      end
      if (segment_discarded) begin
        discarded <= discarded + 32'd1;
      end
      if (saturation_events != 4'd0) begin
        saturations <= saturations + 32'(saturation_events);
      end
    end
  end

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
