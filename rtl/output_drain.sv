module output_drain
  import channelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         drain_start,
  input  logic         drain_open,
  input  logic [1:0]   drain_start_buffer,
  input  logic [9:0]   drain_tag,
  input  logic [69:0]  drain_exponent,
  output logic         drain_done,
  output logic         drain_busy,
  output logic [1:0]   drain_buffer,
  output logic [9:0]   drain_next_word,
  output logic         read_valid,
  output logic [1:0]   read_buffer,
  output logic [9:0]   read_word,
  output logic [1:0]   read_bank,
  input  logic [127:0] read_data,
  output logic         out_valid_raw,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [3:0]   out_subband,
  output logic [4:0]   out_exponent,
  output logic [9:0]   out_tag,
  output logic         out_start,
  output logic         beat_sent
);

  // four words cover the read latency and the two beats of the head word at full rate
  localparam int FIFO_WORDS = 4;

  logic         gated_clk;
  logic         descriptor_clk;
  logic         fifo_load [FIFO_WORDS];
  logic [1:0]   entry_load;

  logic [9:0]   segment_tag;
  logic [69:0]  segment_exponent;
  logic [79:0]  exponent_table;

  logic         issue_active;
  logic         issue;
  logic         last_word;
  logic [9:0]   next_word;
  logic [2:0]   read_pipe;
  logic [2:0]   words_held;

  logic [127:0] fifo_entry [FIFO_WORDS];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;
  logic [127:0] head_word;

  logic         beat_half;
  logic [5:0]   beat_offset;
  logic [3:0]   beat_subband;
  logic         load;
  logic         first_beat;
  logic         last_beat;

  logic [63:0]  entry_data [2];
  logic [3:0]   entry_subband [2];
  logic [4:0]   entry_exponent [2];
  logic [1:0]   entry_start;
  logic [1:0]   entry_last;
  logic         buffer_full;
  logic [3:0]   send_pointer;
  logic         free_pointer;
  logic         moved;
  logic         last_sent;

  // clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (drain_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // segment descriptor
  clock_gate u_descriptor_gate (
    .clk         (gated_clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    segment_tag <= drain_tag;
    segment_exponent <= drain_exponent;
  end

  assign out_tag = segment_tag;

  // padded to sixteen entries, so that every subband code selects defined bits
  assign exponent_table = {10'd0, segment_exponent};

  // read issue
  // words_held counts the words in flight and in the fifo, and a read is issued only while
  // one of them still has a free slot
  assign issue = issue_active & (words_held < 3'(FIFO_WORDS));
  assign last_word = drain_next_word == 10'd895;
  assign next_word = (drain_next_word[5:0] == 6'd63) ? drain_next_word + 10'd9 : drain_next_word + 10'd1;
  assign read_buffer = drain_buffer;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      issue_active <= 1'b0;
      read_valid <= 1'b0;
      read_pipe <= 3'b000;
    end else begin
      read_valid <= issue;
      read_pipe <= {read_pipe[1:0], read_valid};
      if (drain_start) begin
        drain_busy <= 1'b1;
        issue_active <= 1'b1;
      end else begin
        if (issue & last_word) begin
          issue_active <= 1'b0;
        end
        if (drain_done) begin
          drain_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_buffer <= 2'd0;
      drain_next_word <= 10'd0;
    end else if (drain_start) begin
      drain_buffer <= drain_start_buffer;
      drain_next_word <= 10'd8;
    end else if (issue) begin
      drain_next_word <= next_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_word <= drain_next_word;
      read_bank <= word_bank(drain_next_word);
    end
  end

  // result fifo
  assign fifo_push = read_pipe[2];
  assign head_word = fifo_entry[read_pointer];

  for (genvar i = 0; i < FIFO_WORDS; i++) begin : g_fifo
    logic         entry_clk;
    logic [127:0] entry;

    assign fifo_load[i] = fifo_push & (write_pointer == 2'(i));

    clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (fifo_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_data;
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      words_held <= 3'd0;
    end else begin
      words_held <= words_held + {2'b00, issue} - {2'b00, fifo_pop};
      write_pointer <= write_pointer + {1'b0, fifo_push};
      read_pointer <= read_pointer + {1'b0, fifo_pop};
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // beat sequence
  assign load = !buffer_full & (fifo_count != 3'd0);
  assign fifo_pop = load & beat_half;
  assign first_beat = !beat_half & (beat_offset == 6'd8) & (beat_subband == 4'd0);
  assign last_beat = beat_half & (beat_offset == 6'd63) & (beat_subband == 4'd13);

  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      beat_half <= 1'b0;
      beat_offset <= 6'd8;
      beat_subband <= 4'd0;
    end else if (load) begin
      beat_half <= !beat_half;
      if (beat_half) begin
        if (beat_offset == 6'd63) begin
          beat_offset <= 6'd8;
          beat_subband <= beat_subband + 4'd1;
        end else begin
          beat_offset <= beat_offset + 6'd1;
        end
      end
    end
  end

  // output buffer
  // the free entry takes the next beat in every cycle, and out_ready moves only the send
  // pointer and the occupancy, so the port input reaches a handful of flops. the send pointer
  // is held in four equal copies, each selecting a quarter of the port, to keep its tree short
  assign free_pointer = send_pointer[0] ^ out_valid_raw;
  assign moved = out_valid_raw & out_ready & port_rst_n;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [3:0]  subband;
    logic [4:0]  exponent;
    logic        last;

    assign entry_load[i] = !buffer_full & (free_pointer == 1'(i));

    clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_half ? head_word[127:64] : head_word[63:0];
      subband <= beat_subband;
      exponent <= exponent_table[5*beat_subband +: 5];
      last <= last_beat;
    end

    assign entry_data[i] = data;
    assign entry_subband[i] = subband;
    assign entry_exponent[i] = exponent;
    assign entry_last[i] = last;
  end

  // out_start is a control output, so it is known from reset on
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_start <= 2'b00;
    end else if (load) begin
      entry_start[free_pointer] <= first_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid_raw <= 1'b0;
      buffer_full <= 1'b0;
      send_pointer <= 4'd0;
      beat_sent <= 1'b0;
    end else begin
      out_valid_raw <= buffer_full | load | (out_valid_raw & !moved);
      buffer_full <= (buffer_full | (out_valid_raw & load)) & !moved;
      send_pointer <= send_pointer ^ {4{moved}};
      beat_sent <= moved;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_sent <= entry_last[send_pointer[0]];
  end

  assign drain_done = beat_sent & last_sent;

  // the gate must cover every cycle with work for the drain
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_start | drain_busy | beat_sent) || drain_open)
        else $error("drain active with its clock gate closed");
      assert (!(drain_start | fifo_push | load) || drain_open)
        else $error("drain descriptor, fifo or output entry loaded with the drain gate closed");
    end
  end

  assign out_data[15:0] = entry_data[send_pointer[0]][15:0];
  assign out_data[31:16] = entry_data[send_pointer[1]][31:16];
  assign out_data[47:32] = entry_data[send_pointer[2]][47:32];
  assign out_data[63:48] = entry_data[send_pointer[3]][63:48];
  assign out_subband = entry_subband[send_pointer[3]];
  assign out_exponent = entry_exponent[send_pointer[3]];
  assign out_start = entry_start[send_pointer[3]];

endmodule
