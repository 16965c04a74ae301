module pass_sequencer
  import channelizer_pkg::*;
#(
  parameter int UNITS = BUTTERFLY_UNITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          transform_start,
  input  logic [1:0]                    transform_buffer,
  input  logic [15:0]                   transform_max,
  input  logic                          bypass,
  output logic                          transform_done,
  output logic [5*SUBBANDS-1:0]         transform_exponent,
  output logic [3:0]                    saturation_events,
  output logic                          busy,
  output logic [2:0]                    busy_buffers,
  output logic [3:0]                    correction_read,
  output logic [31:0]                   correction_row,
  output logic [1:0]                    correction_rotation,
  output logic                          read_valid,
  output logic [1:0]                    read_buffer,
  output logic [31:0]                   read_rows,
  output logic [1:0]                    read_rotation,
  output logic                          read_inverse,
  output logic                          write_valid,
  output logic [1:0]                    write_buffer,
  output logic [31:0]                   write_rows,
  output logic [3:0]                    write_enables,
  output logic                          write_slot,
  output logic [UNITS-1:0]              issue_valid,
  output logic [UNITS-1:0]              issue_wake,
  output logic [2*UNITS-1:0]            issue_element,
  output logic [UNITS-1:0]              issue_old,
  output logic [3*UNITS-1:0]            issue_shift,
  output logic                          issue_inverse,
  output logic [1:0]                    issue_weight_mode,
  output logic [36*UNITS-1:0]           issue_angles,
  output logic [4*UNITS-1:0]            issue_stored,
  output logic [16*UNITS-1:0]           issue_subbands,
  output logic [UNITS-1:0]              issue_slot,
  output logic [2*UNITS-1:0]            issue_rotation,
  output logic                          issue_transpose,
  output logic                          maximum_clear,
  input  logic [15*SUBBANDS*UNITS-1:0]  subband_maximum,
  input  logic [3*UNITS-1:0]            saturation_count
);

  localparam logic [1:0] WEIGHT_TWIDDLE = 2'd0;
  localparam logic [1:0] WEIGHT_UNITY = 2'd1;
  localparam logic [1:0] WEIGHT_CORRECTION = 2'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd13;
  localparam logic [10:0] STEP = 11'(UNITS);

  typedef enum logic [1:0] {
    IDLE,
    CHOOSE,
    ISSUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] segment_buffer;
  logic [3:0] pass;
  logic [3:0] drain_count;
  logic       issue_first;
  logic       take_bypass;
  logic [14:0] first_maximum;
  logic [10:0] position [UNITS];
  logic [10:0] butterflies;
  logic       issue_last;
  logic       choice_first;
  logic       choice_forward;
  logic [4:0] growth;

  // pass properties
  logic       forward;
  logic [1:0] source_buffer;
  logic [1:0] target_buffer;

  assign forward = pass <= 4'd6;
  assign source_buffer = pass[0] ? segment_buffer : BUFFER_S;
  assign target_buffer = pass[0] ? BUFFER_S : segment_buffer;
  assign butterflies = forward ? 11'd1023 : 11'd895;
  assign issue_last = position[0] > butterflies - STEP;

  // pass sequence
  always_ff @(posedge clk) begin
    transform_done <= 1'b0;
    issue_first <= 1'b0;
    case (state)
      IDLE: begin
        if (transform_start) begin
          state <= CHOOSE;
          pass <= 4'd1;
          choice_first <= 1'b1;
          choice_forward <= 1'b1;
          growth <= 5'd3;
          segment_buffer <= transform_buffer;
          take_bypass <= bypass;
          first_maximum <= transform_max[14:0];
        end
      end
      CHOOSE: begin
        state <= ISSUE;
        issue_first <= 1'b1;
      end
      ISSUE: begin
        if (issue_last) begin
          state <= DRAIN;
          drain_count <= DRAIN_CYCLES - 4'd1;
        end
      end
      DRAIN: begin
        drain_count <= drain_count - 4'd1;
        if (drain_count == 4'd0) begin
          if (pass == 4'd10) begin
            state <= IDLE;
            transform_done <= 1'b1;
          end else begin
            state <= CHOOSE;
            pass <= pass + 4'd1;
            choice_first <= 1'b0;
            choice_forward <= pass < 4'd6;
            growth <= pass_growth(pass + 4'd1);
          end
        end
      end
      default: begin
        state <= IDLE;
      end
    endcase
    if (!rst_n) begin
      state <= IDLE;
      transform_done <= 1'b0;
      issue_first <= 1'b0;
    end
  end

  assign busy = state != IDLE;
  assign busy_buffers = {busy, busy & segment_buffer[0], busy & !segment_buffer[0]};

  // butterfly positions, UNITS consecutive butterflies a cycle
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (state == ISSUE) begin
        position[u] <= position[u] + STEP;
      end else begin
        position[u] <= 11'(u);
      end
    end
  end

  // block shift choice
  // The choice flags and the growth are flops set with the pass, and the bit lengths of the
  // candidate maxima are taken before the select, so the pass decode stays off the encoders.
  logic [14:0] unit_sum [SUBBANDS];
  logic [3:0]  first_length;
  logic [3:0]  sum_length [SUBBANDS];
  logic [3:0]  bit_length [SUBBANDS];
  logic [2:0]  shift [SUBBANDS];
  logic [2:0]  shift_choice [SUBBANDS];
  logic [4:0]  exponent [SUBBANDS];

  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      unit_sum[j] = 15'd0;
      for (int u = 0; u < UNITS; u++) begin
        unit_sum[j] = unit_sum[j] | subband_maximum[15*(SUBBANDS*u + j) +: 15];
      end
    end
    first_length = length(first_maximum);
    for (int j = 0; j < SUBBANDS; j++) begin
      sum_length[j] = length(unit_sum[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      for (int j = 0; j < SUBBANDS; j++) begin
        if (choice_first) begin
          bit_length[j] <= first_length;
        end else if (choice_forward) begin
          bit_length[j] <= sum_length[0];
        end else begin
          bit_length[j] <= sum_length[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      if (5'(bit_length[j]) + growth > 5'd15) begin
        shift_choice[j] = 3'(5'(bit_length[j]) + growth - 5'd15);
      end else begin
        shift_choice[j] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == CHOOSE) begin
      assert (choice_first == (pass == 4'd1) && choice_forward == forward && growth == pass_growth(pass))
        else $error("shift choice flags out of step with pass %0d", pass);
    end
  end

  function automatic logic [4:0] pass_growth(input logic [3:0] number);
    if (number == 4'd6) begin
      pass_growth = 5'd4;
    end else if (number == 4'd10) begin
      pass_growth = 5'd2;
    end else begin
      pass_growth = 5'd3;
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < SUBBANDS; j++) begin
      if (issue_first) begin
        shift[j] <= shift_choice[j];
        exponent[j] <= exponent[j] + 5'(shift_choice[j]);
      end
      if (state == IDLE && transform_start) begin
        exponent[j] <= 5'd0;
      end
    end
  end

  assign maximum_clear = issue_first;

  logic [2:0] subband_shift [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      subband_shift[j] = (j < SUBBANDS) ? shift[j % SUBBANDS] : 3'd0;
    end
  end

  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      transform_exponent[5*j +: 5] = exponent[j];
    end
  end

  function automatic logic [3:0] length(input logic [14:0] value);
    length = 4'd0;
    for (int n = 0; n < 15; n++) begin
      if (value[n]) begin
        length = 4'(n + 1);
      end
    end
  endfunction

  // group, element and twiddle angle of each unit
  logic             unit_valid [UNITS];
  logic [7:0]       unit_group [UNITS];
  logic [1:0]       unit_element [UNITS];
  logic             unit_old [UNITS];
  logic [11:0]      unit_angle [UNITS];
  logic             group_read;
  logic [7:0]       group_read_index;

  always_ff @(posedge clk) begin
    group_read <= 1'b0;
    group_read_index <= position[0][9:2];
    for (int u = 0; u < UNITS; u++) begin
      unit_valid[u] <= state == ISSUE && position[u] <= butterflies;
      unit_group[u] <= position[u][9:2];
      unit_element[u] <= position[u][1:0];
      unit_angle[u] <= angle_base(position[u][9:2], position[u][1:0]);
      unit_old[u] <= position[UNITS-1] <= butterflies && position[u][9:2] != position[UNITS-1][9:2];
      if (state == ISSUE && position[u] <= butterflies && position[u][1:0] == 2'd0) begin
        group_read <= 1'b1;
        group_read_index <= position[u][9:2];
      end
    end
    if (!rst_n) begin
      group_read <= 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        unit_valid[u] <= 1'b0;
      end
    end
  end

  // a unit issues or clears its maxima only in the cycle after these
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      issue_wake[u] = unit_valid[u] | (state == CHOOSE);
    end
  end

  // group read request
  logic [7:0] read_group;

  always_ff @(posedge clk) begin
    read_valid <= group_read;
    read_group <= group_read_index;
    read_buffer <= source_buffer;
    read_rotation <= digit_sum(group_read_index);
    read_inverse <= !forward;
    for (int b = 0; b < 4; b++) begin
      read_rows[8*b +: 8] <= read_row(group_read_index, 2'(b) - digit_sum(group_read_index));
    end
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
  end

  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    digit_sum = value[1:0] + value[3:2] + value[5:4] + value[7:6];
  endfunction

  function automatic logic [7:0] read_row(input logic [7:0] group, input logic [1:0] leg);
    if (forward) begin
      read_row = {leg, group[7:2]};
    end else begin
      read_row = {group[7:4], leg, group[3:2]};
    end
  endfunction

  // leg 1 angle, decoded a stage ahead of the leg 3 sum
  function automatic logic [11:0] angle_base(input logic [7:0] group, input logic [1:0] element);
    case (pass)
      4'd1: angle_base = {2'd0, group, element};
      4'd2: angle_base = {2'd0, group, 2'd0};
      4'd3: angle_base = {2'd0, group[7:2], 4'd0};
      4'd4: angle_base = {2'd0, group[7:4], 6'd0};
      4'd5: angle_base = {2'd0, group[7:6], 8'd0};
      4'd7: angle_base = {2'd0, group[3:0], element, 4'd0};
      4'd8: angle_base = {2'd0, group[3:0], 6'd0};
      4'd9: angle_base = {2'd0, group[3:2], 8'd0};
      default: angle_base = 12'd0;
    endcase
  endfunction

  // butterfly issue
  logic [3:0]  pass6_word [UNITS][4];
  logic [7:0]  issue_group [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 0; k < 4; k++) begin
        pass6_word[u][k] = {2'(k), unit_group[u][7:6]} - 4'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_inverse <= !forward;
    issue_transpose <= pass == 4'd1 || pass == 4'd7;
    if (pass == 4'd10 || (pass == 4'd6 && take_bypass)) begin
      issue_weight_mode <= WEIGHT_UNITY;
    end else if (pass == 4'd6) begin
      issue_weight_mode <= WEIGHT_CORRECTION;
    end else begin
      issue_weight_mode <= WEIGHT_TWIDDLE;
    end
    for (int u = 0; u < UNITS; u++) begin
      issue_valid[u] <= unit_valid[u];
      issue_group[u] <= unit_group[u];
      issue_element[2*u +: 2] <= unit_element[u];
      issue_old[u] <= unit_old[u];
      issue_slot[u] <= unit_group[u][0];
      issue_rotation[2*u +: 2] <= word_digit_sum(target_word(unit_group[u], 2'd0));
      issue_shift[3*u +: 3] <= forward ? shift[0] : subband_shift[unit_group[u][7:4]];
      issue_angles[36*u +: 12] <= unit_angle[u];
      issue_angles[36*u + 12 +: 12] <= unit_angle[u] << 1;
      issue_angles[36*u + 24 +: 12] <= unit_angle[u] + (unit_angle[u] << 1);
      for (int k = 0; k < 4; k++) begin
        case (pass)
          4'd6: begin
            issue_stored[4*u + k] <= pass6_word[u][k][3:1] != 3'b111;
            issue_subbands[16*u + 4*k +: 4] <= pass6_word[u][k];
          end
          4'd7, 4'd8, 4'd9: begin
            issue_stored[4*u + k] <= 1'b1;
            issue_subbands[16*u + 4*k +: 4] <= unit_group[u][7:4];
          end
          4'd10: begin
            issue_stored[4*u + k] <= k != 0 || unit_group[u][3];
            issue_subbands[16*u + 4*k +: 4] <= unit_group[u][7:4];
          end
          default: begin
            issue_stored[4*u + k] <= 1'b1;
            issue_subbands[16*u + 4*k +: 4] <= 4'd0;
          end
        endcase
      end
    end
    if (!rst_n) begin
      issue_valid <= '0;
    end
  end


  // target words of a group, with the pass 6 order and the pass 10 discard
  function automatic logic [9:0] target_word(input logic [7:0] group, input logic [1:0] leg);
    logic [9:0] offset;
    offset = {leg, group} - 10'd576;
    case (pass)
      4'd1, 4'd2: target_word = {group, leg};
      4'd3: target_word = {group[7:2], leg, group[1:0]};
      4'd4: target_word = {group[7:4], leg, group[3:0]};
      4'd5: target_word = {group[7:6], leg, group[5:0]};
      4'd6: target_word = offset ^ 10'd32;
      4'd7, 4'd8: target_word = {group, leg};
      4'd9: target_word = {group[7:2], leg, group[1:0]};
      default: target_word = {group[7:4], leg, group[3:0]};
    endcase
  endfunction

  function automatic logic target_stored(input logic [7:0] group, input logic [1:0] leg);
    logic [9:0] offset;
    offset = {leg, group} - 10'd576;
    case (pass)
      4'd6: target_stored = offset[9:7] != 3'b111;
      4'd10: target_stored = leg != 2'd0 || group[3];
      default: target_stored = 1'b1;
    endcase
  endfunction

  function automatic logic [1:0] word_digit_sum(input logic [9:0] word);
    word_digit_sum = word[1:0] + word[3:2] + word[5:4] + word[7:6] + word[9:8];
  endfunction

  // correction read, three cycles behind the group read
  logic       correction_valid [1:2];
  logic [7:0] correction_group;
  logic [9:0] correction_words [4];
  logic [3:0] correction_stored;

  always_ff @(posedge clk) begin
    correction_valid[1] <= read_valid && pass == 4'd6 && !take_bypass;
    correction_group <= read_group;
    correction_valid[2] <= correction_valid[1];
    for (int k = 0; k < 4; k++) begin
      correction_words[k] <= target_word(correction_group, 2'(k));
      correction_stored[k] <= target_stored(correction_group, 2'(k));
    end
    if (!rst_n) begin
      correction_valid[1] <= 1'b0;
      correction_valid[2] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    correction_rotation <= word_digit_sum(correction_words[0]);
    for (int b = 0; b < 4; b++) begin
      correction_read[b] <= correction_valid[2] && correction_stored[2'(b) - word_digit_sum(correction_words[0])];
      correction_row[8*b +: 8] <= correction_words[2'(b) - word_digit_sum(correction_words[0])][9:2];
    end
    if (!rst_n) begin
      correction_read <= 4'd0;
    end
  end

  // group writes, eleven cycles behind the last butterfly issue
  localparam int WRITE_DELAY = 9;

  logic       write_delay_valid [1:WRITE_DELAY];
  logic [7:0] write_delay_group [1:WRITE_DELAY];
  logic       target_valid;
  logic [7:0] target_group;
  logic [9:0] target_words [4];
  logic [3:0] target_words_stored;

  always_ff @(posedge clk) begin
    write_delay_valid[1] <= 1'b0;
    write_delay_group[1] <= 8'd0;
    for (int u = 0; u < UNITS; u++) begin
      if (issue_valid[u] && issue_element[2*u +: 2] == 2'd3) begin
        write_delay_valid[1] <= 1'b1;
        write_delay_group[1] <= issue_group[u];
      end
    end
    for (int n = 2; n <= WRITE_DELAY; n++) begin
      write_delay_valid[n] <= write_delay_valid[n-1];
      write_delay_group[n] <= write_delay_group[n-1];
    end
    if (!rst_n) begin
      for (int n = 1; n <= WRITE_DELAY; n++) begin
        write_delay_valid[n] <= 1'b0;
      end
    end
  end

  assign target_valid = write_delay_valid[WRITE_DELAY];
  assign target_group = write_delay_group[WRITE_DELAY];

  logic       target_stage_valid;
  logic       target_stage_slot;

  always_ff @(posedge clk) begin
    target_stage_valid <= target_valid;
    target_stage_slot <= target_group[0];
    for (int k = 0; k < 4; k++) begin
      target_words[k] <= target_word(target_group, 2'(k));
      target_words_stored[k] <= target_stored(target_group, 2'(k));
    end
    if (!rst_n) begin
      target_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    write_valid <= target_stage_valid;
    write_buffer <= target_buffer;
    write_slot <= target_stage_slot;
    for (int b = 0; b < 4; b++) begin
      write_enables[b] <= target_stage_valid && target_words_stored[2'(b) - word_digit_sum(target_words[0])];
      write_rows[8*b +: 8] <= target_words[2'(b) - word_digit_sum(target_words[0])][9:2];
    end
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_enables <= 4'd0;
    end
  end

  // saturation events of all units
  logic [3:0] saturation_sum;

  always_comb begin
    saturation_sum = 4'd0;
    for (int u = 0; u < UNITS; u++) begin
      saturation_sum = saturation_sum + 4'(saturation_count[3*u +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    saturation_events <= saturation_sum;
    if (!rst_n) begin
      saturation_events <= 4'd0;
    end
  end

endmodule
