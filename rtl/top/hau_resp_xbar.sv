// ----------------------------------------------------------------------------
// hau_resp_xbar.sv  Chunk staging and port-to-bank crossbar
// ----------------------------------------------------------------------------

module hau_resp_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Chunks from the partitions
  input  logic [3:0]        chunk_valid,
  input  logic [3:0][7:0]   chunk_slot,
  input  logic [3:0][2:0]   chunk_index,
  input  logic [3:0][127:0] chunk_data,
  input  logic [3:0]        chunk_accept,

  // Delivery reads of a bank pair
  input  logic              read_valid,
  input  logic [1:0]        read_pair,
  input  logic [7:0]        read_slot,
  output logic              read_grant,

  // Response buffer banks
  output logic [7:0]        bank_enable,
  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic [7:0][127:0] bank_write_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [3:0][1:0]        entry_valid;
  logic [3:0][1:0][7:0]   entry_slot;
  logic [3:0][1:0][2:0]   entry_index;
  logic [3:0][1:0][127:0] entry_data;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;

  logic [3:0]             head_valid;
  logic [3:0][7:0]        head_slot;
  logic [3:0][2:0]        head_index;
  logic [3:0][127:0]      head_data;
  logic [3:0]             head_pop;

  logic [7:0][3:0]        bank_request;
  logic [7:0][3:0]        bank_grant;
  logic [7:0][1:0]        bank_pointer;
  logic [7:0]             bank_busy;
  logic                   pending_match;

  // ---------------------------------------------------------------------------
  // Staging, two entries per port
  // ---------------------------------------------------------------------------

  // A port sends at most one chunk every two cycles, so two entries hold
  // every chunk while four ports meet on one bank. The data of an entry is
  // captured behind a clock gate whenever a chunk arrives for it, and the
  // entry becomes valid only if the slot table accepts the chunk.
  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic accept;

    assign accept = chunk_valid[p] & chunk_accept[p];

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clock;
      logic [7:0]   slot;
      logic [2:0]   index;
      logic [127:0] data;

      hau_clock_gate u_gate (
        .clk         (clk),
        .enable      (chunk_valid[p] & (write_pointer[p] == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        slot  <= chunk_slot[p];
        index <= chunk_index[p];
        data  <= chunk_data[p];
      end

      assign entry_slot[p][e]  = slot;
      assign entry_index[p][e] = index;
      assign entry_data[p][e]  = data;

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[p][e] <= 1'b0;
        end else if (accept && (write_pointer[p] == 1'(e))) begin
          entry_valid[p][e] <= 1'b1;
        end else if (head_pop[p] && (read_pointer[p] == 1'(e))) begin
          entry_valid[p][e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[p] <= 1'b0;
        read_pointer[p]  <= 1'b0;
      end else begin
        write_pointer[p] <= write_pointer[p] ^ accept;
        read_pointer[p]  <= read_pointer[p] ^ head_pop[p];
      end
    end

    assign head_valid[p] = entry_valid[p][read_pointer[p]];
    assign head_slot[p]  = entry_slot[p][read_pointer[p]];
    assign head_index[p] = entry_index[p][read_pointer[p]];
    assign head_data[p]  = entry_data[p][read_pointer[p]];
    assign head_pop[p]   = |(bank_grant[head_index[p]] & (4'd1 << p));
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // Chunk writes go before delivery reads, since a port cannot be stalled.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        bank_request[k][p] = head_valid[p] & (head_index[p] == 3'(k));
      end
    end

    always_comb begin
      bank_grant[k] = '0;
      for (int i = 3; i >= 0; i--) begin
        logic [1:0] port;
        port = bank_pointer[k] + 2'(i);
        if (bank_request[k][port]) begin
          bank_grant[k] = 4'd1 << port;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_pointer[k] <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (bank_grant[k][p]) begin
            bank_pointer[k] <= 2'(p + 1);
          end
        end
      end
    end

    assign bank_busy[k] = |bank_request[k];

    always_comb begin
      bank_write_data[k] = '0;
      bank_address[k]    = read_slot;
      for (int p = 0; p < 4; p++) begin
        bank_write_data[k] = bank_write_data[k] | ({128{bank_grant[k][p]}} & head_data[p]);
        if (bank_grant[k][p]) begin
          bank_address[k] = head_slot[p];
        end
      end
    end

    assign bank_write[k]  = bank_busy[k];
    assign bank_enable[k] = bank_busy[k] | (read_grant & (read_pair == 2'(k / 2)));
  end

  // ---------------------------------------------------------------------------
  // Delivery read
  // ---------------------------------------------------------------------------

  // A line is read only after every staged chunk of its slot is written.
  always_comb begin
    pending_match = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 2; e++) begin
        if (entry_valid[p][e] && (entry_slot[p][e] == read_slot)) begin
          pending_match = 1'b1;
        end
      end
    end
  end

  assign read_grant = read_valid
                    & ~bank_busy[{read_pair, 1'b0}]
                    & ~bank_busy[{read_pair, 1'b1}]
                    & ~pending_match;

endmodule
