// ----------------------------------------------------------------------------
// hau_reset_sync.sv  Reset level synchronizer, active-high output
// ----------------------------------------------------------------------------

module hau_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic [2:0] stages;

  // The chain carries the reset itself, so it has no reset of its own. The
  // scan flops have no asynchronous reset, so the output asserts and releases
  // three edges after the input.
  always_ff @(posedge clk) begin
    stages[0] <= ~reset_n_in;
    stages[1] <= stages[0];
    stages[2] <= stages[1];
  end

  assign reset_out = stages[2];

endmodule
