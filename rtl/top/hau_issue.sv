// ----------------------------------------------------------------------------
// hau_issue.sv  Issue queues, line sender and partition line requests
// ----------------------------------------------------------------------------

module hau_issue (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Allocation
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_slot,
  input  logic [1:0]       alloc_port,
  input  logic             alloc_write,
  input  logic [4:0]       alloc_context,
  input  logic [7:0]       alloc_id,
  input  logic [1:0]       alloc_fragment,
  input  logic [40:0]      alloc_address,
  input  logic             alloc_held,
  output logic             alloc_bypass,
  output logic [3:0]       issue_room,

  // Walker requeue
  input  logic             walk_push,
  input  logic [7:0]       walk_push_slot,
  input  logic [1:0]       walk_push_port,
  output logic [3:0]       walk_room,

  // Retry queue
  input  logic             retry_pick_valid,
  input  logic [7:0]       retry_pick_slot,
  output logic             retry_take,
  output logic             retry_credit,
  input  logic [3:0]       retry_grant,
  output logic [3:0][7:0]  retry_credits,

  // Tag table read
  output logic             tag_read_valid,
  output logic [7:0]       tag_read_slot,
  input  logic             tag_read_grant,
  input  logic [59:0]      tag_read_data,

  // Park state
  input  logic [31:0]      parked,
  input  logic             walk_requeue,
  input  logic [4:0]       walk_context,

  // Departures
  output logic             depart_valid,
  output logic [7:0]       depart_slot,
  output logic             depart_sent,
  output logic             depart_retry,

  // Line requests toward the partitions
  output logic [3:0]       lreq_valid,
  input  logic [3:0]       lreq_ready,
  output logic [3:0][7:0]  lreq_slot,
  output logic [3:0]       lreq_write,
  output logic [3:0][4:0]  lreq_context,
  output logic [3:0][7:0]  lreq_id,
  output logic [3:0][1:0]  lreq_fragment,
  output logic [3:0][40:0] lreq_address
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int DEPTH = 8;

  logic [3:0][DEPTH-1:0][7:0] queue;
  logic [3:0][2:0]            write_pointer;
  logic [3:0][2:0]            read_pointer;
  logic [3:0][3:0]            count;
  logic [3:0]                 alloc_push;
  logic [3:0]                 pop;

  logic                       s0_valid;
  logic [7:0]                 s0_slot;
  logic                       s0_retry;
  logic [1:0]                 s0_port;
  logic                       s1_valid;
  logic [7:0]                 s1_slot;
  logic                       s1_retry;
  logic [1:0]                 s1_port;
  logic                       s2_valid;
  logic [7:0]                 s2_slot;
  logic                       s2_retry;
  logic [1:0]                 s2_port;

  logic [3:0]                 ready_q;
  logic [3:0]                 valid_q;
  logic [3:0]                 ready_usable;
  logic [3:0]                 grant_q;
  logic [3:0]                 reserved;
  logic [3:0]                 reserved_early;
  logic [3:0]                 retry_hold;
  logic [3:0]                 port_free;
  logic                       s0_advance;
  logic                       select_open;
  logic [4:0]                 candidate;
  logic [2:0]                 select_pointer;
  logic                       select_valid;
  logic [2:0]                 select_source;
  logic                       retry_in_flight;
  logic [1:0]                 quiet;

  logic [40:0]                tag_address;
  logic [4:0]                 tag_context;
  logic [7:0]                 tag_id;
  logic [1:0]                 tag_fragment;
  logic [1:0]                 tag_port;
  logic                       tag_write;
  logic                       s2_held;
  logic [1:0]                 send_port;
  logic                       send;
  logic [3:0]                 credit_use;
  logic [3:0]                 credit_used;
  logic [3:0]                 load_from_alloc;
  logic [3:0]                 load_from_tag;
  logic [3:0]                 tag_bound;
  logic                       select_clock;

  // ---------------------------------------------------------------------------
  // Port reservation
  // ---------------------------------------------------------------------------

  // lreq_ready is registered at the top's edge. The flop shows the ready
  // that the port had a cycle ago, which is stale only in the cycle after a
  // transfer: ready stays high for a second line only when the port has room
  // for two.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
      valid_q <= '0;
    end else begin
      ready_q <= lreq_ready;
      valid_q <= lreq_valid;
    end
  end

  assign ready_usable = ready_q & ~valid_q;

  // A queued line reserves its port's request register from selection on,
  // so the register is free when the tag table data comes back. A retried
  // line reserves it in its last stage, where its port is known. A line is
  // only started toward a port that is ready, so it never waits in the
  // request register for a credit while its context may park.
  for (genvar p = 0; p < 4; p++) begin : g_reserve
    assign reserved_early[p] = (s0_valid & ~s0_retry & (s0_port == 2'(p)))
                             | (s1_valid & ~s1_retry & (s1_port == 2'(p)));
    assign reserved[p]       = reserved_early[p]
                             | (s2_valid & (s2_retry ? (tag_port == 2'(p)) : (s2_port == 2'(p))));
    assign port_free[p]      = ~lreq_valid[p] & ~reserved[p] & ready_usable[p] & ~retry_hold[p];
  end

  // A retried line that has a retry credit but finds its port busy holds
  // the port against new lines until a retried line leaves on it. The
  // port's ready then only rises, and nothing else takes the port, so the
  // line goes on its next pass. Without the hold it would meet the port on
  // a fixed loop and could find it taken at every pass.
  for (genvar p = 0; p < 4; p++) begin : g_hold
    always_ff @(posedge clk) begin
      if (reset) begin
        retry_hold[p] <= 1'b0;
      end else if (s2_valid && s2_retry && (tag_port == 2'(p))) begin
        retry_hold[p] <= ~s2_held & ~send & (retry_credits[p] != 8'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue queues
  // ---------------------------------------------------------------------------

  // A new line goes straight to an idle port and skips the tag table read.
  assign alloc_bypass = alloc_valid & ~alloc_held & (count[alloc_port] == 4'd0) & port_free[alloc_port];

  // The walker's room is a flop, taken from the count's next value
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [1:0] pushes;
    logic [3:0] count_next;

    assign alloc_push[p] = alloc_valid & ~alloc_held & ~alloc_bypass & (alloc_port == 2'(p));
    assign pushes        = {1'b0, alloc_push[p]} + {1'b0, walk_push & (walk_push_port == 2'(p))};
    assign issue_room[p] = count[p] <= 4'(DEPTH - 2);
    assign count_next    = count[p] + 4'(pushes) - 4'(pop[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[p] <= '0;
        read_pointer[p]  <= '0;
        count[p]         <= '0;
        walk_room[p]     <= 1'b1;
      end else begin
        write_pointer[p] <= write_pointer[p] + 3'(pushes);
        read_pointer[p]  <= read_pointer[p] + 3'(pop[p]);
        count[p]         <= count_next;
        walk_room[p]     <= count_next <= 4'(DEPTH - 3);
      end
    end

    // One gate per entry. A walker push goes to the entry after an
    // allocation's push of the same cycle.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic       alloc_here;
      logic       walk_here;
      logic       entry_clock;
      logic [7:0] entry_slot;

      assign alloc_here = alloc_push[p] & (write_pointer[p] == 3'(i));
      assign walk_here  = walk_push & (walk_push_port == 2'(p)) & ((write_pointer[p] + 3'(alloc_push[p])) == 3'(i));

      hau_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_here | walk_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= walk_here ? walk_push_slot : alloc_slot;
      end

      assign queue[p][i] = entry_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Sender selection
  // ---------------------------------------------------------------------------

  // Sources 0 to 3 are the issue queues, source 4 the retry queue. A retried
  // line goes one at a time, and the retry pick waits two cycles after it so
  // that the slot table has caught up.
  assign retry_in_flight = (s0_valid & s0_retry) | (s1_valid & s1_retry) | (s2_valid & s2_retry);
  assign s0_advance      = s0_valid & tag_read_grant;
  assign select_open     = ~s0_valid | s0_advance;

  for (genvar p = 0; p < 4; p++) begin : g_candidate
    assign candidate[p] = (count[p] != 4'd0) & port_free[p];
  end
  assign candidate[4] = retry_pick_valid & ~retry_in_flight & (quiet == 2'd0);

  always_comb begin
    select_valid  = 1'b0;
    select_source = '0;
    for (int i = 4; i >= 0; i--) begin
      logic [3:0] source;
      source = {1'b0, select_pointer} + 4'(i);
      if (source > 4'd4) begin
        source = source - 4'd5;
      end
      if (candidate[source[2:0]]) begin
        select_valid  = 1'b1;
        select_source = source[2:0];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign pop[p] = select_open & select_valid & (select_source == 3'(p));
  end
  assign retry_take = select_open & select_valid & (select_source == 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      select_pointer <= '0;
      s0_valid       <= 1'b0;
    end else if (select_open) begin
      s0_valid <= select_valid;
      if (select_valid) begin
        select_pointer <= (select_source == 3'd4) ? 3'd0 : select_source + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_retry <= 1'b0;
      s0_port  <= '0;
    end else if (select_open && select_valid) begin
      s0_retry <= select_source == 3'd4;
      s0_port  <= select_source[1:0];
    end
  end

  hau_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_open & select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    s0_slot <= (select_source == 3'd4) ? retry_pick_slot : queue[select_source[1:0]][read_pointer[select_source[1:0]]];
  end

  assign tag_read_valid = s0_valid;
  assign tag_read_slot  = s0_slot;

  // ---------------------------------------------------------------------------
  // Tag table read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_advance;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_retry <= 1'b0;
      s1_port  <= '0;
      s2_retry <= 1'b0;
      s2_port  <= '0;
    end else begin
      s1_retry <= s0_retry;
      s1_port  <= s0_port;
      s2_retry <= s1_retry;
      s2_port  <= s1_port;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot  <= s0_slot;
    s2_slot  <= s1_slot;
    tag_address  <= tag_read_data[40:0];
    tag_context  <= tag_read_data[45:41];
    tag_id       <= tag_read_data[53:46];
    tag_fragment <= tag_read_data[55:54];
    tag_port     <= tag_read_data[58:57];
    tag_write    <= tag_read_data[59];
  end

  // ---------------------------------------------------------------------------
  // Departure
  // ---------------------------------------------------------------------------

  // A line of a parked context leaves as held, unless its context is in the
  // requeue pass of its walk. A retried line that finds no credit or a busy
  // port stays in the retry queue, and with a credit it holds the port.
  assign s2_held   = parked[tag_context] & ~(walk_requeue & (walk_context == tag_context));
  assign send_port = s2_retry ? tag_port : s2_port;
  assign send      = s2_valid & ~s2_held
                   & (~s2_retry
                      | ((retry_credits[tag_port] != 8'd0)
                         & ~lreq_valid[tag_port]
                         & ready_usable[tag_port]
                         & ~reserved_early[tag_port]
                         & ~(alloc_bypass & (alloc_port == tag_port))));

  assign depart_valid = s2_valid & (s2_held | send);
  assign depart_slot  = s2_slot;
  assign depart_sent  = ~s2_held;
  assign depart_retry = s2_retry;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= '0;
    end else if (s2_valid && s2_retry) begin
      quiet <= 2'd2;
    end else if (quiet != 2'd0) begin
      quiet <= quiet - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Retry credits
  // ---------------------------------------------------------------------------

  // Grants are registered at the top's edge, and a use is taken off the
  // count a cycle late, which is safe because retried lines are sent at
  // least three cycles apart. The picker's credit flag follows the counts a
  // cycle later. A retried line picked on a stale flag finds no credit in
  // the last stage and stays in the retry queue.
  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic       count_clock;
    logic [7:0] credits;

    assign credit_use[p] = send & s2_retry & (tag_port == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        grant_q[p]     <= 1'b0;
        credit_used[p] <= 1'b0;
      end else begin
        grant_q[p]     <= retry_grant[p];
        credit_used[p] <= credit_use[p];
      end
    end

    hau_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (reset | grant_q[p] | credit_used[p]),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        credits <= '0;
      end else begin
        credits <= credits + 8'(grant_q[p]) - 8'(credit_used[p]);
      end
    end

    assign retry_credits[p] = credits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_credit <= 1'b0;
    end else begin
      retry_credit <= |retry_credits;
    end
  end

  // ---------------------------------------------------------------------------
  // Line request registers
  // ---------------------------------------------------------------------------

  // The fields follow their source while the register is empty, chosen
  // from flops: a line in the last stage holds its port's register, so a
  // bypassed allocation never meets it. Only the valid flag waits for the
  // send decision.
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic        request_clock;
    logic [7:0]  request_slot;
    logic        request_write;
    logic [4:0]  request_context;
    logic [7:0]  request_id;
    logic [1:0]  request_fragment;
    logic [40:0] request_address;

    assign load_from_alloc[p] = alloc_bypass & (alloc_port == 2'(p));
    assign load_from_tag[p]   = send & (send_port == 2'(p));
    assign tag_bound[p]       = s2_valid & (send_port == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        lreq_valid[p] <= 1'b0;
      end else if (load_from_alloc[p] || load_from_tag[p]) begin
        lreq_valid[p] <= 1'b1;
      end else if (lreq_ready[p]) begin
        lreq_valid[p] <= 1'b0;
      end
    end

    // The fields load only while the register is empty
    hau_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (~lreq_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      if (tag_bound[p]) begin
        request_slot     <= s2_slot;
        request_write    <= tag_write;
        request_context  <= tag_context;
        request_id       <= tag_id;
        request_fragment <= tag_fragment;
        request_address  <= tag_address;
      end else begin
        request_slot     <= alloc_slot;
        request_write    <= alloc_write;
        request_context  <= alloc_context;
        request_id       <= alloc_id;
        request_fragment <= alloc_fragment;
        request_address  <= alloc_address;
      end
    end

    assign lreq_slot[p]     = request_slot;
    assign lreq_write[p]    = request_write;
    assign lreq_context[p]  = request_context;
    assign lreq_id[p]       = request_id;
    assign lreq_fragment[p] = request_fragment;
    assign lreq_address[p]  = request_address;
  end

endmodule
