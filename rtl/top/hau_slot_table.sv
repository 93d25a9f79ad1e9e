// ----------------------------------------------------------------------------
// hau_slot_table.sv  Per-slot line state, owner flags and lookups
// ----------------------------------------------------------------------------

module hau_slot_table
  import hau_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // Allocation
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_slot,
  input  logic [2:0]      alloc_state,
  input  logic [1:0]      alloc_port,
  input  logic            alloc_write,
  input  logic            alloc_head,

  // Free-list prefetch
  input  logic            reserve_valid,
  input  logic [7:0]      reserve_slot,

  // Departure from an issue or retry queue
  input  logic            depart_valid,
  input  logic [7:0]      depart_slot,
  input  logic            depart_sent,

  // Commits, straight from the partitions
  input  logic [3:0]      commit_valid,
  input  logic [3:0][7:0] commit_slot,
  input  logic [3:0][1:0] commit_status,
  output logic [3:0]      retry_accepted,

  // Chunk checks, straight from the partitions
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
  output logic            take_notice,
  output logic            notice_block,
  input  logic            free_valid,
  input  logic [7:0]      free_slot,
  input  logic            head_valid,
  input  logic [7:0]      head_slot,
  input  logic            restore_valid,
  input  logic [7:0]      restore_slot,

  // Slot vectors
  output logic [255:0]    free_vector,
  output logic [255:0]    retry_vector,
  output logic [255:0]    ready_vector
);

  // ---------------------------------------------------------------------------
  // State codes
  // ---------------------------------------------------------------------------

  // RESERVED marks a free slot taken into the allocation prefetch. It still
  // counts as free.
  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] QUEUED   = 3'd1;
  localparam logic [2:0] SENT     = 3'd2;
  localparam logic [2:0] RETRY    = 3'd3;
  localparam logic [2:0] HELD     = 3'd4;
  localparam logic [2:0] FAULTED  = 3'd5;
  localparam logic [2:0] DONE     = 3'd6;
  localparam logic [2:0] RESERVED = 3'd7;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [255:0][2:0] state;
  logic [255:0]      retry_pending;
  logic [255:0]      head;
  logic [255:0]      notice;
  logic [255:0][1:0] port;
  logic [255:0]      write;

  logic [255:0]      alloc_hit;
  logic [255:0]      reserve_hit;
  logic [255:0]      depart_hit;
  logic [255:0]      walk_hit;
  logic [255:0]      free_hit;
  logic [255:0]      take_hit;
  logic [255:0]      head_hit;
  logic [255:0]      restore_hit;
  logic [3:0][255:0] commit_hit;
  logic [3:0][255:0] commit_retry;
  logic [3:0]        commit_fault;
  logic [255:0]      notice_left;

  logic [255:0]      in_queue;
  logic [255:0]      requeue;
  logic [3:0][255:0] sent_on_port;
  logic [3:0][255:0] read_sent_on_port;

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
  // Event decoders
  // ---------------------------------------------------------------------------

  assign alloc_hit   = decode(alloc_valid, alloc_slot);
  assign reserve_hit = decode(reserve_valid, reserve_slot);
  assign depart_hit  = decode(depart_valid, depart_slot);
  assign walk_hit    = decode(walk_requeue, walk_slot);
  assign free_hit    = decode(free_valid, free_slot);
  assign take_hit    = decode(take_valid, take_slot);
  assign head_hit    = decode(head_valid, head_slot);
  assign restore_hit = decode(restore_valid, restore_slot);

  for (genvar p = 0; p < 4; p++) begin : g_commit
    logic [255:0] slot_hit;

    assign slot_hit        = decode(commit_valid[p] & (commit_status[p] != 2'd3), commit_slot[p]);
    assign commit_hit[p]   = slot_hit & sent_on_port[p];
    assign commit_retry[p] = commit_hit[p] & {256{commit_status[p] == STATUS_RETRY}};
    assign commit_fault[p] = (|commit_hit[p]) & (commit_status[p] == STATUS_FAULT);
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 256; s++) begin : g_slot
    logic       any_commit;
    logic [1:0] status;
    logic       sent;
    logic       held_or_faulted;
    logic [2:0] state_next;

    assign sent            = state[s] == SENT;
    assign held_or_faulted = (state[s] == HELD) | (state[s] == FAULTED);

    // Commit from the port that holds the line, in the sent state
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign sent_on_port[p][s]      = sent & (port[s] == 2'(p));
      assign read_sent_on_port[p][s] = sent_on_port[p][s] & ~write[s];
    end

    assign any_commit = commit_hit[0][s] | commit_hit[1][s] | commit_hit[2][s] | commit_hit[3][s];

    always_comb begin
      status = 2'd0;
      for (int p = 0; p < 4; p++) begin
        if (commit_hit[p][s]) begin
          status = commit_status[p];
        end
      end
    end

    // Next state, at most one event names a slot in each cycle
    always_comb begin
      state_next = state[s];
      if (alloc_hit[s]) begin
        state_next = alloc_state;
      end
      if (reserve_hit[s]) begin
        state_next = RESERVED;
      end
      if (depart_hit[s]) begin
        state_next = depart_sent ? SENT : HELD;
      end
      if (any_commit) begin
        case (status)
          STATUS_DONE:  state_next = DONE;
          STATUS_RETRY: state_next = RETRY;
          default:      state_next = FAULTED;
        endcase
      end
      if (walk_hit[s] && held_or_faulted) begin
        state_next = retry_pending[s] ? RETRY : QUEUED;
      end
      if (free_hit[s]) begin
        state_next = FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[s]         <= FREE;
        retry_pending[s] <= 1'b0;
        notice[s]        <= 1'b0;
        head[s]          <= 1'b0;
      end else begin
        state[s] <= state_next;

        if (alloc_hit[s] || (depart_hit[s] && depart_sent)) begin
          retry_pending[s] <= 1'b0;
        end else if (any_commit && (status == STATUS_RETRY)) begin
          retry_pending[s] <= 1'b1;
        end

        if (any_commit && (status == STATUS_FAULT)) begin
          notice[s] <= 1'b1;
        end else if (take_hit[s] || alloc_hit[s]) begin
          notice[s] <= 1'b0;
        end

        if (head_hit[s] || restore_hit[s]) begin
          head[s] <= 1'b1;
        end else if (alloc_hit[s]) begin
          head[s] <= alloc_head;
        end else if ((take_hit[s] && (state[s] == DONE)) || free_hit[s]) begin
          head[s] <= 1'b0;
        end
      end
    end

    // Port and direction, written once per allocation
    always_ff @(posedge clk) begin
      if (alloc_hit[s]) begin
        port[s]  <= alloc_port;
        write[s] <= alloc_write;
      end
    end

    assign free_vector[s]  = state[s] == FREE;
    assign retry_vector[s] = state[s] == RETRY;
    assign ready_vector[s] = (head[s] & (state[s] == DONE) & ~notice_block) | notice[s];
    assign in_queue[s]     = (state[s] == QUEUED) | (state[s] == RETRY);
    assign requeue[s]      = held_or_faulted & ~retry_pending[s];
  end

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_lookup
    assign retry_accepted[p] = |commit_retry[p];
    assign chunk_accept[p]   = read_sent_on_port[p][chunk_slot[p]];
  end

  assign walk_in_queue = in_queue[walk_slot];
  assign walk_to_issue = requeue[walk_slot];
  assign walk_port     = port[walk_slot];
  assign take_notice   = notice[take_slot];

  // ---------------------------------------------------------------------------
  // Notice first
  // ---------------------------------------------------------------------------

  // From the edge that takes a page fault until its notice is taken, delivery
  // picks notices only, so no line of the context starts after the fault.
  assign notice_left = notice & ~take_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_block <= 1'b0;
    end else begin
      notice_block <= (|commit_fault) | (|notice_left);
    end
  end

endmodule
