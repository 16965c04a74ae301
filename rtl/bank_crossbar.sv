module bank_crossbar
  import channelizer_pkg::*;
#(
  parameter int UNITS = BUTTERFLY_UNITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   engine_busy,
  input  logic [2:0]             engine_buffers,
  input  logic [1:0]             engine_buffer,
  input  logic                   fill_granted,
  input  logic [1:0]             fill_buffer,
  input  logic                   drain_busy,
  input  logic [1:0]             drain_buffer,
  input  logic                   fill_valid,
  input  logic                   fill_soon,
  input  logic [1:0]             fill_target,
  input  logic [9:0]             fill_word,
  input  logic [1:0]             fill_bank,
  input  logic [7:0]             fill_macros,
  input  logic [127:0]           fill_data,
  output logic                   fill_accept,
  input  logic                   drain_read_valid,
  input  logic [1:0]             drain_read_buffer,
  input  logic [9:0]             drain_read_word,
  input  logic [1:0]             drain_read_bank,
  output logic [127:0]           drain_read_data,
  input  logic                   engine_read_valid,
  input  logic [1:0]             engine_read_buffer,
  input  logic [31:0]            engine_read_rows,
  input  logic [1:0]             engine_read_rotation,
  input  logic                   engine_read_inverse,
  output logic [511:0]           data_window_new,
  output logic [511:0]           data_window_old,
  input  logic [3:0]             correction_read,
  input  logic [1:0]             correction_rotation,
  input  logic [511:0]           correction_data,
  output logic [511:0]           coefficient_window_new,
  output logic [511:0]           coefficient_window_old,
  input  logic [UNITS-1:0]       result_valid,
  input  logic [UNITS-1:0]       result_slot,
  input  logic [16*UNITS-1:0]    result_enables,
  input  logic [32*UNITS-1:0]    result_legs,
  input  logic [128*UNITS-1:0]   result_data,
  input  logic                   engine_write_valid,
  input  logic [1:0]             engine_write_buffer,
  input  logic [31:0]            engine_write_rows,
  input  logic [3:0]             engine_write_enables,
  input  logic                   engine_write_slot
);

  // a second window and collection slot hold the previous group when three units share groups
  localparam int SLOTS = (UNITS == 3) ? 2 : 1;
  localparam int LATENCY = (UNITS == 1) ? 14 : 12;

  // framer and drain banks, both registered with their words
  logic [1:0] drain_bank;

  assign drain_bank = drain_read_bank;
  assign fill_accept = !(drain_read_valid && drain_read_buffer == fill_target && drain_bank == fill_bank);

  // engine write words, collected in bank order
  logic [31:0]  collection [SLOTS][4][4];
  logic [127:0] write_word [4];
  logic         write_slot;

  assign write_slot = (SLOTS == 2) ? engine_write_slot : 1'b0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        write_word[b][32*e +: 32] = collection[write_slot][b][e];
      end
    end
  end

  // access decode per macro
  logic [11:0] engine_read_hit;
  logic [11:0] engine_write_hit;
  logic [11:0] drain_hit;
  logic [11:0] fill_here;
  logic [11:0] fill_hit;
  logic [11:0] access;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int b = 0; b < 4; b++) begin
        engine_read_hit[4*x + b] = engine_read_valid && engine_read_buffer == 2'(x);
        engine_write_hit[4*x + b] = engine_write_valid && engine_write_buffer == 2'(x) && engine_write_enables[b];
        drain_hit[4*x + b] = drain_read_valid && drain_read_buffer == 2'(x) && drain_bank == 2'(b);
        fill_here[4*x + b] = (x < 2) ? fill_macros[(4*x + b) % 8] : 1'b0;
        fill_hit[4*x + b] = fill_here[4*x + b] && fill_accept;
      end
    end
  end

  assign access = engine_read_hit | engine_write_hit | drain_hit | fill_hit;

  // pin channels
  logic [11:0]  pin_enable;
  logic [11:0]  pin_write;
  logic [7:0]   pin_row [12];
  logic [127:0] pin_data [12];
  logic [11:0]  read_pending;
  logic [127:0] macro_data [12];
  logic [127:0] read_register [12];
  logic [2:0]   channel_clk;

  // A channel opens a cycle after its buffer joins a transform, a drain or a fill and stays
  // open while a pin register holds an access. The engine and the drain address a buffer no
  // earlier than the second cycle of their busy flag, and fill_soon is set in the cycle before
  // the framer presents a write.
  for (genvar x = 0; x < 3; x++) begin : g_buffer
    logic channel_active;
    logic channel_open;

    assign channel_active = (|access[4*x +: 4]) | (|pin_enable[4*x +: 4]) | (|read_pending[4*x +: 4]);

    always_ff @(posedge clk) begin
      channel_open <= engine_buffers[x]
                    | (drain_busy & drain_buffer == 2'(x))
                    | (fill_soon & fill_target == 2'(x))
                    | (|pin_enable[4*x +: 4])
                    | !rst_n;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!channel_active || channel_open)
          else $error("pin channel %0d active with its clock gate closed", x);
      end
    end

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (channel_open),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[x])
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int M = 4*x + b;

      logic         enable_register;
      logic         write_register;
      logic [7:0]   row_register;
      logic [127:0] data_register;
      logic         pending_register;
      logic [127:0] read_data_register;
      logic         data_load;
      logic         data_clk;
      logic         read_data_clk;

      always_ff @(posedge channel_clk[x]) begin
        enable_register <= access[M];
        write_register <= engine_write_hit[M] | fill_hit[M];
        pending_register <= enable_register & !write_register;
        if (engine_read_hit[M]) begin
          row_register <= engine_read_rows[8*b +: 8];
        end else if (engine_write_hit[M]) begin
          row_register <= engine_write_rows[8*b +: 8];
        end else if (drain_hit[M]) begin
          row_register <= drain_read_word[9:2];
        end else if (fill_here[M]) begin
          row_register <= fill_word[9:2];
        end
        if (!rst_n) begin
          enable_register <= 1'b0;
          write_register <= 1'b0;
          pending_register <= 1'b0;
        end
      end

      // write data register
      assign data_load = engine_write_hit[M] | fill_here[M];

      clock_gate u_data_gate (
        .clk         (channel_clk[x]),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_register <= engine_write_hit[M] ? write_word[b] : fill_data;
      end

      // read data register
      clock_gate u_read_data_gate (
        .clk         (channel_clk[x]),
        .enable      (pending_register),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
      );

      always_ff @(posedge read_data_clk) begin
        read_data_register <= macro_data[M];
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(data_load || pending_register) || channel_open)
            else $error("pin data registers of macro %0d loaded with their channel gate closed", M);
        end
      end

      assign pin_enable[M] = enable_register;
      assign pin_write[M] = write_register;
      assign pin_row[M] = row_register;
      assign pin_data[M] = data_register;
      assign read_pending[M] = pending_register;
      assign read_register[M] = read_data_register;
    end
  end

  // segment macros
  sram_256x128 u_buffer_a0 (
    .clk        (clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .row        (pin_row[0]),
    .write_data (pin_data[0]),
    .read_data  (macro_data[0])
  );

  sram_256x128 u_buffer_a1 (
    .clk        (clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .row        (pin_row[1]),
    .write_data (pin_data[1]),
    .read_data  (macro_data[1])
  );

  sram_256x128 u_buffer_a2 (
    .clk        (clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .row        (pin_row[2]),
    .write_data (pin_data[2]),
    .read_data  (macro_data[2])
  );

  sram_256x128 u_buffer_a3 (
    .clk        (clk),
    .enable     (pin_enable[3]),
    .write      (pin_write[3]),
    .row        (pin_row[3]),
    .write_data (pin_data[3]),
    .read_data  (macro_data[3])
  );

  sram_256x128 u_buffer_b0 (
    .clk        (clk),
    .enable     (pin_enable[4]),
    .write      (pin_write[4]),
    .row        (pin_row[4]),
    .write_data (pin_data[4]),
    .read_data  (macro_data[4])
  );

  sram_256x128 u_buffer_b1 (
    .clk        (clk),
    .enable     (pin_enable[5]),
    .write      (pin_write[5]),
    .row        (pin_row[5]),
    .write_data (pin_data[5]),
    .read_data  (macro_data[5])
  );

  sram_256x128 u_buffer_b2 (
    .clk        (clk),
    .enable     (pin_enable[6]),
    .write      (pin_write[6]),
    .row        (pin_row[6]),
    .write_data (pin_data[6]),
    .read_data  (macro_data[6])
  );

  sram_256x128 u_buffer_b3 (
    .clk        (clk),
    .enable     (pin_enable[7]),
    .write      (pin_write[7]),
    .row        (pin_row[7]),
    .write_data (pin_data[7]),
    .read_data  (macro_data[7])
  );

  sram_256x128 u_buffer_s0 (
    .clk        (clk),
    .enable     (pin_enable[8]),
    .write      (pin_write[8]),
    .row        (pin_row[8]),
    .write_data (pin_data[8]),
    .read_data  (macro_data[8])
  );

  sram_256x128 u_buffer_s1 (
    .clk        (clk),
    .enable     (pin_enable[9]),
    .write      (pin_write[9]),
    .row        (pin_row[9]),
    .write_data (pin_data[9]),
    .read_data  (macro_data[9])
  );

  sram_256x128 u_buffer_s2 (
    .clk        (clk),
    .enable     (pin_enable[10]),
    .write      (pin_write[10]),
    .row        (pin_row[10]),
    .write_data (pin_data[10]),
    .read_data  (macro_data[10])
  );

  sram_256x128 u_buffer_s3 (
    .clk        (clk),
    .enable     (pin_enable[11]),
    .write      (pin_write[11]),
    .row        (pin_row[11]),
    .write_data (pin_data[11]),
    .read_data  (macro_data[11])
  );

  // drain read data, three cycles after the request
  logic [3:0] drain_select [1:3];

  always_ff @(posedge clk) begin
    drain_select[1] <= {drain_read_buffer, drain_bank};
    drain_select[2] <= drain_select[1];
    drain_select[3] <= drain_select[2];
  end

  logic [127:0] bank_read_data [16];

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      bank_read_data[m] = (m < 12) ? read_register[m % 12] : '0;
    end
  end

  assign drain_read_data = bank_read_data[drain_select[3]];

  // engine clock
  logic engine_open;
  logic engine_clk;

  always_ff @(posedge clk) begin
    engine_open <= engine_busy | !rst_n;
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_open),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // data windows, loaded when a group read leaves the read registers
  // An inverse pass takes legs 1 and 3 exchanged, which turns the forward butterfly into the
  // inverse one, so the butterfly needs no output exchange after its adders.
  logic       group_arrival [1:3];
  logic [1:0] group_buffer [1:3];
  logic [1:0] group_rotation [1:2];
  logic       group_inverse [1:2];
  logic [1:0] group_lane [4];

  always_ff @(posedge engine_clk) begin
    group_arrival[1] <= engine_read_valid;
    group_buffer[1] <= engine_read_buffer;
    group_rotation[1] <= engine_read_rotation;
    group_inverse[1] <= engine_read_inverse;
    group_arrival[2] <= group_arrival[1];
    group_buffer[2] <= group_buffer[1];
    group_rotation[2] <= group_rotation[1];
    group_inverse[2] <= group_inverse[1];
    group_arrival[3] <= group_arrival[2];
    group_buffer[3] <= group_buffer[2];
    for (int k = 0; k < 4; k++) begin
      if (group_inverse[2] && k % 2 == 1) begin
        group_lane[k] <= 2'(2'(k) + 2'd2 + group_rotation[2]);
      end else begin
        group_lane[k] <= 2'(2'(k) + group_rotation[2]);
      end
    end
    if (!rst_n) begin
      for (int n = 1; n <= 3; n++) begin
        group_arrival[n] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_data_window
    logic         window_clk;
    logic [127:0] window_word;

    clock_gate u_window_gate (
      .clk         (engine_clk),
      .enable      (group_arrival[3]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_word <= bank_read_data[{group_buffer[3], group_lane[k]}];
    end

    assign data_window_new[128*k +: 128] = window_word;
  end

  // coefficient windows, loaded when the correction data arrives
  logic       coefficient_arrival [1:2];
  logic [1:0] coefficient_rotation [1:2];

  always_ff @(posedge engine_clk) begin
    coefficient_arrival[1] <= |correction_read;
    coefficient_rotation[1] <= correction_rotation;
    coefficient_arrival[2] <= coefficient_arrival[1];
    coefficient_rotation[2] <= coefficient_rotation[1];
    if (!rst_n) begin
      coefficient_arrival[1] <= 1'b0;
      coefficient_arrival[2] <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (coefficient_arrival[2]) begin
      for (int k = 0; k < 4; k++) begin
        coefficient_window_new[128*k +: 128] <= correction_data[128*2'(2'(k) + coefficient_rotation[2]) +: 128];
      end
    end
  end

  if (SLOTS == 2) begin : g_old_window
    always_ff @(posedge engine_clk) begin
      if (group_arrival[3]) begin
        data_window_old <= data_window_new;
      end
      if (coefficient_arrival[2]) begin
        coefficient_window_old <= coefficient_window_new;
      end
    end
  end else begin : g_no_old_window
    assign data_window_old = '0;
    assign coefficient_window_old = '0;
  end

  // collection register, one slot for each group in flight
  // Each result goes straight to its bank and element, so the write word leaves a flop on
  // its way to the pin channels. Every element has a clock gate of its own, and the last
  // unit that writes an element in a cycle wins.
  logic [16*SLOTS-1:0] collection_load;
  logic [31:0]         collection_next [16*SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < 4; e++) begin
          collection_load[16*s + 4*b + e] = 1'b0;
          collection_next[16*s + 4*b + e] = result_data[32*result_legs[8*b + 2*e +: 2] +: 32];
          for (int u = 0; u < UNITS; u++) begin
            if (result_enables[16*u + 4*b + e] && (SLOTS == 1 || int'(result_slot[u]) == s)) begin
              collection_load[16*s + 4*b + e] = 1'b1;
              collection_next[16*s + 4*b + e] = result_data[128*u + 32*result_legs[32*u + 8*b + 2*e +: 2] +: 32];
            end
          end
        end
      end
    end
  end

  for (genvar c = 0; c < 16*SLOTS; c++) begin : g_collection
    logic        element_clk;
    logic [31:0] element;

    clock_gate u_element_gate (
      .clk         (engine_clk),
      .enable      (collection_load[c]),
      .test_enable (scan_en),
      .gated_clk   (element_clk)
    );

    always_ff @(posedge element_clk) begin
      element <= collection_next[c];
    end

    assign collection[c / 16][(c / 4) % 4][c % 4] = element;
  end

  // access checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 12; m++) begin
        assert (3'(engine_read_hit[m]) + 3'(engine_write_hit[m]) + 3'(drain_hit[m]) + 3'(fill_hit[m]) <= 3'd1)
          else $error("two accesses to macro %0d in one cycle", m);
      end
      if (engine_read_valid || engine_write_valid) begin
        assert (engine_busy)
          else $error("engine access outside a transform");
      end
      if (engine_read_valid || engine_write_valid || group_arrival[3] || coefficient_arrival[2] || (|result_valid)) begin
        assert (engine_open)
          else $error("engine lanes active with their clock gate closed");
      end
      if (group_arrival[3]) begin
        assert (engine_open)
          else $error("data window loaded with the engine gate closed");
      end
      if (|collection_load) begin
        assert (engine_open)
          else $error("collection register loaded with the engine gate closed");
      end
      if (engine_read_valid) begin
        assert (engine_read_buffer == engine_buffer || engine_read_buffer == BUFFER_S)
          else $error("engine read of buffer %0d outside its segment", engine_read_buffer);
      end
      if (engine_write_valid) begin
        assert (engine_write_buffer == engine_buffer || engine_write_buffer == BUFFER_S)
          else $error("engine write of buffer %0d outside its segment", engine_write_buffer);
      end
      assert (fill_macros == (fill_valid ? 8'd1 << {fill_target[0], fill_bank} : 8'd0))
        else $error("framer fill_macros out of step with its head");
      if (fill_valid) begin
        assert (fill_granted && fill_target == fill_buffer && fill_target != BUFFER_S)
          else $error("framer write to buffer %0d, which it does not fill", fill_target);
        assert (!(engine_busy && fill_target == engine_buffer))
          else $error("framer write to buffer %0d during its transform", fill_target);
      end
      if (drain_read_valid) begin
        assert (drain_busy && drain_read_buffer == drain_buffer && drain_read_buffer != BUFFER_S)
          else $error("drain read of buffer %0d, which it does not drain", drain_read_buffer);
        assert (!(engine_busy && drain_read_buffer == engine_buffer))
          else $error("drain read of buffer %0d during its transform", drain_read_buffer);
      end
    end
  end

  // bank read to bank write
  read_to_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(engine_read_valid, LATENCY) |-> engine_write_valid)
    else $error("group read without its write %0d cycles later", LATENCY);

  write_after_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) engine_write_valid |-> $past(engine_read_valid, LATENCY))
    else $error("group write without its read %0d cycles earlier", LATENCY);

endmodule
