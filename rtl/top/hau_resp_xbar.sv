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

  // Chunk check against the slot table
  output logic [3:0][7:0]   check_slot,
  input  logic [3:0]        check_accept,

  // Delivery reads of a bank pair
  output logic [3:0]        pair_free,
  input  logic [2:0][7:0]   candidate_slot,
  output logic [2:0]        candidate_pending,
  input  logic              read_valid,
  input  logic [1:0]        read_pair,
  input  logic [7:0]        read_slot,

  // Response buffer banks
  output logic [7:0]        bank_enable,
  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic [7:0][127:0] bank_write_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [3:0]             edge_valid;
  logic [3:0][7:0]        edge_slot;
  logic [3:0][2:0]        edge_index;
  logic [3:0][127:0]      edge_data;

  logic [3:0][2:0]        entry_taken;
  logic [3:0][2:0]        entry_fresh;
  logic [3:0][2:0]        entry_valid;
  logic [3:0][2:0]        entry_ok;
  logic [3:0][2:0][7:0]   entry_slot;
  logic [3:0][2:0][2:0]   entry_index;
  logic [3:0][2:0][127:0] entry_data;
  logic [3:0][2:0]        taken_next;

  logic [3:0][7:0]        head_request;
  logic [3:0][7:0]        request_next;
  logic [3:0]             head_pop;

  logic [7:0][3:0]        bank_grant;
  logic [7:0][1:0]        bank_pointer;
  logic [7:0]             bank_busy;
  logic [7:0]             busy_next;
  logic [7:0]             urgent_next;
  logic [7:0]             bank_store;
  logic [3:0]             pair_wanted;
  logic                   start_offered;

  // Assertions judge only after a reset has reached this unit, since a
  // simulation from a random start can hold any state before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  // Every chunk is registered once at the top's edge, so the long wires from
  // the partitions end at a flop. The slot table checks the chunk from this
  // register's slot.
  for (genvar p = 0; p < 4; p++) begin : g_edge
    logic         edge_clock;
    logic [7:0]   slot;
    logic [2:0]   index;
    logic [127:0] data;

    hau_clock_gate u_gate (
      .clk         (clk),
      .enable      (chunk_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (edge_clock)
    );

    always_ff @(posedge edge_clock) begin
      slot  <= chunk_slot[p];
      index <= chunk_index[p];
      data  <= chunk_data[p];
    end

    assign edge_slot[p]  = slot;
    assign edge_index[p] = index;
    assign edge_data[p]  = data;

    always_ff @(posedge clk) begin
      if (reset) begin
        edge_valid[p] <= 1'b0;
      end else begin
        edge_valid[p] <= chunk_valid[p];
      end
    end
  end

  assign check_slot = edge_slot;

  // ---------------------------------------------------------------------------
  // Staging, three entries per port
  // ---------------------------------------------------------------------------

  // Entry 0 is the head. The entries shift down when the head leaves, so the
  // bank data comes from a flop without a read pointer. Every chunk takes
  // the first entry left free, captured from the edge register behind a
  // clock gate, and requests its bank at once. The slot table's check of a
  // chunk is ready while the chunk's entry is fresh, and is kept in the
  // entry's valid flag from then on. A chunk that is not valid leaves
  // without writing. The bank request of the head is kept in flops, one bit
  // per bank.
  for (genvar p = 0; p < 4; p++) begin : g_stage
    logic [2:0] remain;
    logic [2:0] capture;
    logic [2:0] arrive;
    logic [2:0] fresh_next;
    logic [2:0] valid_next;
    logic [2:0] kept_index;
    logic [7:0] kept_request;
    logic [7:0] arrival_request;

    assign remain = head_pop[p] ? {1'b0, entry_taken[p][2:1]} : entry_taken[p];

    for (genvar e = 0; e < 3; e++) begin : g_ok
      assign entry_ok[p][e] = entry_fresh[p][e] ? check_accept[p] : entry_valid[p][e];
    end

    for (genvar e = 0; e < 3; e++) begin : g_next
      if (e == 0) begin : g_first
        assign arrive[e] = edge_valid[p] & ~remain[0];
      end else begin : g_later
        assign arrive[e] = edge_valid[p] & remain[e-1] & ~remain[e];
      end
      if (e < 2) begin : g_shift
        assign capture[e]    = (head_pop[p] & entry_taken[p][e+1]) | arrive[e];
        assign valid_next[e] = head_pop[p] ? (entry_taken[p][e+1] & entry_ok[p][e+1])
                                           : (entry_taken[p][e] & entry_ok[p][e]);
      end else begin : g_last
        assign capture[e]    = arrive[e];
        assign valid_next[e] = ~head_pop[p] & entry_taken[p][e] & entry_ok[p][e];
      end
    end

    assign taken_next[p] = remain | arrive;
    assign fresh_next    = arrive;

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic         entry_clock;
      logic [7:0]   slot;
      logic [2:0]   index;
      logic [127:0] data;

      hau_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      if (e < 2) begin : g_shift
        always_ff @(posedge entry_clock) begin
          slot  <= arrive[e] ? edge_slot[p] : entry_slot[p][e+1];
          index <= arrive[e] ? edge_index[p] : entry_index[p][e+1];
          data  <= arrive[e] ? edge_data[p] : entry_data[p][e+1];
        end
      end else begin : g_tail
        always_ff @(posedge entry_clock) begin
          slot  <= edge_slot[p];
          index <= edge_index[p];
          data  <= edge_data[p];
        end
      end

      assign entry_slot[p][e]  = slot;
      assign entry_index[p][e] = index;
      assign entry_data[p][e]  = data;
    end

    // The next head's request
    assign kept_index      = head_pop[p] ? entry_index[p][1] : entry_index[p][0];
    assign kept_request    = {7'd0, remain[0]} << kept_index;
    assign arrival_request = {7'd0, arrive[0]} << edge_index[p];
    assign request_next[p] = kept_request | arrival_request;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_taken[p]  <= '0;
        entry_fresh[p]  <= '0;
        entry_valid[p]  <= '0;
        head_request[p] <= '0;
      end else begin
        entry_taken[p]  <= taken_next[p];
        entry_fresh[p]  <= fresh_next;
        entry_valid[p]  <= valid_next;
        head_request[p] <= request_next[p];
      end
    end

    // A chunk that meets three held entries would be lost. Offers hold back
    // only one-entry heads and fuller heads go first, which is argued to
    // prevent it, not proved, so simulation checks it.
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert (!(edge_valid[p] & remain[2]));
      end
    end

    always_comb begin
      head_pop[p] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        head_pop[p] = head_pop[p] | bank_grant[k][p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // A head whose port holds more entries goes first, round robin among
  // equals. A pair offered to delivery holds back the heads of ports with
  // one entry, whether or not delivery reads it. The offer is made only
  // when no head with two or more entries requests the pair, so a port is
  // held back only until its next chunk arrives.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_comb begin
      logic [3:0] request;
      logic [3:0] second;
      logic [3:0] eligible;

      for (int p = 0; p < 4; p++) begin
        request[p] = head_request[p][k];
        second[p]  = head_request[p][k] & entry_taken[p][1];
      end
      eligible = (|second) ? second : (request & {4{~pair_free[k/2]}});

      bank_grant[k] = '0;
      for (int i = 3; i >= 0; i--) begin
        logic [1:0] port;
        port = bank_pointer[k] + 2'(i);
        if (eligible[port]) begin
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

    assign bank_busy[k]   = head_request[0][k] | head_request[1][k] | head_request[2][k] | head_request[3][k];
    assign busy_next[k]   = request_next[0][k] | request_next[1][k] | request_next[2][k] | request_next[3][k];
    assign urgent_next[k] = (request_next[0][k] & taken_next[0][1]) | (request_next[1][k] & taken_next[1][1])
                          | (request_next[2][k] & taken_next[2][1]) | (request_next[3][k] & taken_next[3][1]);
    assign bank_store[k]  = |(bank_grant[k] & {entry_ok[3][0], entry_ok[2][0], entry_ok[1][0], entry_ok[0][0]});

    always_comb begin
      bank_write_data[k] = '0;
      bank_address[k]    = read_slot;
      for (int p = 0; p < 4; p++) begin
        bank_write_data[k] = bank_write_data[k] | ({128{bank_grant[k][p]}} & entry_data[p][0]);
        if (bank_grant[k][p]) begin
          bank_address[k] = entry_slot[p][0];
        end
      end
    end

    // An offered pair takes no write, so a read never meets a write
    assign bank_write[k]  = bank_busy[k] & ~pair_free[k/2];
    assign bank_enable[k] = bank_store[k] | (read_valid & (read_pair == 2'(k / 2)));
  end

  // ---------------------------------------------------------------------------
  // Pair offers to delivery
  // ---------------------------------------------------------------------------

  // Delivery reads a line's pairs in order, so the pair after one read now
  // is offered next, and pair 0 after pair 3 for the next line. A request
  // that was refused is offered again, unless a chunk of a slot that
  // delivery may read is still staged, since that chunk may need the pair.
  // A refused request for pair 0 looks like no request, so pair 0 is also
  // offered every second cycle without a read, to start the next line.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_wanted[j] = read_valid ? (read_pair == 2'(j - 1))
                                  : ((read_pair == 2'(j)) & ((j != 0) ? ~(|candidate_pending) : ~start_offered));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_free     <= '0;
      start_offered <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        pair_free[j] <= ~busy_next[2*j] & ~busy_next[2*j+1]
                      | pair_wanted[j] & ~urgent_next[2*j] & ~urgent_next[2*j+1];
      end
      start_offered <= ~read_valid & pair_wanted[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery read
  // ---------------------------------------------------------------------------

  // A line is read only after every staged chunk of its slot is written.
  // Each slot that delivery may read next is compared, and delivery chooses
  // among the results. A chunk that fails its check still counts until it
  // leaves. An edge register is left out: a commit comes two cycles after
  // its last chunk and takes two more stages, so no slot is picked while one
  // of its chunks is still there.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      candidate_pending[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 3; e++) begin
          if (entry_taken[p][e] && (entry_slot[p][e] == candidate_slot[i])) begin
            candidate_pending[i] = 1'b1;
          end
        end
      end
    end
  end

endmodule
