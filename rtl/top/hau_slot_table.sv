// ----------------------------------------------------------------------------
// hau_slot_table.sv  Per-slot line state, owner flags and lookups
// ----------------------------------------------------------------------------

module hau_slot_table
  import hau_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Allocation
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_slot,
  input  logic            alloc_held,
  input  logic            alloc_bypass,
  input  logic [1:0]      alloc_port,
  input  logic            alloc_write,
  input  logic [4:0]      alloc_context,
  input  logic            alloc_head,

  // Free-list prefetch
  input  logic            reserve_valid,
  input  logic [7:0]      reserve_slot,

  // Departure from an issue or retry queue
  input  logic            depart_valid,
  input  logic [7:0]      depart_slot,
  input  logic            depart_sent,
  input  logic            depart_retry,

  // Commits from the partition pins, chunk slots from the edge register
  input  logic [3:0]      commit_valid,
  input  logic [3:0][7:0] commit_slot,
  input  logic [3:0][1:0] commit_status,
  output logic [3:0]      retry_accepted,
  output logic [1:0]      fault_valid,
  output logic [1:0][4:0] fault_context,
  input  logic [3:0][7:0] chunk_slot,
  output logic [3:0]      chunk_accept,

  // Resume walker
  input  logic [7:0]      walk_slot,
  input  logic            walk_requeue,
  output logic            walk_in_queue,
  output logic            walk_to_issue,
  output logic [1:0]      walk_port,

  // Delivery
  input  logic            take_valid,
  input  logic [7:0]      take_slot,
  input  logic            take_notice,
  output logic            notice_block,
  output logic            follow_valid,
  output logic [7:0]      follow_slot,
  input  logic            head_valid,
  input  logic [7:0]      head_slot,
  input  logic            restore_valid,
  input  logic [7:0]      restore_slot,
  input  logic            free_valid,
  input  logic [7:0]      free_slot,

  // Slot vectors
  output logic [255:0]    free_vector,
  output logic [255:0]    retry_vector,
  output logic [255:0]    ready_vector,
  output logic [255:0]    early_vector
);

  // ---------------------------------------------------------------------------
  // State codes
  // ---------------------------------------------------------------------------

  // A faulted line is held without retry-pending. RESERVED marks a free slot
  // taken into the allocation prefetch. The codes make every commit set bit
  // 0 and put the queue and hold tests on two bits each.
  localparam logic [2:0] FREE     = 3'b000;
  localparam logic [2:0] HELD     = 3'b001;
  localparam logic [2:0] QUEUED   = 3'b010;
  localparam logic [2:0] RETRY    = 3'b011;
  localparam logic [2:0] RESERVED = 3'b100;
  localparam logic [2:0] HELD_RP  = 3'b101;
  localparam logic [2:0] SENT     = 3'b110;
  localparam logic [2:0] DONE     = 3'b111;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [255:0][2:0] state;
  logic [255:0][1:0] port;
  logic [255:0]      write;
  logic [255:0][4:0] line_context;
  logic [255:0]      head;
  logic [255:0]      notice;

  logic              head_q_valid;
  logic [7:0]        head_q_slot;
  logic [3:0][7:0]   commit_q_slot;
  logic [3:0][1:0]   commit_q_status;
  logic [3:0]        commit_waiting;
  logic [1:0]        channel_valid;
  logic [1:0]        channel_odd;
  logic [1:0][7:0]   channel_slot;
  logic [1:0][1:0]   channel_status;
  logic [1:0]        accepted_valid;
  logic [1:0]        accepted_odd;
  logic [1:0][7:0]   accepted_slot;
  logic [1:0][1:0]   accepted_status;
  logic [8:0]        notice_count;
  logic [8:0]        notice_count_next;
  logic [3:0]        notice_mask;
  logic              notice_enable;
  logic              notice_clock;

  logic [2:0]        alloc_value;
  logic [2:0]        depart_value;
  logic              walk_retry;
  logic              walk_held;
  logic [15:0][2:0]  walk_group_state;
  logic [15:0][1:0]  walk_group_port;
  logic [3:0]        walk_group;
  logic [2:0]        walk_state;
  logic              apply_valid;
  logic [7:0]        apply_slot;
  logic              apply_retry;

  logic [255:0]      alloc_hit;
  logic [255:0]      reserve_hit;
  logic [255:0]      depart_hit;
  logic [255:0]      walk_hit;
  logic [255:0]      free_hit;
  logic [255:0]      take_hit;
  logic [255:0]      head_hit;
  logic [255:0]      restore_hit;
  logic [255:0]      done_vector;
  logic [1:0][255:0] live_decode;
  logic [1:0][255:0] commit_hit;
  logic [3:0][255:0] sent_on_port;
  logic [3:0][255:0] read_sent_on_port;
  logic [1:0]        commit_done;
  logic [1:0]        commit_not_fault;
  logic [1:0]        commit_fault;

  // Predecoded one-hot of a slot number, shared by all slots
  function automatic logic [255:0] decode(input logic valid, input logic [7:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    high = {15'd0, valid} << slot[7:4];
    low  = 16'd1 << slot[3:0];
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Partition edge registers and commit channels
  // ---------------------------------------------------------------------------

  // Commits are registered at the top's edge, so the long wires from the
  // partitions end at a flop. A chunk is checked as it is staged in the
  // crossbar, through one lookup.
  //
  // Ports 0 and 1 share commit channel 0, ports 2 and 3 channel 1. A port
  // never sends commits in two cycles in a row, so a commit that loses its
  // channel waits one cycle in a register of its port, wins the next, and is
  // gone before the port's next commit arrives. The choice is made from the
  // pins' valid bits and the waiting flags alone.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic       pick_waiting;
    logic       pick_odd;
    logic       load_odd;
    logic       load_even;
    logic       even_clock;
    logic       odd_clock;

    assign pick_waiting = commit_waiting[2*c] | commit_waiting[2*c+1];
    assign pick_odd     = pick_waiting ? commit_waiting[2*c+1] : ~commit_valid[2*c];
    assign load_even    = commit_valid[2*c] & (pick_waiting | pick_odd);
    assign load_odd     = commit_valid[2*c+1] & (pick_waiting | ~pick_odd);

    always_ff @(posedge clk) begin
      if (reset) begin
        channel_valid[c]      <= 1'b0;
        commit_waiting[2*c]   <= 1'b0;
        commit_waiting[2*c+1] <= 1'b0;
      end else begin
        channel_valid[c]      <= pick_waiting | commit_valid[2*c] | commit_valid[2*c+1];
        commit_waiting[2*c]   <= load_even;
        commit_waiting[2*c+1] <= load_odd;
      end
    end

    always_ff @(posedge clk) begin
      channel_odd[c] <= pick_odd;
      if (pick_waiting) begin
        channel_slot[c]   <= commit_waiting[2*c+1] ? commit_q_slot[2*c+1] : commit_q_slot[2*c];
        channel_status[c] <= commit_waiting[2*c+1] ? commit_q_status[2*c+1] : commit_q_status[2*c];
      end else begin
        channel_slot[c]   <= pick_odd ? commit_slot[2*c+1] : commit_slot[2*c];
        channel_status[c] <= pick_odd ? commit_status[2*c+1] : commit_status[2*c];
      end
    end

    // Waiting commits
    hau_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (load_even),
      .test_enable (scan_en),
      .gated_clk   (even_clock)
    );

    hau_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (load_odd),
      .test_enable (scan_en),
      .gated_clk   (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      commit_q_slot[2*c]   <= commit_slot[2*c];
      commit_q_status[2*c] <= commit_status[2*c];
    end

    always_ff @(posedge odd_clock) begin
      commit_q_slot[2*c+1]   <= commit_slot[2*c+1];
      commit_q_status[2*c+1] <= commit_status[2*c+1];
    end
  end

  // A new head from the chain's resolve is flagged a cycle later, which keeps
  // the chain's bypass compare out of the slot flags' cone. The slot cannot
  // be taken before it is flagged.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q_valid <= 1'b0;
    end else begin
      head_q_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_q_slot <= head_slot;
  end

  // A new head that is already done is handed to delivery a cycle before
  // its head flag can reach the pick
  always_ff @(posedge clk) begin
    if (reset) begin
      follow_valid <= 1'b0;
    end else begin
      follow_valid <= |(head_hit & done_vector);
    end
  end

  always_ff @(posedge clk) begin
    follow_slot <= head_q_slot;
  end

  // ---------------------------------------------------------------------------
  // Event decoders
  // ---------------------------------------------------------------------------

  assign alloc_value  = alloc_held ? HELD : (alloc_bypass ? SENT : QUEUED);
  assign depart_value = depart_sent ? SENT : (depart_retry ? HELD_RP : HELD);

  // The walker's slot is looked up into flops in two steps, by its low slot
  // bits in every group of sixteen and then by its group, and the walker
  // steps only from the third cycle on a slot. Only the walker changes a
  // held line, and the port is fixed from allocation on, so the flops stay
  // current. A requeue acts on the slot a cycle after the walker's step, and
  // the slot leaves its issue queue three cycles after the push at the
  // earliest.
  for (genvar g = 0; g < 16; g++) begin : g_walk
    always_ff @(posedge clk) begin
      walk_group_state[g] <= state[16*g + walk_slot[3:0]];
      walk_group_port[g]  <= port[16*g + walk_slot[3:0]];
    end
  end

  assign walk_state = walk_group_state[walk_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_held     <= 1'b0;
      walk_retry    <= 1'b0;
      walk_in_queue <= 1'b0;
      walk_to_issue <= 1'b0;
      walk_port     <= '0;
      apply_valid   <= 1'b0;
      apply_retry   <= 1'b0;
    end else begin
      walk_held     <= (walk_state == HELD) | (walk_state == HELD_RP);
      walk_retry    <= walk_state == HELD_RP;
      walk_in_queue <= (walk_state == QUEUED) | (walk_state == RETRY);
      walk_to_issue <= walk_state == HELD;
      walk_port     <= walk_group_port[walk_group];
      apply_valid   <= walk_requeue & walk_held;
      apply_retry   <= walk_retry;
    end
  end

  always_ff @(posedge clk) begin
    walk_group <= walk_slot[7:4];
    apply_slot <= walk_slot;
  end

  assign alloc_hit   = decode(alloc_valid, alloc_slot);
  assign reserve_hit = decode(reserve_valid, reserve_slot);
  assign depart_hit  = decode(depart_valid, depart_slot);
  assign walk_hit    = decode(apply_valid, apply_slot);
  assign free_hit    = decode(free_valid, free_slot);
  assign take_hit    = decode(take_valid, take_slot);
  assign head_hit    = decode(head_q_valid, head_q_slot);
  assign restore_hit = decode(restore_valid, restore_slot);

  // A commit counts only for a slot sent on the committing port. The check
  // is split over the two commit stages: the channel stage looks up, for
  // each group of sixteen slots, the slot with the commit's low slot bits,
  // and the commit acts a cycle later on the slot of its group whose flag
  // is set. Only a commit changes a sent slot, so the check stays true,
  // except for a second commit of one slot, which the compare with the
  // commit in the later stage drops, whether that one counts or not.
  for (genvar c = 0; c < 2; c++) begin : g_commit
    logic [255:0]     sent_vector;
    logic [15:0]      group_sent;
    logic [15:0]      group_ok;
    logic [15:0][4:0] group_context;
    logic             accepted;
    logic             repeated;

    assign sent_vector = channel_odd[c] ? sent_on_port[2*c+1] : sent_on_port[2*c];
    assign repeated    = accepted_valid[c] & (accepted_slot[c] == channel_slot[c]);

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_sent[g] = sent_vector[16*g + channel_slot[c][3:0]];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        accepted_valid[c] <= 1'b0;
      end else begin
        accepted_valid[c] <= channel_valid[c] & (channel_status[c] != 2'd3) & ~repeated;
      end
    end

    // The slot's context is looked up the same way, for a page fault
    for (genvar g = 0; g < 16; g++) begin : g_context
      always_ff @(posedge clk) begin
        group_context[g] <= line_context[16*g + channel_slot[c][3:0]];
      end
    end

    always_ff @(posedge clk) begin
      accepted_odd[c]    <= channel_odd[c];
      accepted_slot[c]   <= channel_slot[c];
      accepted_status[c] <= channel_status[c];
      group_ok           <= group_sent;
    end

    assign accepted = accepted_valid[c] & group_ok[accepted_slot[c][7:4]];

    for (genvar s = 0; s < 256; s++) begin : g_hit
      assign commit_hit[c][s] = live_decode[c][s] & group_ok[s / 16];
    end

    assign live_decode[c]        = decode(accepted_valid[c], accepted_slot[c]);
    assign commit_done[c]        = accepted_status[c] == STATUS_DONE;
    assign commit_not_fault[c]   = accepted_status[c] != STATUS_FAULT;
    assign commit_fault[c]       = accepted & ~commit_not_fault[c];
    assign retry_accepted[2*c]   = accepted & (accepted_status[c] == STATUS_RETRY) & ~accepted_odd[c];
    assign retry_accepted[2*c+1] = accepted & (accepted_status[c] == STATUS_RETRY) & accepted_odd[c];

    // A page fault parks its context at the edge that makes the slot
    // faulted, from the slot's own copy of the context. The copy is written
    // at allocation and read only while the slot is sent, so it holds over
    // both stages.
    assign fault_valid[c]   = commit_fault[c];
    assign fault_context[c] = group_context[accepted_slot[c][7:4]];
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // At most one event names a slot in a cycle, so every state bit is a plain
  // OR of the events that set it.
  for (genvar s = 0; s < 256; s++) begin : g_slot
    logic       commit_on_slot;
    logic       write_enable;
    logic [2:0] write_value;
    logic       done_on_slot;
    logic       fault_on_slot;
    logic       slot_enable;
    logic       slot_clock;
    logic [2:0] slot_state;
    logic [1:0] slot_port;
    logic       slot_write;
    logic [4:0] slot_context;
    logic       slot_head;
    logic       slot_notice;

    assign commit_on_slot = commit_hit[0][s] | commit_hit[1][s];
    assign done_on_slot   = (commit_hit[0][s] & commit_done[0]) | (commit_hit[1][s] & commit_done[1]);
    assign fault_on_slot  = (commit_hit[0][s] & ~commit_not_fault[0]) | (commit_hit[1][s] & ~commit_not_fault[1]);

    assign write_enable   = alloc_hit[s] | reserve_hit[s] | depart_hit[s] | walk_hit[s] | free_hit[s]
                          | commit_on_slot;

    assign write_value[0] = (alloc_hit[s] & alloc_value[0]) | (depart_hit[s] & depart_value[0])
                          | (walk_hit[s] & apply_retry) | commit_on_slot;
    assign write_value[1] = (alloc_hit[s] & alloc_value[1]) | (depart_hit[s] & depart_value[1])
                          | walk_hit[s]
                          | (commit_hit[0][s] & commit_not_fault[0]) | (commit_hit[1][s] & commit_not_fault[1]);
    assign write_value[2] = (alloc_hit[s] & alloc_value[2]) | (depart_hit[s] & depart_value[2])
                          | reserve_hit[s] | done_on_slot;

    // State, port and direction share one gate, open on a write of the
    // slot's state and in reset. An allocation is such a write.
    assign slot_enable = reset | write_enable;

    hau_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        slot_state <= FREE;
      end else begin
        slot_state <= write_value;
      end
    end

    // A head loses its flag when delivery takes it as data, and regains it
    // when the take is undone.
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_head   <= 1'b0;
        slot_notice <= 1'b0;
      end else begin
        slot_head   <= head_hit[s] | restore_hit[s] | (alloc_hit[s] & alloc_head)
                     | (slot_head & ~(take_hit[s] & ~take_notice));
        slot_notice <= fault_on_slot | (slot_notice & ~take_hit[s]);
      end
    end

    // Port, direction and context, written once per allocation
    always_ff @(posedge slot_clock) begin
      if (alloc_hit[s]) begin
        slot_port    <= alloc_port;
        slot_write   <= alloc_write;
        slot_context <= alloc_context;
      end
    end

    assign state[s]        = slot_state;
    assign port[s]         = slot_port;
    assign write[s]        = slot_write;
    assign line_context[s] = slot_context;
    assign head[s]         = slot_head;
    assign notice[s]       = slot_notice;

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign sent_on_port[p][s]      = (state[s] == SENT) & (port[s] == 2'(p));
      assign read_sent_on_port[p][s] = sent_on_port[p][s] & ~write[s];
    end

    // A done commit of a head is offered to delivery in its own cycle, ahead
    // of the state flop, which saves a cycle of read latency.
    assign early_vector[s] = done_on_slot & head[s] & ~notice_mask[s / 64];
    assign free_vector[s]  = state[s] == FREE;
    assign done_vector[s]  = state[s] == DONE;
    assign retry_vector[s] = state[s] == RETRY;
    assign ready_vector[s] = (head[s] & (state[s] == DONE) & ~notice_mask[s / 64]) | notice[s];
  end

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------

  // A chunk is checked from the crossbar's edge register over two cycles:
  // first, for each group of sixteen slots, the slot with the chunk's low
  // slot bits, then the chunk's group, kept one-hot, while the chunk is
  // fresh in its staging entry. The check so reads the slot states a cycle
  // before the chunk is staged. Every chunk of a response comes while its
  // slot is sent, and the commit that ends that state comes later.
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    logic [15:0] group_sent;
    logic [15:0] group_ok;
    logic [15:0] group;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_sent[g] = read_sent_on_port[p][16*g + chunk_slot[p][3:0]];
    end

    always_ff @(posedge clk) begin
      group_ok <= group_sent;
      group    <= 16'd1 << chunk_slot[p][7:4];
    end

    assign chunk_accept[p] = |(group_ok & group);
  end

  // ---------------------------------------------------------------------------
  // Notice first
  // ---------------------------------------------------------------------------

  // From the edge that takes a page fault until its notice is taken, delivery
  // picks notices only, so no line of the context starts after the fault.
  // A count of the notice flags stands for their OR. The slots see copies of
  // the flag, a quarter of them each.
  assign notice_count_next = notice_count + 9'(commit_fault[0]) + 9'(commit_fault[1])
                           - 9'(take_valid & take_notice);

  assign notice_enable = reset | commit_fault[0] | commit_fault[1] | (take_valid & take_notice);

  hau_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (notice_enable),
    .test_enable (scan_en),
    .gated_clk   (notice_clock)
  );

  always_ff @(posedge notice_clock) begin
    if (reset) begin
      notice_count <= '0;
    end else begin
      notice_count <= notice_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_block <= 1'b0;
      notice_mask  <= '0;
    end else begin
      notice_block <= notice_count_next != 9'd0;
      notice_mask  <= {4{notice_count_next != 9'd0}};
    end
  end

endmodule
