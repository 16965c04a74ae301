package channelizer_pkg;

  // sizing
  localparam int BUTTERFLY_UNITS = 1;

  // scan chains, set from the flop count of the first synthesis
  localparam int SCAN_CHAINS = 10;

  // segment geometry
  localparam int SEGMENT_WORDS = 1024;
  localparam int OVERLAP_WORDS = 128;
  localparam int SUBBANDS = 14;
  localparam int SUBBAND_WORDS = 64;
  localparam int DISCARD_WORDS = 8;

  // buffer identifiers
  localparam logic [1:0] BUFFER_A = 2'd0;
  localparam logic [1:0] BUFFER_B = 2'd1;
  localparam logic [1:0] BUFFER_S = 2'd2;

  // bank of a buffer word: digit sum in base 4, modulo 4
  function automatic logic [1:0] word_bank(input logic [9:0] word);
    word_bank = word[1:0] + word[3:2] + word[5:4] + word[7:6] + word[9:8];
  endfunction

endpackage
