module correction_store
  import channelizer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   engine_read,
  input  logic [31:0]  engine_row,
  output logic [511:0] engine_data,
  input  logic         access_valid,
  input  logic         access_wake,
  input  logic         access_write,
  input  logic [11:0]  access_position,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data
);

  logic              request_clk;
  logic              request_open;
  logic              access_lookup;
  logic              access_capture;
  logic              access_at_pins;
  logic              held_write;
  logic [1:0]        held_bank;
  logic [7:0]        held_row;
  logic [31:0]       held_data;
  logic [3:0][3:0]   merge_select;
  logic [3:0][3:0]   answer_select;
  logic [1:0][31:0]  column_answer;
  logic [1:0][31:0]  answer_word;
  logic [3:0][127:0] merged_word;
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0]        macro_read;
  logic [3:0][7:0]   macro_row;
  logic [3:0][127:0] macro_data;
  logic [3:0][127:0] read_word;
  logic [1:0]        read_open;
  logic [1:0]        answer_open;

  // access sequence: lookup, capture, then done with the write at the pins
  // The macros and these three flops take the ungated clock, as the segment macros do, so
  // that each memory is clocked from a tree net near its pins. ce_in is low when not accessed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_capture <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_lookup <= access_valid;
      access_capture <= access_lookup;
      access_done <= access_capture;
    end
  end

  // request registers
  // The gate opens only in the cycle after a correction request, and the bridge never sends
  // a request while an access is in flight, so the registers load on every open edge. A
  // refused request loads them too, and nothing reads them until the next access.
  always_ff @(posedge clk) begin
    request_open <= access_wake | !rst_n;
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_write <= access_write;
    held_bank <= word_bank(access_position[11:2]);
    held_row <= access_position[11:4];
    held_data <= access_write_data;
  end

  // one-hot selects, decoded with the request
  // The element select is kept once for each bank and the answer select once for each field,
  // so that no select flop drives more than 32 bits and no decode sits on the read or merge path.
  always_ff @(posedge request_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int element = 0; element < 4; element++) begin
        merge_select[bank][element] <= access_position[1:0] == 2'(element);
        answer_select[bank][element] <= word_bank(access_position[11:2]) == 2'(bank) && access_position[1:0] == 2'(element);
      end
    end
  end

  // macro pins
  // the reset cuts every enable, so a write lands only if the bridge sees the core out of reset at the same edge
  assign access_at_pins = access_lookup | (access_done & held_write);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      macro_enable[bank] = rst_n & (engine_read[bank] | (access_at_pins & held_bank == 2'(bank)));
      macro_write[bank] = access_done & held_write & held_bank == 2'(bank);
      macro_read[bank] = macro_enable[bank] & !macro_write[bank];
      macro_row[bank] = access_at_pins ? held_row : engine_row[8*bank +: 8];
    end
  end

  // read-modify-write
  // each macro merges into its own read word, so that no read word crosses to another bank's pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int element = 0; element < 4; element++) begin
        merged_word[bank][32*element +: 32] = merge_select[bank][element] ? held_data : read_word[bank][32*element +: 32];
      end
    end
  end

  // answer field of each macro column, taken from the macro outputs in the capture cycle
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      column_answer[column] = 32'd0;
      for (int bank = 2*column; bank < 2*column + 2; bank++) begin
        for (int element = 0; element < 4; element++) begin
          column_answer[column] = column_answer[column] | ({32{answer_select[bank][element]}} & macro_data[bank][32*element +: 32]);
        end
      end
    end
  end

  // column registers
  // Banks 0 and 1 stand in the west column and banks 2 and 3 in the east one. Each column
  // registers its own read words and its own answer field, so the read words serve only the
  // merge and the engine, and the bus read-back carries two 32-bit answers. Both answer
  // registers load at every capture, and the column without the addressed bank loads zero.
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic              read_clk;
    logic              answer_clk;
    logic [1:0][127:0] column_word;
    logic [31:0]       answer_register;

    always_ff @(posedge clk) begin
      read_open[column] <= (|macro_read[2*column +: 2]) | !rst_n;
      answer_open[column] <= access_lookup | !rst_n;
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_open[column]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer_open[column]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    // read register, loaded only in the cycle after a read of the column
    always_ff @(posedge read_clk) begin
      column_word <= macro_data[2*column +: 2];
    end

    always_ff @(posedge answer_clk) begin
      answer_register <= column_answer[column];
    end

    assign read_word[2*column +: 2] = column_word;
    assign answer_word[column] = answer_register;

    read_clock : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|macro_read[2*column +: 2]) |=> read_open[column])
      else $error("correction column %0d read with its read register gate closed", column);
  end

  assign engine_data = read_word;
  assign access_read_data = answer_word[0] | answer_word[1];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!access_valid || request_open)
        else $error("correction request registers loaded with their clock gate closed");
      assert (!access_capture || &answer_open)
        else $error("correction answer captured with its clock gate closed");
      assert (!(access_wake && (access_valid || access_lookup || access_capture || access_done)))
        else $error("correction request during an access");
    end
  end

  // macros
  sram_256x128 u_correction0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .row        (macro_row[0]),
    .write_data (merged_word[0]),
    .read_data  (macro_data[0])
  );

  sram_256x128 u_correction1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .row        (macro_row[1]),
    .write_data (merged_word[1]),
    .read_data  (macro_data[1])
  );

  sram_256x128 u_correction2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .row        (macro_row[2]),
    .write_data (merged_word[2]),
    .read_data  (macro_data[2])
  );

  sram_256x128 u_correction3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .row        (macro_row[3]),
    .write_data (merged_word[3]),
    .read_data  (macro_data[3])
  );

endmodule
