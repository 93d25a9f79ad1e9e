// ----------------------------------------------------------------------------
// hau_chain.sv  Context chains, link table port and append queue
// ----------------------------------------------------------------------------

module hau_chain (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // Allocation
  input  logic       alloc_valid,
  input  logic [7:0] alloc_slot,
  input  logic [4:0] alloc_context,
  output logic       alloc_chain_empty,
  output logic       append_room,

  // Delivery head advance
  input  logic       deliver_read,
  input  logic [7:0] deliver_slot,
  input  logic       deliver_resolve,
  input  logic [4:0] deliver_context,
  output logic       head_set_valid,
  output logic [7:0] head_set_slot,

  // Resume walker
  input  logic [4:0] walk_context,
  output logic       walk_head_valid,
  output logic [7:0] walk_head_slot,
  input  logic       walk_read,
  input  logic [7:0] walk_slot,
  output logic       walk_read_grant,
  output logic       walk_result_valid,
  output logic       walk_result_last,
  output logic [7:0] walk_result_next,

  // Link table
  output logic       link_enable,
  output logic       link_write,
  output logic [7:0] link_address,
  output logic [7:0] link_write_data,
  input  logic [7:0] link_read_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [31:0][7:0] head;
  logic [31:0][7:0] tail;
  logic [31:0]      nonempty;

  logic             append_request;
  logic [7:0]       append_key;
  logic             queue_valid;
  logic [7:0]       queue_key;
  logic [7:0]       queue_value;
  logic             queue_pop;
  logic             queue_push;
  logic             direct_write;
  logic             write_now;
  logic [7:0]       write_key;
  logic [7:0]       write_value;
  logic             queue_clock;

  logic             recent_valid;
  logic [7:0]       recent_key;
  logic [7:0]       recent_value;

  logic             first_valid;
  logic             first_walk;
  logic [7:0]       first_slot;
  logic             second_valid;
  logic             second_walk;
  logic [7:0]       second_slot;
  logic [4:0]       second_context;
  logic [7:0]       second_data;

  logic             at_tail;
  logic             same_alloc;
  logic             last;
  logic [7:0]       next;

  // Assertions judge only after a reset has reached this unit, since a
  // simulation from a random start can hold any state before it
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Append at allocation
  // ---------------------------------------------------------------------------

  // A line joins its chain in the cycle of allocation. An empty chain takes
  // it as head at once, so only a non-empty chain needs a link table write.
  assign alloc_chain_empty = ~nonempty[alloc_context];
  assign append_request    = alloc_valid & nonempty[alloc_context];
  assign append_key        = tail[alloc_context];

  // Delivery reads go first, then queued appends, then the walker.
  assign queue_pop       = queue_valid & ~deliver_read;
  assign direct_write    = append_request & ~queue_valid & ~deliver_read;
  assign queue_push      = append_request & ~direct_write;
  assign write_now       = queue_pop | direct_write;
  assign write_key       = queue_pop ? queue_key : append_key;
  assign write_value     = queue_pop ? queue_value : alloc_slot;
  assign walk_read_grant = walk_read & ~deliver_read & ~write_now & ~append_request;

  // An allocation that meets a queued append holds off the next one.
  assign append_room = ~(queue_valid & alloc_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= queue_push | (queue_valid & ~queue_pop);
    end
  end

  hau_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_key   <= append_key;
    queue_value <= alloc_slot;
  end

  // One entry is enough only with the hold-off above and because delivery
  // never reads the link table in two cycles in a row. That is argued, not
  // proved, so simulation checks it.
  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(queue_push & queue_valid & ~queue_pop));
    end
  end

  // Write of the previous cycle, which a read issued before it missed
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    recent_key   <= write_key;
    recent_value <= write_value;
  end

  // ---------------------------------------------------------------------------
  // Link table port
  // ---------------------------------------------------------------------------

  assign link_enable     = deliver_read | write_now | walk_read_grant;
  assign link_write      = ~deliver_read & write_now;
  assign link_address    = deliver_read ? deliver_slot : (write_now ? write_key : walk_slot);
  assign link_write_data = write_value;

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= deliver_read | walk_read_grant;
      second_valid <= first_valid & (first_walk | deliver_resolve);
    end
  end

  always_ff @(posedge clk) begin
    first_walk     <= ~deliver_read;
    first_slot     <= deliver_read ? deliver_slot : walk_slot;
    second_walk    <= first_walk;
    second_slot    <= first_slot;
    second_context <= first_walk ? walk_context : deliver_context;
    second_data    <= link_read_data;
  end

  // ---------------------------------------------------------------------------
  // Resolve, two cycles after the read
  // ---------------------------------------------------------------------------

  // The read missed an append still queued, the write of the previous cycle and
  // an allocation in this cycle. The newest of them wins.
  assign at_tail    = tail[second_context] == second_slot;
  assign same_alloc = alloc_valid & (alloc_context == second_context);
  assign last       = at_tail & ~same_alloc;

  always_comb begin
    next = second_data;
    if (recent_valid && (recent_key == second_slot)) begin
      next = recent_value;
    end
    if (queue_valid && (queue_key == second_slot)) begin
      next = queue_value;
    end
    if (at_tail && same_alloc) begin
      next = alloc_slot;
    end
  end

  assign head_set_valid    = second_valid & ~second_walk & ~last;
  assign head_set_slot     = next;
  assign walk_result_valid = second_valid & second_walk;
  assign walk_result_last  = last;
  assign walk_result_next  = next;

  // ---------------------------------------------------------------------------
  // Head and tail registers
  // ---------------------------------------------------------------------------

  // Two gates per context. The head gate opens on every delivery resolve
  // of the context, which keeps the tail compare out of its enable.
  for (genvar c = 0; c < 32; c++) begin : g_context
    logic       alloc_here;
    logic       resolve_here;
    logic       tail_clock;
    logic       head_clock;
    logic [7:0] context_tail;
    logic [7:0] context_head;
    logic       context_nonempty;

    assign alloc_here   = alloc_valid & (alloc_context == 5'(c));
    assign resolve_here = second_valid & ~second_walk & (second_context == 5'(c));

    hau_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (reset | alloc_here),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    hau_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (reset | alloc_here | resolve_here),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge tail_clock) begin
      if (reset) begin
        context_tail <= '0;
      end else begin
        context_tail <= alloc_slot;
      end
    end

    always_ff @(posedge head_clock) begin
      if (reset) begin
        context_nonempty <= 1'b0;
        context_head     <= '0;
      end else begin
        if (alloc_here) begin
          context_nonempty <= 1'b1;
        end
        if (resolve_here && last) begin
          context_nonempty <= 1'b0;
        end
        if (alloc_here && !context_nonempty) begin
          context_head <= alloc_slot;
        end
        if (resolve_here && !last) begin
          context_head <= next;
        end
      end
    end

    assign tail[c]     = context_tail;
    assign head[c]     = context_head;
    assign nonempty[c] = context_nonempty;
  end

  assign walk_head_valid = nonempty[walk_context];
  assign walk_head_slot  = head[walk_context];

endmodule
