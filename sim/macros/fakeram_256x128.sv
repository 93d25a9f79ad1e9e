// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Behavioural model, 256x128 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] rows [256];

  // Read data is registered and holds its value through writes and idle
  // cycles.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end else begin
        rd_out <= rows[addr_in];
      end
    end
  end

endmodule
