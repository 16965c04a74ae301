module buffer_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        segment_done,
  input  logic [9:0]  segment_tag,
  input  logic [15:0] segment_max,
  output logic        fill_granted,
  output logic [1:0]  fill_buffer,
  output logic        transform_start,
  output logic [1:0]  transform_buffer,
  output logic [15:0] transform_max,
  input  logic        transform_done,
  input  logic [69:0] transform_exponent,
  output logic        drain_start,
  output logic        drain_open,
  output logic [1:0]  drain_start_buffer,
  output logic [9:0]  drain_tag,
  output logic [69:0] drain_exponent,
  input  logic        drain_done,
  output logic        idle
);

  // index 0 is buffer A and index 1 is buffer B; S is never handed out
  logic        fill_select;
  logic        transform_select;
  logic        drain_select;
  logic [1:0]  full;
  logic [1:0]  result;
  logic        transform_busy;
  logic        drain_running;
  logic [1:0]  in_transform;
  logic [1:0]  free;
  logic        transform_ready;
  logic        drain_ready;

  logic [9:0]  tag [2];
  logic [15:0] maximum [2];
  logic [69:0] exponent [2];

  // buffer state
  assign in_transform[0] = transform_busy & !transform_buffer[0];
  assign in_transform[1] = transform_busy & transform_buffer[0];
  assign free = ~(full | result | in_transform);
  assign transform_ready = !transform_busy & full[transform_select] & enable;
  assign drain_ready = !drain_running & result[drain_select];
  assign idle = !transform_busy & !drain_running & (full == 2'b00) & (result == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      if (segment_done) begin
        full[fill_select] <= 1'b1;
      end
      if (transform_ready) begin
        full[transform_select] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= 2'b00;
    end else begin
      if (transform_done) begin
        result[transform_buffer[0]] <= 1'b1;
      end
      if (drain_ready) begin
        result[drain_select] <= 1'b0;
      end
    end
  end

  // fill grant
  // the grant drops for at least one cycle after every segment_done. a buffer is granted no
  // earlier than the cycle after its drain_start, when drain_busy is already high, so the framer
  // never sees the grant before it sees the drain that it must follow
  assign fill_buffer = {1'b0, fill_select};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      fill_granted <= 1'b0;
    end else if (segment_done) begin
      fill_select <= !fill_select;
      fill_granted <= 1'b0;
    end else begin
      fill_granted <= free[fill_select];
    end
  end

  // segment descriptors, each behind its own gate
  logic [1:0] descriptor_load;
  logic [1:0] exponent_load;

  for (genvar i = 0; i < 2; i++) begin : g_descriptor
    logic        descriptor_clk;
    logic        exponent_clk;
    logic [9:0]  held_tag;
    logic [15:0] held_maximum;
    logic [69:0] held_exponent;

    assign descriptor_load[i] = segment_done & (fill_select == 1'(i));
    assign exponent_load[i] = transform_done & (transform_buffer[0] == 1'(i));

    clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_load[i]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      held_tag <= segment_tag;
      held_maximum <= segment_max;
    end

    clock_gate u_exponent_gate (
      .clk         (clk),
      .enable      (exponent_load[i]),
      .test_enable (scan_en),
      .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
      held_exponent <= transform_exponent;
    end

    assign tag[i] = held_tag;
    assign maximum[i] = held_maximum;
    assign exponent[i] = held_exponent;
  end

  // transform start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_select <= 1'b0;
      transform_busy <= 1'b0;
      transform_start <= 1'b0;
      transform_buffer <= 2'd0;
    end else begin
      transform_start <= transform_ready;
      if (transform_ready) begin
        transform_select <= !transform_select;
        transform_busy <= 1'b1;
        transform_buffer <= {1'b0, transform_select};
      end else if (transform_done) begin
        transform_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transform_ready) begin
      transform_max <= maximum[transform_select];
    end
  end

  // drain start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_select <= 1'b0;
      drain_running <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= drain_ready;
      if (drain_ready) begin
        drain_select <= !drain_select;
        drain_running <= 1'b1;
      end else if (drain_done) begin
        drain_running <= 1'b0;
      end
    end
  end

  // drain clock enable
  // A copy of drain_running that is also set in reset drives the drain's clock gate alone.
  // It covers drain_start and every cycle up to drain_done.
  always_ff @(posedge clk) begin
    drain_open <= !rst_n | drain_ready | (drain_running & !drain_done);
  end

  logic drain_descriptor_clk;

  clock_gate u_drain_descriptor_gate (
    .clk         (clk),
    .enable      (drain_ready),
    .test_enable (scan_en),
    .gated_clk   (drain_descriptor_clk)
  );

  always_ff @(posedge drain_descriptor_clk) begin
    drain_start_buffer <= {1'b0, drain_select};
    drain_tag <= tag[drain_select];
    drain_exponent <= exponent[drain_select];
  end

  // a descriptor is loaded only while nothing still reads the one it replaces
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!segment_done || free[fill_select])
        else $error("segment descriptor of buffer %0d loaded while the buffer is in use", fill_select);
      assert (!transform_done || (transform_busy && !result[transform_buffer[0]]))
        else $error("exponents of buffer %0d loaded outside its transform", transform_buffer[0]);
      assert (!drain_ready || !drain_open)
        else $error("drain descriptor loaded while the drain runs");
    end
  end

endmodule
