module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [15:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        command_load,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_write_data,
  input  logic        core_active,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic transfer;
  logic word_size;
  logic register_hit;
  logic correction_hit;
  logic mapped;
  logic accepted;

  // address phase
  assign transfer = hsel & htrans[1] & hready;
  assign word_size = hsize == 3'd2;

  // register map
  always_comb begin
    case (haddr[5:2])
      4'h0, 4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8: register_hit = haddr[15:6] == 10'd0;
      default: register_hit = 1'b0;
    endcase
  end

  assign correction_hit = haddr[15:14] == 2'b01 && haddr[13:11] != 3'b111;
  assign mapped = haddr[1:0] == 2'b00 && (register_hit || correction_hit);
  assign accepted = word_size & mapped & core_active;

  // bridge command
  // the reset term keeps a transfer that the master still drives in the first reset cycle off the held address
  assign command_load = hresetn & hreadyout & transfer & accepted;
  assign command_write = hwrite;
  assign command_address = haddr;
  assign command_write_data = hwdata;
  assign hrdata = response_read_data;

  // response: ready 10, waiting 00, error 01 then 11
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout && hresp) begin
      hreadyout <= 1'b1;
    end else if (!hreadyout) begin
      if (response_valid) begin
        hreadyout <= !response_error;
        hresp <= response_error;
      end
    end else if (transfer) begin
      hreadyout <= 1'b0;
      hresp <= !accepted;
    end else begin
      hresp <= 1'b0;
    end
  end

endmodule
