module channelizer
  import channelizer_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_data,
  input  logic                   in_sob,
  input  logic [9:0]             in_tag,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic [3:0]             out_subband,
  output logic [4:0]             out_exponent,
  output logic [9:0]             out_tag,
  output logic                   out_start,
  input  logic                   hsel,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [15:0]            haddr,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int UNITS = BUTTERFLY_UNITS;

  // core reset
  logic rst_n;

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // access reset
  // The correction store and the bridge's core half take the synchronized reset through two more
  // flops without a clear, so that its assertion reaches them at a clock edge too. A correction
  // write's macro enable and the bridge's answer then take the reset from one flop at one edge:
  // an access cut by the reset gets ERROR and writes nothing, and one that gets OKAY has written.
  // The copy releases two cycles after the core; the bridge's fabric side still takes the
  // synchronized reset itself, and a request needs more than two core cycles to cross to the core half.
  logic access_rst_n;

  bit_synchronizer u_access_reset (
    .clk (core_clk),
    .d   (rst_n),
    .q   (access_rst_n)
  );

  // port resets
  // the pin gates of in_ready and out_valid take a reset copy for each edge, to keep them off the
  // core reset tree. the copies release in the same or in adjacent cycles, and the framer and the
  // drain count a beat only with the gated pin value, so the skew cannot lose or add a beat
  logic input_rst_n;
  logic output_rst_n;

  reset_synchronizer u_input_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (input_rst_n)
  );

  reset_synchronizer u_output_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (output_rst_n)
  );

  // chains are stitched after the floorplan
  assign scan_out = '0;

  // registers and correction store
  logic        enable;
  logic        bypass;
  logic        idle;
  logic        beat_accepted;
  logic        beat_sent;
  logic        drain_done;
  logic        segment_discarded;
  logic [3:0]  saturation_events;
  logic        access_valid;
  logic        access_wake;
  logic        access_write;
  logic [11:0] access_position;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        command_load;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_write_data;
  logic        core_active;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_response;
  logic        reg_error;
  logic [31:0] reg_read_data;

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .haddr              (haddr),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .command_load       (command_load),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .core_active        (core_active),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  register_bridge u_register_bridge (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .command_load       (command_load),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .core_active        (core_active),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_clk           (core_clk),
    .core_rst_n_sync    (rst_n),
    .access_rst_n       (access_rst_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_response       (reg_response),
    .reg_error          (reg_error),
    .reg_read_data      (reg_read_data)
  );

  control_registers u_control_registers (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_response      (reg_response),
    .reg_error         (reg_error),
    .reg_read_data     (reg_read_data),
    .enable            (enable),
    .bypass            (bypass),
    .idle              (idle),
    .input_beat        (beat_accepted),
    .output_beat       (beat_sent),
    .segment_drained   (drain_done),
    .segment_discarded (segment_discarded),
    .saturation_events (saturation_events),
    .access_valid      (access_valid),
    .access_wake       (access_wake),
    .access_write      (access_write),
    .access_position   (access_position),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  logic [3:0]   correction_read;
  logic [31:0]  correction_row;
  logic [511:0] correction_data;

  correction_store u_correction_store (
    .clk               (core_clk),
    .rst_n             (access_rst_n),
    .scan_en           (scan_en),
    .engine_read       (correction_read),
    .engine_row        (correction_row),
    .engine_data       (correction_data),
    .access_valid      (access_valid),
    .access_wake       (access_wake),
    .access_write      (access_write),
    .access_position   (access_position),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // framer and buffer roles
  logic         in_ready_raw;
  logic         fill_granted;
  logic [1:0]   fill_buffer;
  logic         drain_busy;
  logic [1:0]   drain_buffer;
  logic [9:0]   drain_next_word;
  logic         fill_valid;
  logic         fill_soon;
  logic [1:0]   fill_target;
  logic [9:0]   fill_word;
  logic [1:0]   fill_bank;
  logic [7:0]   fill_macros;
  logic [127:0] fill_data;
  logic         fill_accept;
  logic         segment_done;
  logic [9:0]   segment_tag;
  logic [15:0]  segment_max;

  framer u_framer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .port_rst_n        (input_rst_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .in_valid          (in_valid),
    .in_sob            (in_sob),
    .in_tag            (in_tag),
    .in_data           (in_data),
    .in_ready_raw      (in_ready_raw),
    .fill_granted      (fill_granted),
    .fill_buffer       (fill_buffer),
    .drain_busy        (drain_busy),
    .drain_buffer      (drain_buffer),
    .drain_next_word   (drain_next_word),
    .fill_valid        (fill_valid),
    .fill_soon         (fill_soon),
    .fill_target       (fill_target),
    .fill_word         (fill_word),
    .fill_bank         (fill_bank),
    .fill_macros       (fill_macros),
    .fill_data         (fill_data),
    .fill_accept       (fill_accept),
    .segment_done      (segment_done),
    .segment_tag       (segment_tag),
    .segment_max       (segment_max),
    .beat_accepted     (beat_accepted),
    .segment_discarded (segment_discarded)
  );

  assign in_ready = in_ready_raw & input_rst_n;

  logic                  transform_start;
  logic [1:0]            transform_buffer;
  logic [15:0]           transform_max;
  logic                  transform_done;
  logic [5*SUBBANDS-1:0] transform_exponent;
  logic                  drain_start;
  logic                  drain_open;
  logic [1:0]            drain_start_buffer;
  logic [9:0]            drain_tag;
  logic [5*SUBBANDS-1:0] drain_exponent;

  buffer_control u_buffer_control (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .segment_done       (segment_done),
    .segment_tag        (segment_tag),
    .segment_max        (segment_max),
    .fill_granted       (fill_granted),
    .fill_buffer        (fill_buffer),
    .transform_start    (transform_start),
    .transform_buffer   (transform_buffer),
    .transform_max      (transform_max),
    .transform_done     (transform_done),
    .transform_exponent (transform_exponent),
    .drain_start        (drain_start),
    .drain_open         (drain_open),
    .drain_start_buffer (drain_start_buffer),
    .drain_tag          (drain_tag),
    .drain_exponent     (drain_exponent),
    .drain_done         (drain_done),
    .idle               (idle)
  );

  // output drain
  logic         drain_read_valid;
  logic [1:0]   drain_read_buffer;
  logic [9:0]   drain_read_word;
  logic [1:0]   drain_read_bank;
  logic [127:0] drain_read_data;
  logic         out_valid_raw;

  output_drain u_output_drain (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .port_rst_n         (output_rst_n),
    .scan_en            (scan_en),
    .drain_start        (drain_start),
    .drain_open         (drain_open),
    .drain_start_buffer (drain_start_buffer),
    .drain_tag          (drain_tag),
    .drain_exponent     (drain_exponent),
    .drain_done         (drain_done),
    .drain_busy         (drain_busy),
    .drain_buffer       (drain_buffer),
    .drain_next_word    (drain_next_word),
    .read_valid         (drain_read_valid),
    .read_buffer        (drain_read_buffer),
    .read_word          (drain_read_word),
    .read_bank          (drain_read_bank),
    .read_data          (drain_read_data),
    .out_valid_raw      (out_valid_raw),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_subband        (out_subband),
    .out_exponent       (out_exponent),
    .out_tag            (out_tag),
    .out_start          (out_start),
    .beat_sent          (beat_sent)
  );

  assign out_valid = out_valid_raw & output_rst_n;

  // transform engine
  logic                        engine_busy;
  logic [2:0]                  engine_buffers;
  logic [1:0]                  correction_rotation;
  logic                        read_valid;
  logic [1:0]                  read_buffer;
  logic [31:0]                 read_rows;
  logic [1:0]                  read_rotation;
  logic                        read_inverse;
  logic                        write_valid;
  logic [1:0]                  write_buffer;
  logic [31:0]                 write_rows;
  logic [3:0]                  write_enables;
  logic                        write_slot;
  logic [UNITS-1:0]            issue_valid;
  logic [UNITS-1:0]            issue_wake;
  logic [2*UNITS-1:0]          issue_element;
  logic [UNITS-1:0]            issue_old;
  logic [3*UNITS-1:0]          issue_shift;
  logic                        issue_inverse;
  logic [1:0]                  issue_weight_mode;
  logic [36*UNITS-1:0]         issue_angles;
  logic [4*UNITS-1:0]          issue_stored;
  logic [16*UNITS-1:0]         issue_subbands;
  logic [UNITS-1:0]            issue_slot;
  logic [2*UNITS-1:0]          issue_rotation;
  logic                        issue_transpose;
  logic                        maximum_clear;
  logic [15*SUBBANDS*UNITS-1:0] subband_maximum;
  logic [3*UNITS-1:0]          saturation_count;

  pass_sequencer #(
    .UNITS (UNITS)
  ) u_pass_sequencer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .transform_start     (transform_start),
    .transform_buffer    (transform_buffer),
    .transform_max       (transform_max),
    .bypass              (bypass),
    .transform_done      (transform_done),
    .transform_exponent  (transform_exponent),
    .saturation_events   (saturation_events),
    .busy                (engine_busy),
    .busy_buffers        (engine_buffers),
    .correction_read     (correction_read),
    .correction_row      (correction_row),
    .correction_rotation (correction_rotation),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_rows           (read_rows),
    .read_rotation       (read_rotation),
    .read_inverse        (read_inverse),
    .write_valid         (write_valid),
    .write_buffer        (write_buffer),
    .write_rows          (write_rows),
    .write_enables       (write_enables),
    .write_slot          (write_slot),
    .issue_valid         (issue_valid),
    .issue_wake          (issue_wake),
    .issue_element       (issue_element),
    .issue_old           (issue_old),
    .issue_shift         (issue_shift),
    .issue_inverse       (issue_inverse),
    .issue_weight_mode   (issue_weight_mode),
    .issue_angles        (issue_angles),
    .issue_stored        (issue_stored),
    .issue_subbands      (issue_subbands),
    .issue_slot          (issue_slot),
    .issue_rotation      (issue_rotation),
    .issue_transpose     (issue_transpose),
    .maximum_clear       (maximum_clear),
    .subband_maximum     (subband_maximum),
    .saturation_count    (saturation_count)
  );

  logic [511:0]         data_window_new;
  logic [511:0]         data_window_old;
  logic [511:0]         coefficient_window_new;
  logic [511:0]         coefficient_window_old;
  logic [UNITS-1:0]     result_valid;
  logic [UNITS-1:0]     result_slot;
  logic [16*UNITS-1:0]  result_enables;
  logic [32*UNITS-1:0]  result_legs;
  logic [128*UNITS-1:0] result_data;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    butterfly_unit u_butterfly_unit (
      .clk                    (core_clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .issue_valid            (issue_valid[u]),
      .issue_wake             (issue_wake[u]),
      .issue_element          (issue_element[2*u +: 2]),
      .issue_old              (issue_old[u]),
      .issue_shift            (issue_shift[3*u +: 3]),
      .issue_inverse          (issue_inverse),
      .issue_weight_mode      (issue_weight_mode),
      .issue_angles           (issue_angles[36*u +: 36]),
      .issue_stored           (issue_stored[4*u +: 4]),
      .issue_subbands         (issue_subbands[16*u +: 16]),
      .issue_slot             (issue_slot[u]),
      .issue_rotation         (issue_rotation[2*u +: 2]),
      .issue_transpose        (issue_transpose),
      .maximum_clear          (maximum_clear),
      .data_window_new        (data_window_new),
      .data_window_old        (data_window_old),
      .coefficient_window_new (coefficient_window_new),
      .coefficient_window_old (coefficient_window_old),
      .result_valid           (result_valid[u]),
      .result_slot            (result_slot[u]),
      .result_enables         (result_enables[16*u +: 16]),
      .result_legs            (result_legs[32*u +: 32]),
      .result_data            (result_data[128*u +: 128]),
      .subband_maximum        (subband_maximum[15*SUBBANDS*u +: 15*SUBBANDS]),
      .saturation_count       (saturation_count[3*u +: 3])
    );
  end

  bank_crossbar #(
    .UNITS (UNITS)
  ) u_bank_crossbar (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .engine_busy            (engine_busy),
    .engine_buffers         (engine_buffers),
    .engine_buffer          (transform_buffer),
    .fill_granted           (fill_granted),
    .fill_buffer            (fill_buffer),
    .drain_busy             (drain_busy),
    .drain_buffer           (drain_buffer),
    .fill_valid             (fill_valid),
    .fill_soon              (fill_soon),
    .fill_target            (fill_target),
    .fill_word              (fill_word),
    .fill_bank              (fill_bank),
    .fill_macros            (fill_macros),
    .fill_data              (fill_data),
    .fill_accept            (fill_accept),
    .drain_read_valid       (drain_read_valid),
    .drain_read_buffer      (drain_read_buffer),
    .drain_read_word        (drain_read_word),
    .drain_read_bank        (drain_read_bank),
    .drain_read_data        (drain_read_data),
    .engine_read_valid      (read_valid),
    .engine_read_buffer     (read_buffer),
    .engine_read_rows       (read_rows),
    .engine_read_rotation   (read_rotation),
    .engine_read_inverse    (read_inverse),
    .data_window_new        (data_window_new),
    .data_window_old        (data_window_old),
    .correction_read        (correction_read),
    .correction_rotation    (correction_rotation),
    .correction_data        (correction_data),
    .coefficient_window_new (coefficient_window_new),
    .coefficient_window_old (coefficient_window_old),
    .result_valid           (result_valid),
    .result_slot            (result_slot),
    .result_enables         (result_enables),
    .result_legs            (result_legs),
    .result_data            (result_data),
    .engine_write_valid     (write_valid),
    .engine_write_buffer    (write_buffer),
    .engine_write_rows      (write_rows),
    .engine_write_enables   (write_enables),
    .engine_write_slot      (write_slot)
  );

endmodule
