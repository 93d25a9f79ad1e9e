// ----------------------------------------------------------------------------
// hau_link_ram.sv  Link table, next slot of each context chain
// ----------------------------------------------------------------------------

module hau_link_ram (
  input  logic       clk,
  input  logic       enable,
  input  logic       write,
  input  logic [7:0] address,
  input  logic [7:0] write_data,
  output logic [7:0] read_data
);

  logic [31:0] macro_read_data;

  // Only bits 7:0 of the 32-bit row are used. The upper bits are written as
  // zero and left unread.
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[7:0];

endmodule
