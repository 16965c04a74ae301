module channelizer (core_clk, core_rst_n, hclk, hresetn, haddr, hrdata, in_data, in_ready, in_valid, in_sob, out_data, out_ready,
  out_valid, scan_en, scan_in, scan_out, test_mode);
  input core_clk;
  input core_rst_n;
  input hclk;
  input hresetn;
  input [0:0] haddr;
  output [0:0] hrdata;
  input [0:0] in_data;
  output in_ready;
  input in_valid;
  input in_sob;
  output [0:0] out_data;
  input out_ready;
  output out_valid;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input test_mode;
endmodule
