// ----------------------------------------------------------------------------
// hau_clock_reset.sv  Core clock root and core reset distribution
// ----------------------------------------------------------------------------

module hau_clock_reset #(
  parameter int UNITS = 12
) (
  input  logic             clk_core,
  input  logic             test_clk,
  input  logic             test_mode,
  input  logic             rst_core_n,
  output logic             clk,
  output logic [3:0]       partition_reset,
  output logic [UNITS-1:0] unit_reset
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic synchronized;
  logic first_stage;
  logic second_stage;
  logic top_stage;

  // ---------------------------------------------------------------------------
  // Clock root
  // ---------------------------------------------------------------------------

  hau_clock_mux u_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk)
  );

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  hau_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_core_n),
    .reset_out  (synchronized)
  );

  // The partitions take the third stage and register it once more at their
  // edge. The top's own fourth stage is copied per unit for fanout, so every
  // clk_core register leaves reset at the same edge.
  always_ff @(posedge clk) begin
    first_stage     <= synchronized;
    second_stage    <= first_stage;
    partition_reset <= {4{second_stage}};
    top_stage       <= second_stage;
    unit_reset      <= {UNITS{top_stage}};
  end

endmodule
