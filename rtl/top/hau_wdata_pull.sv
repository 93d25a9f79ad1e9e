// ----------------------------------------------------------------------------
// hau_wdata_pull.sv  Write-data pull arbitration and data steering
// ----------------------------------------------------------------------------

module hau_wdata_pull (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Partition pull requests
  input  logic [3:0]      wdp_req_valid,
  output logic [3:0]      wdp_req_ready,
  input  logic [3:0][7:0] wdp_req_slot,
  input  logic [3:0][4:0] wdp_req_context,
  input  logic [3:0][7:0] wdp_req_id,
  input  logic [3:0][1:0] wdp_req_fragment,
  output logic [3:0]      wdp_data_valid,
  output logic [255:0]    wdp_data,

  // Engine pull channel
  output logic            eng_wdp_req_valid,
  input  logic            eng_wdp_req_ready,
  output logic [7:0]      eng_wdp_req_slot,
  output logic [4:0]      eng_wdp_req_context,
  output logic [7:0]      eng_wdp_req_id,
  output logic [1:0]      eng_wdp_req_fragment,
  input  logic            eng_wdp_data_valid,
  input  logic [255:0]    eng_wdp_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        transfer;
  logic [3:0]  taken;
  logic        incoming;
  logic [22:0] incoming_fields;
  logic        skid_valid;
  logic [22:0] skid_fields;
  logic [1:0]  skid_port;
  logic [1:0]  output_port;
  logic        output_free;
  logic [22:0] next_fields;
  logic [1:0]  next_port;
  logic        output_clock;
  logic        skid_clock;
  logic        owner_clock;
  logic [1:0]  buffered;
  logic        granted;
  logic [3:0]  outstanding;
  logic [3:0]  request;
  logic [1:0]  pointer;
  logic        grant_valid;
  logic [1:0]  grant_port;
  logic [1:0]  grant_source;

  logic [7:0][1:0] owner;
  logic [2:0]      owner_write;
  logic [2:0]      owner_read;
  logic [1:0]      beat;
  logic            data_valid;
  logic            last_beat;

  // ---------------------------------------------------------------------------
  // Grant toward a partition
  // ---------------------------------------------------------------------------

  // Ready toward a partition is a one-cycle registered grant. It is given
  // only while the output register and its skid entry have room and fewer
  // than eight requests are outstanding at the engine.
  // A port's ready is granted only while its request is valid, and a valid
  // request stays until its transfer, so the grant flops alone tell which
  // port transfers.
  assign transfer = eng_wdp_req_valid & eng_wdp_req_ready;
  assign taken    = wdp_req_ready;
  assign incoming = |taken;
  assign buffered = {1'b0, eng_wdp_req_valid} + {1'b0, skid_valid};
  assign granted  = |wdp_req_ready;
  assign request  = wdp_req_valid & ~wdp_req_ready;

  always_comb begin
    grant_valid = 1'b0;
    grant_port  = '0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] port;
      port = pointer + 2'(i);
      if (request[port]) begin
        grant_valid = 1'b1;
        grant_port  = port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wdp_req_ready <= '0;
      pointer       <= '0;
    end else begin
      wdp_req_ready <= '0;
      if (grant_valid
          && ({2'd0, buffered} + {3'd0, granted} <= 4'd1)
          && ({1'b0, outstanding} + {3'd0, buffered} + {4'd0, granted} <= 5'd7)) begin
        wdp_req_ready[grant_port] <= 1'b1;
        pointer                   <= grant_port + 2'd1;
      end
    end
  end

  always_comb begin
    grant_source = '0;
    for (int p = 0; p < 4; p++) begin
      if (taken[p]) begin
        grant_source = 2'(p);
      end
    end
  end

  assign incoming_fields = {wdp_req_slot[grant_source], wdp_req_context[grant_source],
                            wdp_req_id[grant_source], wdp_req_fragment[grant_source]};

  // ---------------------------------------------------------------------------
  // Engine request register and skid entry
  // ---------------------------------------------------------------------------

  // eng_wdp_req_ready only enables the output register. The skid entry takes
  // every incoming request, and the output register's source is chosen from
  // flops, so the input reaches the flops through two gates.
  assign output_free = ~eng_wdp_req_valid | eng_wdp_req_ready;
  assign next_fields = skid_valid ? skid_fields : incoming_fields;
  assign next_port   = skid_valid ? skid_port : grant_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_wdp_req_valid <= 1'b0;
      skid_valid        <= 1'b0;
    end else begin
      if (output_free) begin
        eng_wdp_req_valid <= skid_valid | incoming;
        skid_valid        <= skid_valid & incoming;
      end else if (incoming) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The output fields sit behind a clock gate, so that eng_wdp_req_ready
  // reaches only the gate and the two valid flags
  hau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free & (skid_valid | incoming)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {eng_wdp_req_slot, eng_wdp_req_context, eng_wdp_req_id, eng_wdp_req_fragment} <= next_fields;
    output_port <= next_port;
  end

  hau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (incoming),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_fields <= incoming_fields;
    skid_port   <= grant_source;
  end

  // ---------------------------------------------------------------------------
  // Owners of outstanding requests
  // ---------------------------------------------------------------------------

  // The engine returns data in request order, so a FIFO of requesting ports
  // steers each group of four beats.
  assign last_beat = data_valid & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_write <= '0;
      owner_read  <= '0;
      outstanding <= '0;
      beat        <= '0;
      data_valid  <= 1'b0;
    end else begin
      owner_write <= owner_write + 3'(transfer);
      owner_read  <= owner_read + 3'(last_beat);
      outstanding <= outstanding + 4'(transfer) - 4'(last_beat);
      beat        <= beat + 2'(data_valid);
      data_valid  <= eng_wdp_data_valid;
    end
  end

  hau_clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (owner_clock)
  );

  always_ff @(posedge owner_clock) begin
    owner[owner_write] <= output_port;
  end

  always_ff @(posedge clk) begin
    wdp_data <= eng_wdp_data;
  end

  for (genvar p = 0; p < 4; p++) begin : g_steer
    assign wdp_data_valid[p] = data_valid & (owner[owner_read] == 2'(p));
  end

endmodule
