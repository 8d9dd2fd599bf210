module sce_bank (
  input clk,
  input read_request,
  input [7:0] read_address,
  input write_request,
  input [7:0] write_address,
  input [127:0] write_data,
  output [127:0] read_data
);

  wire access = read_request | write_request;
  wire [7:0] address = write_request ? write_address : read_address;

  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_request),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(access)
  );

endmodule
