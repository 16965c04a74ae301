module register_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        command_load,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [31:0] command_write_data,
  output logic        core_active,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        access_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_response,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  logic        pending;
  logic        launch;
  logic        request;
  logic        acknowledge_fabric;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        fabric_reset_sample;
  logic        fabric_reset_n;
  logic        request_core;
  logic        start;
  logic        finish;
  logic        busy;
  logic        acknowledge;
  logic        answer_error;
  logic [31:0] answer_data;

  // acknowledge holds each level until request has followed it, so no change is missed
  bit_synchronizer u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  // a core reset lasts at least 16 core cycles, which spans more than two hclk edges
  bit_synchronizer u_core_active_sync (
    .clk (hclk),
    .d   (core_rst_n_sync),
    .q   (core_active)
  );

  // fabric half
  // a new request waits until the core has dropped the acknowledge of the last one
  assign launch = pending & !acknowledge_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= request & acknowledge_fabric;
      if (command_load) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_fabric) begin
        request <= 1'b0;
      end
    end
  end

  // held command, not reset so that a fabric reset cannot change it under the core half
  always_ff @(posedge hclk) begin
    if (command_load) begin
      held_write <= command_write;
      held_address <= command_address;
    end
    if (launch) begin
      held_data <= command_write_data;
    end
  end

  // the answer is loaded with acknowledge and held until the next request, and is read only after acknowledge_fabric is seen high
  always_ff @(posedge hclk) begin
    if (request && acknowledge_fabric) begin
      response_error <= answer_error;
      response_read_data <= answer_data;
    end
  end

  // hresetn is sampled on hclk first, so that the crossing starts at a register. the sample adds
  // one hclk cycle, and the core half still leaves reset before the first new request reaches it
  always_ff @(posedge hclk) begin
    fabric_reset_sample <= hresetn;
  end

  // a fabric reset lasts at least four hclk cycles, which spans more than two core edges
  bit_synchronizer u_fabric_reset_sync (
    .clk (core_clk),
    .d   (fabric_reset_sample),
    .q   (fabric_reset_n)
  );

  // request holds each level until acknowledge has followed it
  bit_synchronizer u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // core half
  assign start = !busy & !acknowledge & request_core;
  // the core half takes the reset copy that the correction store takes, so that an access and its
  // answer see the reset at the same edge
  assign finish = (start & !access_rst_n) | (busy & (reg_response | !access_rst_n));

  // the held command changes only while request is low and is read only after request_core is seen high
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_write <= held_write;
      reg_address <= held_address;
      reg_write_data <= held_data;
    end
  end

  // the minimum fabric reset outlasts the longest register access, so a response cut off by the reset ends before the next request
  always_ff @(posedge core_clk) begin
    if (!fabric_reset_n) begin
      reg_request <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_request <= start & access_rst_n;
      if (start && access_rst_n) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // a core in reset answers every access with an error
  always_ff @(posedge core_clk) begin
    if (finish) begin
      answer_error <= reg_error | !access_rst_n;
      answer_data <= reg_read_data;
    end
  end

endmodule
