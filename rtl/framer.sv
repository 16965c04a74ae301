module framer
  import channelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  input  logic         in_sob,
  input  logic [9:0]   in_tag,
  input  logic [63:0]  in_data,
  output logic         in_ready_raw,
  input  logic         fill_granted,
  input  logic [1:0]   fill_buffer,
  input  logic         drain_busy,
  input  logic [1:0]   drain_buffer,
  input  logic [9:0]   drain_next_word,
  output logic         fill_valid,
  output logic         fill_soon,
  output logic [1:0]   fill_target,
  output logic [9:0]   fill_word,
  output logic [1:0]   fill_bank,
  output logic [7:0]   fill_macros,
  output logic [127:0] fill_data,
  input  logic         fill_accept,
  output logic         segment_done,
  output logic [9:0]   segment_tag,
  output logic [15:0]  segment_max,
  output logic         beat_accepted,
  output logic         segment_discarded
);

  localparam int BEAT_BITS = 75;

  function automatic logic [15:0] magnitude(input logic [15:0] component);
    magnitude = component ^ {16{component[15]}};
  endfunction

  function automatic logic [15:0] beat_or(input logic [63:0] data);
    beat_or = magnitude(data[15:0]) | magnitude(data[31:16]) | magnitude(data[47:32]) | magnitude(data[63:48]);
  endfunction

  function automatic logic never_read(input logic [9:0] word);
    never_read = (word >= 10'd896) | (word[5:0] < 6'd8);
  endfunction

  logic                  activity;
  logic                  gate_open;
  logic                  port_wake;
  logic                  gated_clk;
  logic                  port_clk;
  logic [1:0]            skid_load;
  logic                  half_clk;
  logic                  new_clk;
  logic                  tail_load;
  logic                  tail_clk;
  logic                  row_clk;
  logic                  head_clk;
  logic                  spare_clk;
  logic                  segment_clk;

  logic                  grant_q;
  logic [1:0]            grant_buffer_q;
  logic                  drain_busy_q;
  logic [1:0]            drain_buffer_q;
  logic [9:0]            drain_next_q;

  logic                  port_load;
  logic                  port_valid;
  logic [BEAT_BITS-1:0]  port_beat;

  logic [1:0]            skid_count;
  logic [BEAT_BITS-1:0]  skid_entry [2];
  logic                  skid_write;
  logic                  skid_read;
  logic                  bypass;
  logic [1:0]            held_beats;
  logic [1:0]            held_after;
  logic                  room_one;
  logic                  room_two;
  logic                  head_valid;
  logic [BEAT_BITS-1:0]  head_beat;
  logic                  head_sob;
  logic [9:0]            head_tag;
  logic [63:0]           head_data;
  logic [15:0]           port_magnitude;
  logic [15:0]           entry_magnitude [2];
  logic [15:0]           beat_magnitude;

  logic                  waiting_sob;
  logic [10:0]           beat_index;
  logic                  zero_overlap;
  logic [9:0]            block_tag;
  logic [63:0]           low_half;
  logic                  segment_full;
  logic                  tail_beat;
  logic                  reads_done;
  logic                  tail_allowed;
  logic                  restart;
  logic                  drop;
  logic                  take_even;
  logic                  take_odd;
  logic                  take_beat;
  logic                  pop;
  logic                  half_open;

  logic                  magnitude_valid;
  logic                  magnitude_restart;
  logic                  magnitude_tail;
  logic [15:0]           magnitude_value;
  logic [15:0]           new_maximum;
  logic [15:0]           tail_maximum;
  logic [15:0]           overlap_maximum;

  logic                  new_valid;
  logic                  new_fresh;
  logic [9:0]            new_word;
  logic [1:0]            new_bank;
  logic [127:0]          new_data;
  logic                  tail_word;
  logic [127:0]          tail_low;

  logic                  store_read;
  logic                  store_write;
  logic                  store_enable;
  logic [5:0]            store_row;
  logic [255:0]          store_write_data;
  logic [255:0]          store_read_data;

  logic [7:0]            copy_word;
  logic [9:0]            copy_index;
  logic [6:0]            copy_row;
  logic                  read_in_flight;
  logic [1:0]            row_words;
  logic [255:0]          row_data;
  logic                  copy_pending;
  logic                  copy_ready;
  logic                  copy_active;
  logic [127:0]          copy_data;

  logic                  holds_buffer;
  logic                  grant_wait;
  logic [1:0]            target;
  logic                  take_buffer;
  logic                  grant_dropped;

  logic                  drain_here;
  logic                  copy_allowed;
  logic                  new_allowed;
  logic                  out_room;
  logic                  push_copy;
  logic                  push_new;
  logic                  push;
  logic [9:0]            push_word;
  logic [1:0]            push_bank;
  logic [127:0]          push_data;
  logic                  head_free;
  logic [1:0]            next_bank;
  logic                  spare_valid;
  logic [9:0]            spare_word;
  logic [1:0]            spare_bank;
  logic [127:0]          spare_data;

  logic                  complete;

  // clock gate
  assign activity = head_valid
                  | magnitude_valid
                  | (new_valid & holds_buffer)
                  | new_fresh
                  | read_in_flight
                  | fill_valid
                  | segment_done
                  | segment_discarded
                  | copy_active
                  | take_buffer
                  | grant_dropped
                  | (segment_full & copy_word[7]);

  // the gate opens a cycle after any activity and after a new grant, and port_wake follows
  // a moved beat, so the enable comes straight from two flops and no activity is missed
  always_ff @(posedge clk) begin
    gate_open <= activity | (fill_granted ^ grant_q) | !rst_n;
    port_wake <= port_load;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | port_wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // grant and drain status on the free clock
  // these stay current while the gate is closed, so the first write after a wake-up never
  // sees a drain state older than the grant that allowed it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      drain_busy_q <= 1'b0;
    end else begin
      grant_q <= fill_granted;
      drain_busy_q <= drain_busy;
    end
  end

  always_ff @(posedge clk) begin
    grant_buffer_q <= fill_buffer;
    drain_buffer_q <= drain_buffer;
    drain_next_q <= drain_next_word;
  end

  // input ready
  // a beat counts as moved only with the ready seen at the pin, which its own reset copy gates
  assign port_load = in_valid & in_ready_raw & port_rst_n;
  assign held_beats = skid_count + {1'b0, port_valid};
  assign held_after = held_beats - {1'b0, pop};
  assign room_two = held_after == 2'd0;
  assign room_one = !held_after[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_raw <= 1'b0;
    end else begin
      in_ready_raw <= enable & (room_two | (room_one & !port_load));
    end
  end

  // port register
  // the beat is taken whenever ready is high, so in_valid reaches only port_valid and in_ready_raw
  assign beat_accepted = port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_ready_raw),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {in_sob, in_tag, in_data};
  end

  // skid buffer
  // a beat is written at the write pointer whenever it arrives, and the pointer moves only if
  // the beat was not taken straight from the port register, so the intake decision never
  // steers the wide entries
  assign bypass = skid_count == 2'd0;
  assign head_valid = !bypass | port_valid;
  assign head_beat = bypass ? port_beat : skid_entry[skid_read];
  assign head_sob = head_beat[74];
  assign head_tag = head_beat[73:64];
  assign head_data = head_beat[63:0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= held_after;
      if (port_valid & !(bypass & pop)) begin
        skid_write <= !skid_write;
      end
      if (pop & !bypass) begin
        skid_read <= !skid_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    assign skid_load[i] = port_valid & (skid_write == 1'(i));

    clock_gate u_entry_gate (
      .clk         (gated_clk),
      .enable      (skid_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_beat;
    end

    assign skid_entry[i] = entry;
  end

  // beat intake
  assign segment_full = beat_index[10:8] == 3'b111;
  assign tail_beat = beat_index[10] & beat_index[9];
  assign reads_done = zero_overlap | (copy_row[6] & !read_in_flight);
  assign tail_allowed = !tail_beat | reads_done;

  assign restart = head_valid & head_sob & (waiting_sob | !segment_full);
  assign drop = head_valid & !head_sob & waiting_sob;
  assign take_even = head_valid & !head_sob & !waiting_sob & !beat_index[0] & !segment_full & tail_allowed;
  assign take_odd = head_valid & !head_sob & !waiting_sob & beat_index[0] & !new_valid & tail_allowed;
  assign take_beat = take_even | take_odd;
  assign pop = restart | drop | take_beat;

  // the maximum is taken from each source before the head select, to keep that select off
  // this path
  assign port_magnitude = beat_or(port_beat[63:0]);
  assign entry_magnitude[0] = beat_or(skid_entry[0][63:0]);
  assign entry_magnitude[1] = beat_or(skid_entry[1][63:0]);
  assign beat_magnitude = bypass ? port_magnitude : entry_magnitude[skid_read];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      waiting_sob <= 1'b1;
      beat_index <= 11'd0;
      zero_overlap <= 1'b1;
    end else if (restart) begin
      waiting_sob <= 1'b0;
      beat_index <= 11'd1;
      zero_overlap <= 1'b1;
    end else if (complete) begin
      beat_index <= 11'd0;
      zero_overlap <= 1'b0;
    end else if (take_beat) begin
      beat_index <= beat_index + 11'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      block_tag <= head_tag;
    end
  end

  // the half and word registers load whenever their content is not needed, and only the
  // valid bits follow the intake decision
  assign half_open = !beat_index[0] | waiting_sob | (head_valid & head_sob);

  clock_gate u_half_gate (
    .clk         (gated_clk),
    .enable      (half_open),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    low_half <= head_data;
  end

  // segment maximum
  // taken one cycle after the beat, which is at least two cycles before the segment can complete
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_restart <= 1'b0;
      magnitude_tail <= 1'b0;
    end else begin
      magnitude_valid <= restart | take_beat;
      magnitude_restart <= restart;
      magnitude_tail <= take_beat & tail_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    magnitude_value <= beat_magnitude;
  end

  always_ff @(posedge gated_clk) begin
    if (magnitude_restart) begin
      new_maximum <= magnitude_value;
    end else if (complete) begin
      new_maximum <= 16'd0;
    end else if (magnitude_valid) begin
      new_maximum <= new_maximum | magnitude_value;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (magnitude_restart | complete) begin
      tail_maximum <= 16'd0;
    end else if (magnitude_tail) begin
      tail_maximum <= tail_maximum | magnitude_value;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (complete) begin
      overlap_maximum <= tail_maximum;
    end
  end

  // word packing
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_fresh <= 1'b0;
    end else begin
      new_fresh <= take_odd;
      if (restart) begin
        new_valid <= 1'b0;
      end else if (take_odd) begin
        new_valid <= 1'b1;
      end else if (push_new) begin
        new_valid <= 1'b0;
      end
    end
  end

  clock_gate u_new_gate (
    .clk         (gated_clk),
    .enable      (!new_valid),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_word <= 10'd128 + beat_index[10:1];
    new_bank <= word_bank(10'd128 + beat_index[10:1]);
    new_data <= {head_data, low_half};
  end

  // tail save
  assign tail_word = new_word[9:7] == 3'b111;
  assign store_write = new_fresh & tail_word & new_word[0];

  assign tail_load = new_fresh & tail_word & !new_word[0];

  clock_gate u_tail_gate (
    .clk         (gated_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_low <= new_data;
  end

  // overlap store
  // reads all finish before the first tail beat is taken, so a read and a write never meet
  assign store_read = copy_pending & !zero_overlap & !copy_row[6] & (row_words == 2'd0) & !read_in_flight;
  assign store_enable = store_read | store_write;
  assign store_row = store_write ? new_word[6:1] : copy_row[5:0];
  assign store_write_data = {new_data, tail_low};

  sram_64x256 u_overlap (
    .clk        (gated_clk),
    .enable     (store_enable),
    .write      (store_write),
    .row        (store_row),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // overlap copy
  assign copy_pending = !waiting_sob & !copy_word[7];
  assign copy_active = copy_pending & (holds_buffer | (!zero_overlap & !copy_row[6]));
  assign copy_index = {3'b000, copy_word[6:0]};
  assign copy_data = zero_overlap ? 128'd0 : (copy_word[0] ? row_data[255:128] : row_data[127:0]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_word <= 8'd0;
      copy_row <= 7'd0;
      read_in_flight <= 1'b0;
      row_words <= 2'd0;
    end else if (restart | complete) begin
      copy_word <= 8'd0;
      copy_row <= 7'd0;
      read_in_flight <= 1'b0;
      row_words <= 2'd0;
    end else begin
      read_in_flight <= store_read;
      if (store_read) begin
        copy_row <= copy_row + 7'd1;
      end
      if (push_copy) begin
        copy_word <= copy_word + 8'd1;
      end
      if (read_in_flight) begin
        row_words <= 2'd2;
      end else if (push_copy & !zero_overlap) begin
        row_words <= row_words - 2'd1;
      end
    end
  end

  clock_gate u_row_gate (
    .clk         (gated_clk),
    .enable      (read_in_flight),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= store_read_data;
  end

  // copy_ready is a flop because it selects the candidate word for 138 bits of the fill queue.
  // It follows waiting_sob, copy_word, zero_overlap and row_words exactly.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_ready <= 1'b0;
    end else if (restart) begin
      copy_ready <= 1'b1;
    end else if (complete) begin
      copy_ready <= 1'b0;
    end else if (push_copy) begin
      copy_ready <= (copy_word[6:0] != 7'd127) & (zero_overlap | read_in_flight | (row_words == 2'd2));
    end else if (read_in_flight) begin
      copy_ready <= copy_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (copy_ready == (copy_pending & (zero_overlap | (row_words != 2'd0))))
        else $error("framer copy_ready out of step with the copy state");
    end
  end

  // fill buffer grant
  // the grant is taken only after it was seen low once, since the sampled copy lags the
  // buffer control by a cycle after segment_done
  assign take_buffer = !holds_buffer & !grant_wait & grant_q;
  assign grant_dropped = grant_wait & !grant_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      holds_buffer <= 1'b0;
      grant_wait <= 1'b0;
    end else if (complete) begin
      holds_buffer <= 1'b0;
      grant_wait <= 1'b1;
    end else begin
      if (take_buffer) begin
        holds_buffer <= 1'b1;
      end
      if (grant_dropped) begin
        grant_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_buffer) begin
      target <= grant_buffer_q;
    end
  end

  // drain interlock and write arbitration
  // an overlap word that is present goes first, so the word select needs no interlock result
  assign drain_here = drain_busy_q & (drain_buffer_q == target);
  assign copy_allowed = never_read(copy_index) | !drain_here | (copy_index < drain_next_q);
  assign new_allowed = never_read(new_word) | !drain_here | (new_word < drain_next_q);
  assign out_room = !spare_valid;
  assign push_copy = holds_buffer & out_room & copy_ready & copy_allowed;
  assign push_new = holds_buffer & out_room & !copy_ready & new_valid & new_allowed;
  assign push = push_copy | push_new;
  assign push_word = copy_ready ? copy_index : new_word;
  assign push_bank = copy_ready ? word_bank(copy_index) : new_bank;
  assign push_data = copy_ready ? copy_data : new_data;

  // fill write queue
  // The head drives the fill port straight from its flops, and the spare entry shifts into it.
  // The spare takes the candidate in every cycle that it is empty, so push moves only the valid
  // bits, and fill_accept reaches the head's load enable through one gate, because the bank of
  // each entry is taken at the push.
  assign fill_target = target;
  assign fill_soon = fill_valid | (holds_buffer & (copy_ready | new_valid));
  assign head_free = !fill_valid | fill_accept;

  // fill_macros is the valid bit decoded by target and bank, one flop for each macro of A and B
  assign next_bank = spare_valid ? spare_bank : push_bank;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_macros <= 8'd0;
      spare_valid <= 1'b0;
    end else if (restart) begin
      fill_valid <= 1'b0;
      fill_macros <= 8'd0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      fill_valid <= spare_valid | push;
      for (int m = 0; m < 8; m++) begin
        fill_macros[m] <= (spare_valid | push) & ({target[0], next_bank} == 3'(m));
      end
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | push;
    end
  end

  clock_gate u_head_gate (
    .clk         (gated_clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    fill_word <= spare_valid ? spare_word : push_word;
    fill_bank <= next_bank;
    fill_data <= spare_valid ? spare_data : push_data;
  end

  clock_gate u_spare_gate (
    .clk         (gated_clk),
    .enable      (!spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= push_word;
    spare_bank <= push_bank;
    spare_data <= push_data;
  end

  // segment hand-over
  assign complete = !waiting_sob & segment_full & !new_valid & copy_word[7] & !fill_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
      segment_discarded <= 1'b0;
    end else begin
      segment_done <= complete;
      segment_discarded <= restart & !waiting_sob & (beat_index != 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!activity || gate_open || port_wake)
        else $error("framer active with its clock gate closed");
      assert (!port_load || in_ready_raw)
        else $error("framer beat moved with the port gate closed");
      assert (!port_valid || gate_open || port_wake)
        else $error("framer skid entry loaded with the framer gate closed");
      assert (!take_even || (half_open && (gate_open || port_wake)))
        else $error("framer low half taken with its gate closed");
      assert (!take_odd || (!new_valid && (gate_open || port_wake)))
        else $error("framer word packed with its gate closed");
      assert (!(tail_load || read_in_flight || complete) || gate_open || port_wake)
        else $error("framer tail, overlap row or segment descriptor loaded with the framer gate closed");
      assert (!(head_free && (spare_valid || push)) || gate_open || port_wake)
        else $error("framer fill head loaded with its gate closed");
      assert (!(push && !head_free) || (!spare_valid && (gate_open || port_wake)))
        else $error("framer spare entry loaded with its gate closed");
    end
  end

  clock_gate u_segment_gate (
    .clk         (gated_clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_tag <= block_tag;
    segment_max <= zero_overlap ? new_maximum : new_maximum | overlap_maximum;
  end

endmodule
