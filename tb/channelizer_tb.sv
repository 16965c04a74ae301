`timescale 1ns/1ps

module channelizer_tb;

  localparam int MAX_INPUT_BEATS = 32768;
  localparam int MAX_OUTPUT_BEATS = 32768;
  localparam int POSITIONS = 3584;
  localparam int SEGMENT_INPUT_BEATS = 1792;
  localparam int SEGMENT_OUTPUT_BEATS = 1568;
  localparam int SUBBAND_BEATS = 112;
  localparam real HCLK_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam real RUN_LIMIT_NS = 900000.0;
  localparam real IDLE_WINDOW_NS = 2100.0;
  localparam int MAX_REPORTED = 12;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PARAMETERS = 16'h0008;
  localparam logic [15:0] SEGMENTS = 16'h0010;
  localparam logic [15:0] INPUT_BEATS = 16'h0014;
  localparam logic [15:0] OUTPUT_BEATS = 16'h0018;
  localparam logic [15:0] DISCARDED = 16'h001C;
  localparam logic [15:0] SATURATIONS = 16'h0020;
  localparam logic [15:0] CORRECTION = 16'h4000;

  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  typedef struct packed {
    logic        error;
    logic        aborted;
    logic [31:0] data;
    logic        address_in_reset;
    logic [15:0] since_release;
    logic        reset_hit;
    logic        reset_hit_completing;
    logic [15:0] wait_cycles;
  } ahb_result_t;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_sob;
  logic [9:0]  in_tag;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [3:0]  out_subband;
  logic [4:0]  out_exponent;
  logic [9:0]  out_tag;
  logic        out_start;
  logic        hsel;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [15:0] haddr;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [channelizer_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [channelizer_pkg::SCAN_CHAINS-1:0] scan_out;

  channelizer dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_sob       (in_sob),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_subband  (out_subband),
    .out_exponent (out_exponent),
    .out_tag      (out_tag),
    .out_start    (out_start),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // single slave on the bus
  assign hready = hreadyout;

  // run options
  string test_name;
  string case_name;
  string case_root;
  int unsigned seed;
  real core_period;
  real hclk_phase;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = 0.69;
    void'($value$plusargs("period_ns=%f", core_period));
    hclk_phase = 0.11 + 0.23 * real'(seed % 7);
    core_clk = 1'b0;
    hclk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join
  end

  // random streams
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] test_random;
  logic [31:0] input_random;
  logic [31:0] output_random;

  function automatic int unsigned test_below(input int unsigned limit);
    test_random = xorshift(test_random);
    return test_random % limit;
  endfunction

  function automatic int unsigned input_below(input int unsigned limit);
    input_random = xorshift(input_random);
    return input_random % limit;
  endfunction

  function automatic int unsigned output_below(input int unsigned limit);
    output_random = xorshift(output_random);
    return output_random % limit;
  endfunction

  // failures
  int errors;
  bit finished;
  longint core_cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    end
    if (errors == 100) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("bench %s done at %0.1f ns, %0d core cycles", test_name, $realtime, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // case files
  logic [75:0] input_words [MAX_INPUT_BEATS];
  logic [83:0] expected_words [MAX_OUTPUT_BEATS];
  logic [32:0] correction_words [POSITIONS];
  logic [32:0] count_words [8];
  int input_count;
  int expected_count;
  logic [31:0] expected_input_beats;
  logic [31:0] expected_output_beats;
  logic [31:0] expected_segments;
  logic [31:0] expected_discarded;
  logic [31:0] expected_saturations;
  bit case_bypass;

  task automatic load_case(input string name);
    string directory;
    directory = {case_root, "/", name};
    for (int i = 0; i < MAX_INPUT_BEATS; i++) begin
      input_words[i] = {1'b1, 75'b0};
    end
    for (int i = 0; i < MAX_OUTPUT_BEATS; i++) begin
      expected_words[i] = {1'b0, 4'hf, 79'b0};
    end
    for (int i = 0; i < POSITIONS; i++) begin
      correction_words[i] = {1'b1, 32'b0};
    end
    for (int i = 0; i < 8; i++) begin
      count_words[i] = {1'b1, 32'b0};
    end
    $readmemh({directory, "/counts.hex"}, count_words);
    $readmemh({directory, "/input.hex"}, input_words);
    $readmemh({directory, "/expected.hex"}, expected_words);

    for (int i = 0; i < 6; i++) begin
      if (count_words[i][32]) begin
        fail($sformatf("case %s: counts.hex has no line %0d", name, i));
      end
    end
    input_count = 0;
    while (input_count < MAX_INPUT_BEATS && !input_words[input_count][75]) begin
      input_count++;
    end
    expected_count = 0;
    while (expected_count < MAX_OUTPUT_BEATS && expected_words[expected_count][82:79] != 4'hf) begin
      expected_count++;
    end
    if (input_count == 0 || input_count == MAX_INPUT_BEATS) begin
      fail($sformatf("case %s: input.hex holds %0d beats", name, input_count));
    end
    if (expected_count == MAX_OUTPUT_BEATS) begin
      fail($sformatf("case %s: expected.hex is too long", name));
    end
    expected_input_beats = count_words[0][31:0];
    expected_output_beats = count_words[1][31:0];
    expected_segments = count_words[2][31:0];
    expected_discarded = count_words[3][31:0];
    expected_saturations = count_words[4][31:0];
    case_bypass = count_words[5][0];
    if (expected_input_beats != input_count) begin
      fail($sformatf("case %s: counts.hex gives %0d input beats, input.hex holds %0d", name,
                     expected_input_beats, input_count));
    end
    if (expected_output_beats != expected_count) begin
      fail($sformatf("case %s: counts.hex gives %0d output beats, expected.hex holds %0d", name,
                     expected_output_beats, expected_count));
    end
    if (expected_count != expected_segments * SEGMENT_OUTPUT_BEATS) begin
      fail($sformatf("case %s: %0d output beats for %0d segments", name, expected_count,
                     expected_segments));
    end
    if (count_words[5][31:1] != 0) begin
      fail($sformatf("case %s: bypass flag %h", name, count_words[5][31:0]));
    end
    if (!case_bypass) begin
      $readmemh({directory, "/correction.hex"}, correction_words);
      for (int i = 0; i < POSITIONS; i++) begin
        if (correction_words[i][32]) begin
          fail($sformatf("case %s: correction.hex has no line %0d", name, i));
          break;
        end
      end
    end
    $display("case %s: %0d input beats, %0d output beats, %0d segments, bypass %0d", name,
             input_count, expected_count, expected_segments, case_bypass);
  endtask

  // core cycle count and watchdog
  longint last_progress_cycle;
  int ahb_completions;
  int watched_completions;
  bit watchdog_paused;

  // input source
  bit drive_enable;
  int drive_index;
  int drive_end;
  bit drive_strip_sob;
  bit drive_force_sob;
  int input_policy;
  int input_burst_left;
  int input_gap_left;
  bit input_moved;
  int beats_accepted;

  // output sink and scoreboard
  int output_policy;
  int output_run_left;
  bit output_run_ready;
  bit output_moved;
  int expect_index;
  int expect_end;
  int output_beats_seen;
  int mismatches;
  bit hold_pending;
  logic [83:0] held_beat;
  int core_resets;
  int held_reset_count;
  longint start_cycles [$];
  real start_times [$];
  int start_accepted [$];

  // reset and protocol checks
  bit reset_checks_armed;
  bit bus_checks_armed;
  bit fabric_reset_seen;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    input_moved = in_valid && in_ready;
    if (input_moved) begin
      beats_accepted++;
      drive_index++;
      last_progress_cycle = core_cycle;
    end

    output_moved = out_valid && out_ready;
    if (output_moved) begin
      last_progress_cycle = core_cycle;
      output_beats_seen++;
      check_output_beat();
    end

    if (reset_checks_armed) begin
      if (!core_rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b out_valid %b during core reset", in_ready, out_valid));
      end
      if (core_rst_n && $isunknown({in_ready, out_valid})) begin
        fail($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));
      end
      if (hold_pending && core_rst_n && held_reset_count == core_resets) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell before its beat moved");
        end else if ({out_start, out_subband, out_exponent, out_tag, out_data} !== held_beat) begin
          fail("output beat changed while out_ready was low");
        end
      end
      hold_pending = out_valid && !out_ready && core_rst_n;
      held_beat = {out_start, out_subband, out_exponent, out_tag, out_data};
      held_reset_count = core_resets;
    end

    if (ahb_completions != watched_completions) begin
      watched_completions = ahb_completions;
      last_progress_cycle = core_cycle;
    end
    if (watchdog_paused) begin
      last_progress_cycle = core_cycle;
    end
    if (!finished && core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (input %0d of %0d, output %0d of %0d)",
                     WATCHDOG_CYCLES, drive_index, drive_end, expect_index, expect_end));
      finish_run();
    end
  end

  // in_ready and out_valid come from registers, so they move only on a core clock edge or a reset
  real last_core_rise;

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
  end

  always @(in_ready or out_valid) begin
    if (reset_checks_armed && core_rst_n === 1'b1 && $realtime != last_core_rise) begin
      fail($sformatf("in_ready %b out_valid %b changed between clock edges", in_ready, out_valid));
    end
  end

  task automatic check_output_beat();
    logic [83:0] got;
    logic [83:0] want;
    int segment;
    int beat;
    string where;
    got = {out_start, out_subband, out_exponent, out_tag, out_data};
    if (!core_rst_n) begin
      fail("output beat moved during core reset");
    end
    if (expect_index >= expect_end) begin
      fail($sformatf("unexpected output beat %0d: start %b subband %0d exponent %0d tag %h data %h",
                     output_beats_seen - 1, out_start, out_subband, out_exponent, out_tag, out_data));
      return;
    end
    want = expected_words[expect_index];
    if (got !== want) begin
      mismatches++;
      segment = expect_index / SEGMENT_OUTPUT_BEATS;
      beat = expect_index % SEGMENT_OUTPUT_BEATS;
      where = $sformatf("output beat %0d (segment %0d, sub-band %0d, samples %0d and %0d)",
                        expect_index, segment, beat / SUBBAND_BEATS, 32 + 2 * (beat % SUBBAND_BEATS),
                        33 + 2 * (beat % SUBBAND_BEATS));
      fail({where, $sformatf(" expected start %b subband %0d exponent %0d tag %h data %h", want[83],
                             want[82:79], want[78:74], want[73:64], want[63:0]),
            $sformatf(", got start %b subband %0d exponent %0d tag %h data %h", got[83], got[82:79],
                      got[78:74], got[73:64], got[63:0])});
    end
    if (out_start) begin
      start_cycles.push_back(core_cycle);
      start_times.push_back($realtime);
      start_accepted.push_back(beats_accepted);
    end
    expect_index++;
  endtask

  // input pins change on the falling edge
  always @(negedge core_clk) begin
    if (!drive_enable) begin
      in_valid = 1'b0;
    end else if (!(in_valid && !input_moved)) begin
      in_valid = 1'b0;
      if (drive_index < drive_end) begin
        if (input_policy == 0) begin
          present_beat();
        end else if (input_gap_left > 0) begin
          input_gap_left--;
        end else begin
          present_beat();
          input_burst_left--;
          if (input_burst_left <= 0) begin
            choose_input_run();
          end
        end
      end
    end
    if (!in_valid) begin
      in_data = {input_below(32'hffffffff), input_below(32'hffffffff)};
      in_sob = input_below(2) == 0;
      in_tag = input_below(1024);
    end

    case (output_policy)
      0: out_ready = 1'b1;
      2: out_ready = 1'b0;
      default: begin
        if (output_run_left <= 0) begin
          output_run_ready = !output_run_ready;
          if (output_run_ready) begin
            output_run_left = 1 + output_below(80);
          end else if (output_below(24) == 0) begin
            output_run_left = 300 + output_below(2700);
          end else begin
            output_run_left = 1 + output_below(20);
          end
        end
        output_run_left--;
        out_ready = output_run_ready;
      end
    endcase
  end

  task automatic present_beat();
    in_valid = 1'b1;
    in_data = input_words[drive_index % input_count][63:0];
    in_tag = input_words[drive_index % input_count][73:64];
    in_sob = (input_words[drive_index % input_count][74] && !drive_strip_sob) || drive_force_sob;
  endtask

  // bursts with short gaps, now and then a long pause
  task automatic choose_input_run();
    if (input_below(3) == 0) begin
      input_burst_left = 200 + input_below(1800);
    end else begin
      input_burst_left = 1 + input_below(60);
    end
    if (input_below(30) == 0) begin
      input_gap_left = 200 + input_below(1500);
    end else begin
      input_gap_left = input_below(12);
    end
  endtask

  task automatic start_input(input int first, input int last, input int policy, input bit strip_sob);
    @(negedge core_clk);
    drive_index = first;
    drive_end = last;
    input_policy = policy;
    drive_strip_sob = strip_sob;
    input_burst_left = 0;
    input_gap_left = 0;
    if (policy != 0) begin
      choose_input_run();
    end
    drive_enable = 1'b1;
  endtask

  task automatic wait_input_done();
    wait (drive_index >= drive_end);
  endtask

  task automatic expect_block(input int first, input int last);
    expect_index = first;
    expect_end = last;
  endtask

  task automatic wait_output_done();
    wait (expect_index >= expect_end);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the reset pins must take in_ready and out_valid low at once
  always @(negedge core_rst_n) begin
    core_resets++;
    hold_pending = 1'b0;
    if (reset_checks_armed) begin
      #0.001;
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b out_valid %b just after core_rst_n fell", in_ready, out_valid));
      end
    end
  end

  // bus master
  logic [15:0] since_release;
  bit ahb_outstanding;
  bit ahb_reset_hit;
  bit ahb_reset_hit_completing;

  always @(posedge hclk) begin
    if (!core_rst_n) begin
      since_release <= 16'd0;
    end else if (since_release != 16'hffff) begin
      since_release <= since_release + 16'd1;
    end
  end

  always @(negedge core_rst_n) begin
    if (ahb_outstanding) begin
      ahb_reset_hit = 1'b1;
      ahb_reset_hit_completing = hreadyout === 1'b1 && hresp === 1'b0;
    end
  end

  logic [31:0] bus_random;

  task automatic bus_idle();
    bus_random = xorshift(bus_random);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = bus_random[0];
    hsize = bus_random[3:1];
    haddr = bus_random[31:16];
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit immediate, output ahb_result_t result);
    result = '0;
    if (!immediate) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    haddr = address;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result.aborted = 1'b1;
        @(negedge hclk);
        bus_idle();
        return;
      end
      if (hready === 1'b1) begin
        break;
      end
    end
    result.address_in_reset = !core_rst_n;
    result.since_release = core_rst_n ? since_release + 16'd1 : 16'd0;
    ahb_reset_hit = 1'b0;
    ahb_reset_hit_completing = 1'b0;
    ahb_outstanding = 1'b1;
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : xorshift(data ^ bus_random);
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result.aborted = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      result.wait_cycles++;
    end
    ahb_outstanding = 1'b0;
    ahb_completions++;
    result.error = hresp;
    result.data = hrdata;
    result.reset_hit = ahb_reset_hit;
    result.reset_hit_completing = ahb_reset_hit_completing;
    if (result.aborted) begin
      @(negedge hclk);
      bus_idle();
    end
  endtask

  // outcome allowed for a legal access by the timing of the core reset
  function automatic int reset_rule(input ahb_result_t result);
    if (result.address_in_reset) return ERROR;
    if (result.since_release <= 2) return ERROR;
    if (result.reset_hit) return EITHER;
    if (result.since_release <= 4) return EITHER;
    return OKAY;
  endfunction

  task automatic check_reset_rule(input ahb_result_t result, input string what);
    int allowed;
    allowed = reset_rule(result);
    if (result.aborted) begin
      fail({what, " was cut"});
    end else if ((allowed == OKAY && result.error) || (allowed == ERROR && !result.error)) begin
      fail($sformatf("%s got %s, expected %s (%0d hclk cycles after the core reset)", what,
                     outcome_name(result.error ? ERROR : OKAY), outcome_name(allowed),
                     result.since_release));
    end
  endtask

  function automatic string transfer_name(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string outcome_name(input int outcome);
    if (outcome == OKAY) return "OKAY";
    if (outcome == ERROR) return "ERROR";
    return "OKAY or ERROR";
  endfunction

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic [2:0] size, input int allowed, input bit immediate,
                        output ahb_result_t result);
    ahb_transfer(write, address, data, size, immediate, result);
    if (result.aborted) begin
      fail($sformatf("%s of %h cut by the fabric reset", transfer_name(write), address));
    end else if (result.error === 1'bx || (allowed == OKAY && result.error) ||
                 (allowed == ERROR && !result.error)) begin
      fail($sformatf("%s of %h (hsize %0d) answered %s, expected %s", transfer_name(write),
                     address, size, outcome_name(result.error ? ERROR : OKAY), outcome_name(allowed)));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    ahb_result_t result;
    access(1'b1, address, data, SIZE_WORD, OKAY, 1'b0, result);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    access(1'b0, address, 32'h0, SIZE_WORD, OKAY, 1'b0, result);
    data = result.data;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] mask,
                                input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value,
                     mask));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    ahb_result_t result;
    access(write, address, data, size, ERROR, 1'b0, result);
  endtask

  function automatic logic [15:0] correction_address(input int position);
    return CORRECTION + 16'(4 * position);
  endfunction

  // pipelined transfers: the next address phase rides on the current data phase
  localparam int BATCH_SIZE = 4096;
  logic [15:0] batch_address [BATCH_SIZE];
  logic [31:0] batch_data [BATCH_SIZE];
  logic        batch_write [BATCH_SIZE];
  logic [31:0] batch_read [BATCH_SIZE];
  logic        batch_error [BATCH_SIZE];

  task automatic ahb_batch(input int count);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = batch_write[0];
    hsize = SIZE_WORD;
    haddr = batch_address[0];
    forever begin
      @(posedge hclk);
      if (hready === 1'b1) begin
        break;
      end
    end
    for (int k = 0; k < count; k++) begin
      @(negedge hclk);
      hwdata = batch_write[k] ? batch_data[k] : 32'h0;
      if (k + 1 < count) begin
        hsel = 1'b1;
        htrans = TRANS_NONSEQ;
        hwrite = batch_write[k + 1];
        hsize = SIZE_WORD;
        haddr = batch_address[k + 1];
      end else begin
        bus_idle();
      end
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          fail("batch cut by the fabric reset");
          return;
        end
        if (hreadyout === 1'b1) begin
          break;
        end
      end
      ahb_completions++;
      batch_error[k] = hresp;
      batch_read[k] = hrdata;
      if (hresp !== 1'b0) begin
        fail($sformatf("batch %s of %h answered ERROR", transfer_name(batch_write[k]),
                       batch_address[k]));
      end
    end
  endtask

  // bus response rules of the slave
  bit monitor_data_phase;
  logic monitor_previous_ready;
  logic monitor_previous_error;

  always @(posedge hclk) begin
    if (!hresetn) begin
      monitor_data_phase = 1'b0;
      monitor_previous_ready = 1'b1;
      monitor_previous_error = 1'b0;
      if (reset_checks_armed) begin
        bus_checks_armed = 1'b1;
      end
    end else if (bus_checks_armed) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      end
      if (monitor_previous_error && !monitor_previous_ready && !(hreadyout && hresp)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (hreadyout && hresp && !(monitor_previous_error && !monitor_previous_ready)) begin
        fail("ERROR response without its first cycle");
      end
      if (!monitor_data_phase && (!hreadyout || hresp)) begin
        fail($sformatf("response hreadyout %b hresp %b with no transfer", hreadyout, hresp));
      end
      if (monitor_data_phase && hreadyout) begin
        monitor_data_phase = 1'b0;
      end
      if (hready && hsel && htrans[1]) begin
        monitor_data_phase = 1'b1;
      end
      monitor_previous_ready = hreadyout;
      monitor_previous_error = hresp;
    end
  end

  // register expectations
  logic [31:0] parameters_value;
  logic [31:0] correction_shadow [POSITIONS];

  task automatic check_parameters(output logic [31:0] value);
    read_register(PARAMETERS, value);
    if (value[3:0] != 4'(channelizer_pkg::BUTTERFLY_UNITS) || value[3:0] < 1 || value[3:0] > 3) begin
      fail($sformatf("PARAMETERS butterfly units %0d, package gives %0d", value[3:0],
                     channelizer_pkg::BUTTERFLY_UNITS));
    end
    if (value[7:4] != 4'd0 || value[15:8] != 8'd14) begin
      fail($sformatf("PARAMETERS reads %h", value));
    end
  endtask

  task automatic check_counters(input logic [31:0] input_beats, input logic [31:0] output_beats,
                                input logic [31:0] segments, input logic [31:0] discarded,
                                input logic [31:0] saturations, input string what);
    check_register(INPUT_BEATS, 32'hffffffff, input_beats, {what, " INPUT_BEATS"});
    check_register(OUTPUT_BEATS, 32'hffffffff, output_beats, {what, " OUTPUT_BEATS"});
    check_register(SEGMENTS, 32'hffffffff, segments, {what, " SEGMENTS"});
    check_register(DISCARDED, 32'hffffffff, discarded, {what, " DISCARDED"});
    check_register(SATURATIONS, 32'hffffffff, saturations, {what, " SATURATIONS"});
  endtask

  task automatic check_after_core_reset(input string what);
    check_register(CONTROL, 32'hffffffff, 32'h0, {what, " CONTROL"});
    check_register(STATUS, 32'hffffffff, 32'h3, {what, " STATUS"});
    check_counters(0, 0, 0, 0, 0, what);
  endtask

  // reset pins
  function automatic real edge_distance(input real moment, input real origin, input real spacing);
    real phase;
    phase = (moment - origin) / spacing;
    phase = phase - $floor(phase);
    return spacing * ((phase < 0.5) ? phase : 1.0 - phase);
  endfunction

  function automatic bit clear_of_edges(input real moment);
    return edge_distance(moment, 0.0, core_period / 2.0) > 0.012 &&
           edge_distance(moment, hclk_phase, HCLK_PERIOD / 2.0) > 0.012;
  endfunction

  // delay from now to a core reset whose fall and release both miss every clock edge
  function automatic real core_reset_delay(input real wanted);
    real delay;
    delay = wanted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (clear_of_edges($realtime + delay) &&
          clear_of_edges($realtime + delay + CORE_RESET_CYCLES * core_period)) begin
        break;
      end
      delay = delay + 0.007;
    end
    return delay;
  endfunction

  event core_reset_released;

  task automatic pulse_core_reset(input real delay);
    #(delay);
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
    -> core_reset_released;
  endtask

  // a pulse that misses every rising core_clk edge, at a random phase within one period
  task automatic short_core_reset(output real width);
    real offset;
    @(posedge core_clk);
    for (int attempt = 0; attempt < 40; attempt++) begin
      width = 0.04 + 0.001 * real'(test_below(250));
      offset = 0.03 + 0.001 * real'(test_below($rtoi(1000.0 * (core_period - width - 0.06))));
      if (clear_of_edges($realtime + offset) && clear_of_edges($realtime + offset + width)) begin
        break;
      end
    end
    #(offset);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    -> core_reset_released;
  endtask

  // hresetn changes on the falling edge of hclk and is sampled on the rising one
  task automatic assert_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    bus_idle();
    repeat (FABRIC_RESET_CYCLES - 1) @(negedge hclk);
  endtask

  task automatic release_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic reset_at_start();
    reset_checks_armed = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(1.3);
    core_rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (40) @(negedge core_clk);
    reset_checks_armed = 1'b1;
    #(0.1);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
  endtask

  // correction store load
  task automatic load_correction();
    for (int p = 0; p < POSITIONS; p++) begin
      batch_write[p] = 1'b1;
      batch_address[p] = correction_address(p);
      batch_data[p] = correction_words[p][31:0];
      correction_shadow[p] = correction_words[p][31:0];
    end
    ahb_batch(POSITIONS);
    for (int k = 0; k < 48; k++) begin
      int position;
      position = (k < 8) ? k * 511 : test_below(POSITIONS);
      batch_write[k] = 1'b0;
      batch_address[k] = correction_address(position);
      batch_data[k] = correction_shadow[position];
    end
    ahb_batch(48);
    for (int k = 0; k < 48; k++) begin
      if (batch_read[k] !== batch_data[k]) begin
        fail($sformatf("correction %h reads %h after the load, written %h", batch_address[k],
                       batch_read[k], batch_data[k]));
      end
    end
  endtask

  task automatic configure_case();
    if (!case_bypass) begin
      load_correction();
    end
    write_register(CONTROL, case_bypass ? 32'h3 : 32'h1);
    check_register(CONTROL, 32'hffffffff, case_bypass ? 32'h3 : 32'h1, "CONTROL after set-up");
  endtask

  task automatic check_case_counters(input logic [31:0] extra_input, input string what);
    check_counters(expected_input_beats + extra_input, expected_output_beats, expected_segments,
                   expected_discarded, expected_saturations, what);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_register(STATUS, status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.idle stayed 0", what));
  endtask

  // whole case at the given flow control
  task automatic run_case(input int in_policy, input int out_policy);
    configure_case();
    output_policy = out_policy;
    expect_block(0, expected_count);
    start_input(0, input_count, in_policy, 1'b0);
    wait_input_done();
    wait_output_done();
    output_policy = 0;
    wait_core_cycles(300);
    wait_idle("after the case");
    check_case_counters(0, "after the case");
  endtask

  task automatic test_workload();
    int segments;
    int first;
    int last;
    longint segment_cycles;
    real input_rate;
    real idle_start;
    real idle_end;
    logic [31:0] parameters;

    check_parameters(parameters);
    configure_case();
    output_policy = 0;
    expect_block(0, expected_count);
    start_input(0, input_count, 0, 1'b0);
    wait_input_done();
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the workload");

    // clocks run, nothing moves
    wait_core_cycles(200);
    idle_start = $realtime;
    watchdog_paused = 1'b1;
    #(IDLE_WINDOW_NS);
    @(posedge core_clk);
    watchdog_paused = 1'b0;
    idle_end = $realtime;
    check_case_counters(0, "after the workload");

    segments = start_cycles.size();
    if (segments != expected_segments || segments < 3) begin
      fail($sformatf("workload: %0d segment starts seen, %0d expected (3 at least)", segments,
                     expected_segments));
    end else begin
      first = (segments >= 4) ? 1 : 0;
      last = (segments >= 4) ? segments - 2 : segments - 1;
      segment_cycles = start_cycles[segments - 1] - start_cycles[segments - 2];
      input_rate = real'(start_accepted[last] - start_accepted[first]) /
                   real'(start_cycles[last] - start_cycles[first]);
      $display("FIGURE segment_cycles %0d", segment_cycles);
      $display("FIGURE butterfly_units %0d", parameters[3:0]);
      $display("FIGURE load_start_ns %0d", $rtoi(start_times[first]));
      $display("FIGURE load_end_ns %0d", $rtoi(start_times[last]));
      $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
      $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
      $display("FIGURE input_msps %0d", $rtoi(2000.0 * input_rate / core_period));
      $display("workload: %0.4f input beats per core cycle over segments %0d to %0d", input_rate, first,
               last);
      for (int s = 1; s < segments; s++) begin
        $display("workload: segment %0d started %0d core cycles after segment %0d", s,
                 start_cycles[s] - start_cycles[s - 1], s - 1);
      end
      if (segment_cycles * parameters[3:0] > 10400) begin
        fail($sformatf("segment_cycles %0d times butterfly_units %0d exceeds 10400", segment_cycles,
                       parameters[3:0]));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] parameters;
    logic [31:0] value;
    logic [15:0] address;
    int words [4];
    int order [16];
    int position;
    int swap;
    int temporary;
    int stops [5];
    int flood;
    ahb_result_t result;

    // reset values and read-only registers
    check_after_core_reset("after reset");
    check_parameters(parameters);
    foreach (words[i]) begin
      address = (i == 0) ? PARAMETERS : (i == 1) ? SEGMENTS : (i == 2) ? INPUT_BEATS : OUTPUT_BEATS;
      write_register(address, test_below(32'hffffffff) | 32'h0000ff01);
    end
    write_register(DISCARDED, 32'hffffffff);
    write_register(SATURATIONS, 32'h12345679);
    check_register(PARAMETERS, 32'hffffffff, parameters, "PARAMETERS after a write");
    check_counters(0, 0, 0, 0, 0, "after writes to read-only registers");

    // status
    write_register(STATUS, 32'hfffffffd);
    check_register(STATUS, 32'hffffffff, 32'h3, "STATUS after writing 0 to reset_seen");
    write_register(STATUS, 32'h2);
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS after clearing reset_seen");
    write_register(STATUS, 32'h2);
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS after a second clear");

    // control bits
    write_register(CONTROL, 32'hfffffffe);
    check_register(CONTROL, 32'hffffffff, 32'h2, "CONTROL after writing all bits but enable");
    write_register(CONTROL, 32'h0);
    check_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after writing 0");

    // transfer sizes other than a word
    correction_shadow[5] = 32'h0123cdef;
    write_register(correction_address(5), correction_shadow[5]);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, CONTROL, 32'h3, 3'(size));
        expect_error(1'b0, STATUS, 32'h0, 3'(size));
        expect_error(1'b1, correction_address(5), 32'h5a5a5a5a, 3'(size));
      end
    end
    check_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after writes of other sizes");
    check_register(correction_address(5), 32'hffffffff, correction_shadow[5],
                   "correction after writes of other sizes");

    // unmapped addresses
    foreach (order[i]) begin
      case (i)
        0: address = 16'h000c;
        1: address = 16'h0024;
        2: address = 16'h0028;
        3: address = 16'h003c;
        4: address = 16'h0100;
        5: address = 16'h2000;
        6: address = 16'h3ffc;
        7: address = 16'h7800;
        8: address = 16'h7ffc;
        9: address = 16'h8000;
        10: address = 16'h8004;
        11: address = 16'hc000;
        12: address = 16'hfffc;
        13: address = 16'h0040;
        14: address = 16'h1000;
        default: address = 16'h7804;
      endcase
      expect_error(1'b1, address, 32'h3, SIZE_WORD);
      expect_error(1'b0, address, 32'h0, SIZE_WORD);
    end
    check_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after writes to unmapped addresses");
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS after writes to unmapped addresses");

    // an idle transfer with hsel high is not a write
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_IDLE;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    haddr = CONTROL;
    hwdata = 32'h3;
    repeat (3) @(negedge hclk);
    bus_idle();
    hwdata = 32'h3;
    check_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after idle transfers");

    // correction store, every position of four words in random order
    words[0] = 0;
    words[1] = POSITIONS / 4 - 1;
    words[2] = 1 + test_below(POSITIONS / 4 - 2);
    words[3] = 1 + test_below(POSITIONS / 4 - 2);
    if (words[3] == words[2]) begin
      words[3] = (words[2] == 1) ? 2 : words[2] - 1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (order[i]) begin
        order[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        swap = test_below(i + 1);
        temporary = order[i];
        order[i] = order[swap];
        order[swap] = temporary;
      end
      foreach (order[i]) begin
        position = 4 * words[order[i] / 4] + order[i] % 4;
        correction_shadow[position] = test_below(32'hffffffff);
        if (pass == 0) begin
          write_register(correction_address(position), correction_shadow[position]);
        end else begin
          batch_write[i] = 1'b1;
          batch_address[i] = correction_address(position);
          batch_data[i] = correction_shadow[position];
        end
      end
      if (pass == 1) begin
        ahb_batch(16);
      end
      for (int i = 15; i > 0; i--) begin
        swap = test_below(i + 1);
        temporary = order[i];
        order[i] = order[swap];
        order[swap] = temporary;
      end
      foreach (order[i]) begin
        position = 4 * words[order[i] / 4] + order[i] % 4;
        if (pass == 0) begin
          check_register(correction_address(position), 32'hffffffff, correction_shadow[position],
                         "correction readback");
        end else begin
          batch_write[i] = 1'b0;
          batch_address[i] = correction_address(position);
          batch_data[i] = correction_shadow[position];
        end
      end
      if (pass == 1) begin
        ahb_batch(16);
        foreach (order[i]) begin
          if (batch_read[i] !== batch_data[i]) begin
            fail($sformatf("correction %h reads %h in a pipelined readback, written %h",
                           batch_address[i], batch_read[i], batch_data[i]));
          end
        end
      end
    end

    // a read right behind a write returns the new value
    position = 4 * words[2] + 1;
    correction_shadow[position] = test_below(32'hffffffff);
    batch_write[0] = 1'b1;
    batch_address[0] = correction_address(position);
    batch_data[0] = correction_shadow[position];
    batch_write[1] = 1'b0;
    batch_address[1] = correction_address(position);
    batch_write[2] = 1'b1;
    batch_address[2] = CONTROL;
    batch_data[2] = 32'h2;
    batch_write[3] = 1'b0;
    batch_address[3] = CONTROL;
    batch_write[4] = 1'b1;
    batch_address[4] = CONTROL;
    batch_data[4] = 32'h0;
    batch_write[5] = 1'b0;
    batch_address[5] = CONTROL;
    ahb_batch(6);
    if (batch_read[1] !== correction_shadow[position]) begin
      fail($sformatf("correction read behind its write gives %h, written %h", batch_read[1],
                     correction_shadow[position]));
    end
    if (batch_read[3] !== 32'h2 || batch_read[5] !== 32'h0) begin
      fail($sformatf("CONTROL read behind its write gives %h and %h, written 2 and 0", batch_read[3],
                     batch_read[5]));
    end

    // correction access while enabled
    write_register(CONTROL, 32'h1);
    position = 4 * words[3] + 2;
    expect_error(1'b1, correction_address(position), ~correction_shadow[position], SIZE_WORD);
    expect_error(1'b0, correction_address(position), 32'h0, SIZE_WORD);
    write_register(CONTROL, 32'h0);
    check_register(correction_address(position), 32'hffffffff, correction_shadow[position],
                   "correction after a write while enabled");

    // correction access while a segment waits in the drain
    output_policy = 2;
    write_register(CONTROL, 32'h3);
    expect_block(0, SEGMENT_OUTPUT_BEATS);
    start_input(0, SEGMENT_INPUT_BEATS, 0, 1'b0);
    wait_input_done();
    wait (out_valid === 1'b1);
    check_register(STATUS, 32'h1, 32'h0, "STATUS.idle while the drain holds a segment");
    write_register(CONTROL, 32'h2);
    position = 4 * words[1] + 3;
    expect_error(1'b1, correction_address(position), ~correction_shadow[position], SIZE_WORD);
    expect_error(1'b0, correction_address(position), 32'h0, SIZE_WORD);
    check_register(STATUS, 32'h1, 32'h0, "STATUS.idle after the refused accesses");
    output_policy = 0;
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the segment");
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS after the segment");
    check_register(correction_address(position), 32'hffffffff, correction_shadow[position],
                   "correction after a write while not idle");
    check_counters(SEGMENT_INPUT_BEATS, SEGMENT_OUTPUT_BEATS, 1, 0, 0, "after one segment");
    check_register(CONTROL, 32'hffffffff, 32'h2, "CONTROL after the segment");
    foreach (words[i]) begin
      for (int e = 0; e < 4; e++) begin
        check_register(correction_address(4 * words[i] + e), 32'hffffffff,
                       correction_shadow[4 * words[i] + e], "correction after the segment");
      end
    end

    // counter carries out of bits 3 and 15
    // Every beat carries in_sob, so each one discards the segment of one beat before it, except
    // the first, which follows a segment boundary. INPUT_BEATS and then DISCARDED pass 0xffff.
    stops[0] = 65535 - SEGMENT_INPUT_BEATS;
    stops[1] = 1;
    stops[2] = SEGMENT_INPUT_BEATS;
    stops[3] = 1;
    stops[4] = 17;
    write_register(CONTROL, 32'h3);
    expect_block(0, 0);
    flood = 0;
    foreach (stops[i]) begin
      drive_force_sob = 1'b1;
      start_input(0, stops[i], 0, 1'b0);
      wait_input_done();
      flood = flood + stops[i];
      wait_core_cycles(20);
      check_counters(SEGMENT_INPUT_BEATS + flood, SEGMENT_OUTPUT_BEATS, 1, flood - 1, 0,
                     $sformatf("after %0d beats with in_sob", flood));
    end
    drive_force_sob = 1'b0;
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS after the beats with in_sob");
    $display("registers: %0d beats with in_sob, INPUT_BEATS %h, DISCARDED %h", flood,
             SEGMENT_INPUT_BEATS + flood, flood - 1);
  endtask

  task automatic test_core_reset();
    int interrupted_at;
    int dropped;
    bit release_access_done;
    ahb_result_t during;
    ahb_result_t after;

    configure_case();
    output_policy = 0;
    expect_block(0, expected_count);

    // one segment and a half at full rate, the rest slowly once output flows
    start_input(0, SEGMENT_INPUT_BEATS + SEGMENT_INPUT_BEATS / 2, 0, 1'b0);
    wait_input_done();
    wait (expect_index >= 400);
    start_input(drive_index, input_count, 1, 1'b0);
    wait (drive_index >= SEGMENT_INPUT_BEATS + SEGMENT_INPUT_BEATS / 2 + 40 && expect_index >= 500);
    if (drive_index >= input_count) begin
      fail("core_reset: the input ran out before the reset");
    end

    // reset in mid-traffic, an access during it and one right after it
    @(negedge core_clk);
    release_access_done = 1'b0;
    fork
      pulse_core_reset(core_reset_delay(0.1));
      begin
        @(negedge core_rst_n);
        expect_end = expect_index;
        interrupted_at = drive_index;
        access(1'b0, CONTROL, 32'h0, SIZE_WORD, ERROR, 1'b0, during);
        if (core_rst_n === 1'b0) begin
          @(core_reset_released);
          #0.002;
          access(1'b1, CONTROL, 32'h3, SIZE_WORD, ERROR, 1'b1, after);
          release_access_done = 1'b1;
          if (after.since_release != 1) begin
            fail($sformatf("core_reset: access after release sampled %0d hclk cycles after it",
                           after.since_release));
          end
        end
      end
    join
    wait (release_access_done || core_rst_n);
    if (!release_access_done) begin
      $display("core_reset: the access during reset ended after the release; repeated below");
    end
    $display("core_reset: reset at input beat %0d, output beat %0d", interrupted_at, expect_index);
    repeat (8) @(negedge hclk);
    check_after_core_reset("after the core reset");

    // the rest of the block and one more segment without in_sob are dropped
    dropped = input_count - drive_index + SEGMENT_INPUT_BEATS;
    write_register(CONTROL, case_bypass ? 32'h3 : 32'h1);
    drive_end = input_count;
    drive_strip_sob = 1'b1;
    wait_input_done();
    start_input(1, 1 + SEGMENT_INPUT_BEATS, 0, 1'b1);
    wait_input_done();
    wait_core_cycles(100);
    check_register(STATUS, 32'hffffffff, 32'h3, "STATUS after beats without in_sob");
    check_counters(dropped, 0, 0, 0, 0, "after beats without in_sob");

    // a new block
    expect_block(0, expected_count);
    start_input(0, input_count, 0, 1'b0);
    wait_input_done();
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the new block");
    check_case_counters(dropped, "after the new block");

    if (!release_access_done) begin
      @(negedge core_clk);
      fork
        pulse_core_reset(core_reset_delay(0.1));
        begin
          @(core_reset_released);
          #0.002;
          access(1'b1, CONTROL, 32'h3, SIZE_WORD, ERROR, 1'b1, after);
          if (after.since_release != 1) begin
            fail("core_reset: access after the second release was late");
          end
        end
      join
      repeat (8) @(negedge hclk);
      check_after_core_reset("after the quiet core reset");
    end

    // the synchronized reset spans a core_clk edge even when the pin pulse misses every edge
    for (int pulse = 0; pulse < 4; pulse++) begin
      real width;
      write_register(CONTROL, case_bypass ? 32'h3 : 32'h1);
      output_policy = (pulse == 1) ? 2 : 0;
      expect_block(0, 0);
      if (pulse < 2) begin
        start_input(0, (pulse == 0) ? 700 : SEGMENT_INPUT_BEATS, 0, 1'b0);
        wait_input_done();
      end
      if (pulse == 1) begin
        wait (out_valid === 1'b1);
      end
      wait_core_cycles(test_below(40));
      short_core_reset(width);
      $display("core_reset: core reset of %0.3f ns at %0.3f ns", width, $realtime - width);
      output_policy = 0;
      wait_core_cycles(100);
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b out_valid %b after a core reset of %0.3f ns", in_ready, out_valid,
                       width));
      end
      repeat (8) @(negedge hclk);
      check_after_core_reset($sformatf("after a core reset of %0.3f ns", width));
    end

    // a whole block after the short resets
    configure_case();
    expect_block(0, expected_count);
    start_input(0, input_count, 0, 1'b0);
    wait_input_done();
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the short core resets");
    check_case_counters(0, "after the short core resets");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] parameters;
    ahb_result_t cut;
    ahb_result_t first;

    check_parameters(parameters);
    if (!case_bypass) begin
      load_correction();
    end

    // a write cut by the reset leaves the old or the new value
    fork
      ahb_transfer(1'b1, CONTROL, case_bypass ? 32'h3 : 32'h1, SIZE_WORD, 1'b0, cut);
      begin
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, CONTROL, 32'h0, SIZE_WORD, 1'b1, first);
      end
    join
    if (!cut.aborted) begin
      fail("fabric_reset: the write was not cut");
    end
    if (first.aborted || first.error) begin
      fail("fabric_reset: the read in the first cycle after the reset did not get OKAY");
    end else if (first.data !== 32'h0 && first.data !== (case_bypass ? 32'h3 : 32'h1)) begin
      fail($sformatf("fabric_reset: CONTROL reads %h after a cut write", first.data));
    end
    check_register(CONTROL, 32'hffffffff, first.data, "CONTROL read again after the cut write");
    write_register(CONTROL, case_bypass ? 32'h3 : 32'h1);

    output_policy = 0;
    expect_block(0, expected_count);
    start_input(0, input_count, 0, 1'b0);

    // during the fill, with a read in flight; a write in the first cycle after it
    wait (drive_index >= SEGMENT_INPUT_BEATS + 300);
    fork
      ahb_transfer(1'b0, INPUT_BEATS, 32'h0, SIZE_WORD, 1'b0, cut);
      begin
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b1, STATUS, 32'h2, SIZE_WORD, 1'b1, first);
      end
    join
    if (first.aborted || first.error) begin
      fail("fabric_reset: the write in the first cycle after the reset did not get OKAY");
    end
    check_register(STATUS, 32'h2, 32'h0, "STATUS.reset_seen after the write behind the reset");
    check_register(CONTROL, 32'hffffffff, case_bypass ? 32'h3 : 32'h1, "CONTROL after the reset");

    // during the drain, with the bus quiet; a read in the first cycle after it
    wait (expect_index >= 700);
    assert_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, PARAMETERS, 32'h0, SIZE_WORD, 1'b1, first);
    if (first.aborted || first.error || first.data !== parameters) begin
      fail($sformatf("fabric_reset: PARAMETERS in the first cycle after the reset gives %h (%s)",
                     first.data, outcome_name(first.error ? ERROR : OKAY)));
    end

    wait_input_done();
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the case");
    check_case_counters(0, "after the case");
    check_register(STATUS, 32'hffffffff, 32'h1, "STATUS at the end");
  endtask

  task automatic test_both_resets();
    real core_delay;
    int fabric_offset;
    int phase;
    int threshold;
    ahb_result_t first;
    ahb_result_t during;

    configure_case();
    output_policy = 0;
    expect_block(0, expected_count);
    start_input(0, input_count, 1, 1'b0);
    phase = test_below(3);
    threshold = (phase == 0) ? 600 + test_below(1000) :
                (phase == 1) ? SEGMENT_INPUT_BEATS + 100 + test_below(1200) : 10 + test_below(1400);
    if (phase < 2) begin
      wait (drive_index >= threshold);
    end else begin
      wait (expect_index >= threshold);
    end

    // both resets at their minimum lengths, with an access in flight
    @(negedge hclk);
    core_delay = core_reset_delay(0.05 + 0.001 * real'(test_below(3900)));
    fabric_offset = test_below(3);
    $display("both_resets: core reset after %0.3f ns, fabric reset at hclk %0d", core_delay,
             fabric_offset);
    fork
      ahb_transfer(1'b0, SEGMENTS, 32'h0, SIZE_WORD, 1'b1, during);
      pulse_core_reset(core_delay);
      begin
        @(negedge core_rst_n);
        drive_enable = 1'b0;
        expect_end = expect_index;
      end
      begin
        repeat (fabric_offset) @(negedge hclk);
        hresetn = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, STATUS, 32'h0, SIZE_WORD, 1'b1, first);
        check_reset_rule(first, "both_resets: access in the first cycle after the fabric reset");
      end
    join
    if (!during.aborted) begin
      check_reset_rule(during, "both_resets: access in flight at the resets");
    end
    wait (core_rst_n === 1'b1);
    repeat (8) @(negedge hclk);
    check_after_core_reset("after both resets");

    // normal traffic
    configure_case();
    expect_block(0, expected_count);
    start_input(0, input_count, 0, 1'b0);
    wait_input_done();
    wait_output_done();
    wait_core_cycles(300);
    wait_idle("after the block");
    check_case_counters(0, "after the block");
  endtask

  // one transfer with a reset asserted at hclk cycle offset of it
  task automatic reset_in_transfer(input bit core, input bit write, input int offset,
                                   input int position, output ahb_result_t result,
                                   output ahb_result_t first);
    logic [31:0] new_value;
    real fall;
    new_value = write ? ~correction_shadow[position] ^ test_below(256) : 32'h0;
    first = '0;
    fork
      ahb_transfer(write, correction_address(position), new_value, SIZE_WORD, 1'b0, result);
      begin
        @(negedge hclk);
        if (core) begin
          if (offset == 0) begin
            fall = 0.02 + 0.001 * real'(test_below(900));
          end else begin
            repeat (offset) @(posedge hclk);
            fall = 0.05 + 0.001 * real'(test_below(1900));
          end
          pulse_core_reset(core_reset_delay(fall));
          #0.002;
          if (!ahb_outstanding) begin
            access(1'b0, PARAMETERS, 32'h0, SIZE_WORD, ERROR, 1'b1, first);
          end
        end else begin
          repeat (offset) @(negedge hclk);
          hresetn = 1'b0;
          repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
          hresetn = 1'b1;
          ahb_transfer(1'b0, write ? correction_address(position) : PARAMETERS, 32'h0, SIZE_WORD, 1'b1,
                       first);
        end
      end
    join
    result.data = write ? new_value : result.data;
  endtask

  task automatic test_bridge_resets();
    logic [31:0] parameters;
    logic [31:0] value;
    logic [31:0] old_value;
    ahb_result_t result;
    ahb_result_t first;
    int length [2];
    int position;
    int outcome;
    int allowed;
    string note;

    check_parameters(parameters);
    write_register(CONTROL, 32'h0);
    for (int p = 0; p < 64; p++) begin
      position = 4 * (p * 13 % (POSITIONS / 4)) + p % 4;
      correction_shadow[position] = test_below(32'hffffffff);
    end

    // transfer lengths without a reset
    for (int write = 0; write < 2; write++) begin
      position = 4 * 100 + write;
      correction_shadow[position] = test_below(32'hffffffff);
      for (int e = 0; e < 4; e++) begin
        write_register(correction_address(4 * 100 + e), correction_shadow[4 * 100 + e]);
      end
      access(write[0], correction_address(position), correction_shadow[position], SIZE_WORD, OKAY,
             1'b0, result);
      length[write] = result.wait_cycles + 1;
      $display("bridge_resets: %s transfer takes %0d hclk cycles", transfer_name(write),
               length[write]);
    end

    for (int core = 0; core < 2; core++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= length[write] + 2; offset++) begin
          position = (7 + 37 * (offset + 16 * write + 32 * core)) % (POSITIONS / 4);
          position = 4 * position + test_below(4);
          for (int e = 0; e < 4; e++) begin
            correction_shadow[position - position % 4 + e] = test_below(32'hffffffff);
            write_register(correction_address(position - position % 4 + e),
                           correction_shadow[position - position % 4 + e]);
          end
          old_value = correction_shadow[position];
          reset_in_transfer(core[0], write[0], offset, position, result, first);

          // response of the transfer itself
          if (core) begin
            allowed = reset_rule(result);
            if (result.aborted) begin
              fail($sformatf("bridge_resets: core reset at %0d aborted the transfer", offset));
            end else if ((allowed == OKAY && result.error) || (allowed == ERROR && !result.error)) begin
              fail($sformatf("bridge_resets: core reset at cycle %0d of a %s got %s, expected %s",
                             offset, transfer_name(write), outcome_name(result.error ? ERROR : OKAY),
                             outcome_name(allowed)));
            end
            if (!write && !result.error && result.data !== old_value) begin
              fail($sformatf("bridge_resets: read with a core reset at %0d gives %h, holds %h", offset,
                             result.data, old_value));
            end
            wait (core_rst_n === 1'b1);
            repeat (8) @(negedge hclk);
            check_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after the core reset");
            check_register(STATUS, 32'hffffffff, 32'h3, "STATUS after the core reset");
          end else begin
            if (offset == 0 && !result.aborted) begin
              fail("bridge_resets: a fabric reset at the address phase did not cut the transfer");
            end
            if (result.aborted && offset > length[write]) begin
              fail($sformatf("bridge_resets: a fabric reset at %0d cut a finished transfer", offset));
            end
            if (!result.aborted && result.error) begin
              fail($sformatf("bridge_resets: %s with a fabric reset at %0d got ERROR",
                             transfer_name(write), offset));
            end
            if (first.aborted || first.error) begin
              fail($sformatf("bridge_resets: first access after a fabric reset at %0d got %s",
                             offset, first.aborted ? string'("cut") : string'("ERROR")));
            end else if (!write && first.data !== parameters) begin
              fail($sformatf("bridge_resets: PARAMETERS after a fabric reset at %0d reads %h", offset,
                             first.data));
            end
          end

          // value left by a write
          if (write) begin
            read_register(correction_address(position), value);
            if (core) begin
              // an access caught by the reset is done whole and answered OKAY, or not at all
              if (result.error && value !== old_value) begin
                fail($sformatf("bridge_resets: ERROR write at core reset offset %0d changed %h to %h",
                               offset, old_value, value));
              end else if (!result.error && value !== result.data) begin
                fail($sformatf("bridge_resets: OKAY write at core reset offset %0d left %h, wrote %h",
                               offset, value, result.data));
              end else if (result.address_in_reset && value !== old_value) begin
                fail($sformatf("bridge_resets: write during the core reset changed %h to %h", old_value,
                               value));
              end else if (value !== old_value && value !== result.data) begin
                fail($sformatf("bridge_resets: write at core reset offset %0d left %h, old %h new %h",
                               offset, value, old_value, result.data));
              end
            end else begin
              if (!first.aborted && !first.error && first.data !== value) begin
                fail($sformatf("bridge_resets: reads after a fabric reset at %0d give %h, %h", offset,
                               first.data, value));
              end
              if (result.aborted && offset == 0 && value !== old_value) begin
                fail($sformatf("bridge_resets: write cut at its address phase changed %h to %h",
                               old_value, value));
              end else if (!result.aborted && value !== result.data) begin
                fail($sformatf("bridge_resets: finished write left %h, wrote %h", value, result.data));
              end else if (value !== old_value && value !== result.data) begin
                fail($sformatf("bridge_resets: cut write at %0d left %h, old %h new %h", offset, value,
                               old_value, result.data));
              end
            end
            correction_shadow[position] = value;
          end

          note = result.aborted ? "cut" : outcome_name(result.error ? ERROR : OKAY);
          if (result.reset_hit_completing) begin
            note = {note, " in its last cycle"};
          end
          if (write) begin
            note = {note, (value === old_value) ? ", old value" : ", new value"};
          end
          $display("bridge_resets: %s reset at cycle %0d of a %s: %s",
                   core ? string'("core") : string'("fabric"), offset,
                   transfer_name(write), note);

          // the rest of the macro word is untouched
          for (int e = 0; e < 4; e++) begin
            if (position - position % 4 + e != position) begin
              check_register(correction_address(position - position % 4 + e), 32'hffffffff,
                             correction_shadow[position - position % 4 + e],
                             $sformatf("neighbour after a %s reset at %0d",
                                       core ? string'("core") : string'("fabric"), offset));
            end
          end
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    finished = 1'b0;
    core_cycle = 0;
    last_progress_cycle = 0;
    ahb_completions = 0;
    watched_completions = 0;
    watchdog_paused = 1'b0;
    drive_enable = 1'b0;
    drive_index = 0;
    drive_end = 0;
    drive_strip_sob = 1'b0;
    drive_force_sob = 1'b0;
    input_policy = 0;
    input_burst_left = 0;
    input_gap_left = 0;
    input_moved = 1'b0;
    beats_accepted = 0;
    output_policy = 2;
    output_run_left = 0;
    output_run_ready = 1'b0;
    output_moved = 1'b0;
    expect_index = 0;
    expect_end = 0;
    output_beats_seen = 0;
    mismatches = 0;
    hold_pending = 1'b0;
    held_beat = '0;
    core_resets = 0;
    held_reset_count = 0;
    reset_checks_armed = 1'b0;
    bus_checks_armed = 1'b0;
    since_release = 16'd0;
    ahb_outstanding = 1'b0;
    ahb_reset_hit = 1'b0;
    ahb_reset_hit_completing = 1'b0;
    monitor_data_phase = 1'b0;
    monitor_previous_ready = 1'b1;
    monitor_previous_error = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_sob = 1'b0;
    in_tag = '0;
    out_ready = 1'b0;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "registers" || test_name == "core_reset" || test_name == "fabric_reset" ||
          test_name == "both_resets" || test_name == "bridge_resets") begin
        case_name = "short";
      end else begin
        case_name = test_name;
      end
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    test_random = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    input_random = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    output_random = 32'h2545f491 ^ (seed * 32'h27d4eb2f);
    bus_random = 32'h1b873593 ^ seed;
    if (test_random == 0) test_random = 1;
    if (input_random == 0) input_random = 1;
    if (output_random == 0) output_random = 1;
    if (bus_random == 0) bus_random = 1;
    bus_idle();

    $display("bench %s: case %s, seed %0d, core_clk %0.3f ns, hclk %0.1f ns", test_name, case_name,
             seed, core_period, HCLK_PERIOD);
    load_case(case_name);
    reset_at_start();

    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "stalls") begin
      run_case(1, 1);
    end else if (test_name == "blocks" || test_name == "fullscale" || test_name == "tones" ||
                 test_name == "leading" || test_name == "short") begin
      run_case(0, 0);
    end else if (test_name == "registers") begin
      test_registers();
    end else if (test_name == "core_reset") begin
      test_core_reset();
    end else if (test_name == "fabric_reset") begin
      test_fabric_reset();
    end else if (test_name == "both_resets") begin
      test_both_resets();
    end else if (test_name == "bridge_resets") begin
      test_bridge_resets();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (test_name == "fullscale" && expected_saturations != 0) begin
      fail($sformatf("fullscale: the case expects %0d saturations", expected_saturations));
    end
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

endmodule
