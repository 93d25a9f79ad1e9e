// ----------------------------------------------------------------------------
// hau_line_track.sv  Line states, retry queue, park and resume walker
// ----------------------------------------------------------------------------

module hau_line_track (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Allocation
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_slot,
  input  logic [4:0]      alloc_context,
  input  logic [1:0]      alloc_port,
  input  logic            alloc_write,
  input  logic            alloc_chain_empty,
  input  logic            alloc_bypass,
  output logic            alloc_held,

  // Free-list prefetch
  input  logic            reserve_valid,
  input  logic [7:0]      reserve_slot,
  output logic [255:0]    free_vector,

  // Departures
  input  logic            depart_valid,
  input  logic [7:0]      depart_slot,
  input  logic            depart_sent,
  input  logic            depart_retry,

  // Commits and chunks from the partitions
  input  logic [3:0]      commit_valid,
  input  logic [3:0][7:0] commit_slot,
  input  logic [3:0][1:0] commit_status,
  output logic [3:0]      retry_accepted,
  output logic [1:0]      fault_valid,
  input  logic [3:0][7:0] chunk_slot,
  output logic [3:0]      chunk_accept,

  // Retry queue
  input  logic            retry_credit,
  output logic            retry_pick_valid,
  output logic [7:0]      retry_pick_slot,
  input  logic            retry_take,

  // Delivery
  output logic [255:0]    ready_vector,
  output logic [255:0]    early_vector,
  input  logic            take_valid,
  input  logic [7:0]      take_slot,
  input  logic            take_notice,
  output logic            notice_block,
  output logic            follow_valid,
  output logic [7:0]      follow_slot,
  input  logic            free_valid,
  input  logic [7:0]      free_slot,
  input  logic            head_valid,
  input  logic [7:0]      head_slot,
  input  logic            restore_valid,
  input  logic [7:0]      restore_slot,
  input  logic [1:0]      deliver_busy,
  input  logic [1:0][4:0] deliver_busy_context,

  // Resumes
  input  logic            resume_valid,
  input  logic [4:0]      resume_context,
  output logic            resume_counted,

  // Walker toward the chains
  output logic [4:0]      walk_context,
  input  logic            walk_head_valid,
  input  logic [7:0]      walk_head_slot,
  output logic            walk_read,
  output logic [7:0]      walk_slot,
  input  logic            walk_read_grant,
  input  logic            walk_result_valid,
  input  logic            walk_result_last,
  input  logic [7:0]      walk_result_next,

  // Walker toward the issue queues
  input  logic [3:0]      walk_room,
  output logic            walk_push,
  output logic [1:0]      walk_push_port,

  // Park state
  output logic [31:0]     parked,
  output logic            walk_active,
  output logic            walk_requeue
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETTLE,
    WALK_START,
    WALK_STEP,
    WALK_WAIT,
    WALK_BACKOFF
  } walk_state_t;

  walk_state_t  walk_state;
  logic [31:0]  pending;
  logic [31:0]  refault;
  logic [1:0][4:0] fault_context;
  logic         drain_retry;
  logic         not_drained;
  logic [4:0]   walk_timer;
  logic [255:0] retry_vector;
  logic         walk_in_queue;
  logic         walk_to_issue;
  logic [1:0]   walk_port;
  logic         walk_step;
  logic         walk_requeue_step;
  logic         pending_found;
  logic [4:0]   pending_context;
  logic         deliver_holds_context;
  logic         walk_end;
  logic         walk_seen;
  logic         walk_looked;
  logic         resume_again;
  logic         pending_enable;
  logic         pending_clock;
  logic         park_enable;
  logic         park_clock;
  logic         walk_slot_enable;
  logic         walk_slot_clock;

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  // A line of a parked context is held at once. Parked also covers the
  // context's walk, which ends in the cycle after the walker passes its tail.
  assign alloc_held = parked[alloc_context];

  hau_slot_table u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_held     (alloc_held),
    .alloc_bypass   (alloc_bypass),
    .alloc_port     (alloc_port),
    .alloc_write    (alloc_write),
    .alloc_context  (alloc_context),
    .alloc_head     (alloc_chain_empty),
    .reserve_valid  (reserve_valid),
    .reserve_slot   (reserve_slot),
    .depart_valid   (depart_valid),
    .depart_slot    (depart_slot),
    .depart_sent    (depart_sent),
    .depart_retry   (depart_retry),
    .commit_valid   (commit_valid),
    .commit_slot    (commit_slot),
    .commit_status  (commit_status),
    .retry_accepted (retry_accepted),
    .fault_valid    (fault_valid),
    .fault_context  (fault_context),
    .chunk_slot     (chunk_slot),
    .chunk_accept   (chunk_accept),
    .walk_slot      (walk_slot),
    .walk_requeue   (walk_requeue_step),
    .walk_in_queue  (walk_in_queue),
    .walk_to_issue  (walk_to_issue),
    .walk_port      (walk_port),
    .take_valid     (take_valid),
    .take_slot      (take_slot),
    .take_notice    (take_notice),
    .notice_block   (notice_block),
    .follow_valid   (follow_valid),
    .follow_slot    (follow_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .restore_valid  (restore_valid),
    .restore_slot   (restore_slot),
    .free_vector    (free_vector),
    .retry_vector   (retry_vector),
    .ready_vector   (ready_vector),
    .early_vector   (early_vector)
  );

  // ---------------------------------------------------------------------------
  // Retry queue
  // ---------------------------------------------------------------------------

  // Without a credit the queue is served only to drain lines of a context
  // whose resume waits, which then leave as held.
  hau_slot_pick #(
    .ROUND_ROBIN  (1'b1),
    .BACK_TO_BACK (1'b0)
  ) u_retry_pick (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (retry_vector & {256{retry_credit | drain_retry}}),
    .early      ('0),
    .take       (retry_take),
    .pick_valid (retry_pick_valid),
    .pick_slot  (retry_pick_slot)
  );

  // ---------------------------------------------------------------------------
  // Park and resume
  // ---------------------------------------------------------------------------

  assign resume_counted = resume_valid & parked[resume_context];
  assign resume_again   = resume_valid & (resume_context == walk_context);

  // The park gate opens on every cycle of the requeue pass that can end
  // it, which keeps the chain's tail compare out of the enable.
  assign pending_enable = reset | resume_counted | ((walk_state == WALK_IDLE) & pending_found);
  assign park_enable    = reset | (|fault_valid) | resume_counted
                        | (walk_requeue & ((walk_state == WALK_START) | ((walk_state == WALK_WAIT) & walk_result_valid)));

  hau_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  hau_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (park_enable),
    .test_enable (scan_en),
    .gated_clk   (park_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      pending <= '0;
    end else begin
      if (resume_counted) begin
        pending[resume_context] <= 1'b1;
      end
      if ((walk_state == WALK_IDLE) && pending_found) begin
        pending[pending_context] <= 1'b0;
      end
    end
  end

  // A context parks at the edge that makes its line faulted. Its refault
  // flag, set by every park and cleared by an accepted resume, keeps it
  // parked at the end of a walk for a fault answered after that resume,
  // wherever the walk was. A resume taken during the walk repeats it, and
  // a park in the walk's last cycle wins.
  always_ff @(posedge park_clock) begin
    if (reset) begin
      parked  <= '0;
      refault <= '0;
    end else begin
      if (walk_end) begin
        parked[walk_context] <= refault[walk_context] | pending[walk_context] | resume_again;
      end
      if (resume_counted) begin
        refault[resume_context] <= 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        if (fault_valid[c]) begin
          parked[fault_context[c]]  <= 1'b1;
          refault[fault_context[c]] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    pending_found   = 1'b0;
    pending_context = '0;
    for (int c = 31; c >= 0; c--) begin
      if (pending[c] && parked[c]) begin
        pending_found   = 1'b1;
        pending_context = 5'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------

  // A check pass first confirms that none of the context's lines is still in
  // an issue or retry queue. The requeue pass then walks the chain again.
  // Delivery skips the context from the start of the first pass to the end
  // of the second, so the chain only grows at its tail meanwhile.
  assign deliver_holds_context = (deliver_busy[0] & (deliver_busy_context[0] == walk_context))
                               | (deliver_busy[1] & (deliver_busy_context[1] == walk_context));

  assign walk_read         = (walk_state == WALK_STEP) & walk_looked & (~walk_requeue | walk_room[walk_port]);
  assign walk_step         = walk_read & walk_read_grant;
  assign walk_requeue_step = walk_step & walk_requeue;
  assign walk_push         = walk_requeue_step & walk_to_issue;
  assign walk_push_port    = walk_port;
  assign walk_active       = (walk_state != WALK_IDLE) & (walk_state != WALK_BACKOFF);
  assign walk_end          = walk_requeue
                           & (((walk_state == WALK_WAIT) & walk_result_valid & walk_result_last)
                              | ((walk_state == WALK_START) & ~walk_head_valid));

  // The slot table's lookup of walk_slot is ready two cycles after the
  // walker reaches the step state on it.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_seen   <= 1'b0;
      walk_looked <= 1'b0;
    end else begin
      walk_seen   <= (walk_state == WALK_STEP) & ~walk_step;
      walk_looked <= walk_seen & (walk_state == WALK_STEP) & ~walk_step;
    end
  end

  assign walk_slot_enable = reset | (walk_state == WALK_START) | ((walk_state == WALK_WAIT) & walk_result_valid);

  hau_clock_gate u_walk_slot_gate (
    .clk         (clk),
    .enable      (walk_slot_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_slot_clock)
  );

  always_ff @(posedge walk_slot_clock) begin
    if (reset) begin
      walk_slot <= '0;
    end else if (walk_state == WALK_START) begin
      walk_slot <= walk_head_slot;
    end else begin
      walk_slot <= walk_result_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state   <= WALK_IDLE;
      walk_context <= '0;
      walk_requeue <= 1'b0;
      walk_timer   <= '0;
      not_drained  <= 1'b0;
      drain_retry  <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (pending_found) begin
            walk_state   <= WALK_SETTLE;
            walk_context <= pending_context;
            walk_requeue <= 1'b0;
            walk_timer   <= 5'd3;
          end
        end

        // In-flight deliveries of the context finish before the chain is read
        WALK_SETTLE: begin
          if (walk_timer != 5'd0) begin
            walk_timer <= walk_timer - 5'd1;
          end else if (!deliver_holds_context) begin
            walk_state <= WALK_START;
          end
        end

        WALK_START: begin
          not_drained <= 1'b0;
          if (walk_head_valid) begin
            walk_state <= WALK_STEP;
          end else if (walk_requeue) begin
            walk_state   <= WALK_IDLE;
            walk_requeue <= 1'b0;
          end else begin
            walk_requeue <= 1'b1;
            drain_retry  <= 1'b0;
          end
        end

        WALK_STEP: begin
          if (walk_step) begin
            walk_state <= WALK_WAIT;
            if (!walk_requeue && walk_in_queue) begin
              not_drained <= 1'b1;
            end
          end
        end

        WALK_WAIT: begin
          if (walk_result_valid) begin
            if (!walk_result_last) begin
              walk_state <= WALK_STEP;
            end else if (walk_requeue) begin
              walk_state   <= WALK_IDLE;
              walk_requeue <= 1'b0;
            end else if (not_drained) begin
              walk_state  <= WALK_BACKOFF;
              walk_timer  <= 5'd31;
              drain_retry <= 1'b1;
            end else begin
              walk_state   <= WALK_START;
              walk_requeue <= 1'b1;
              drain_retry  <= 1'b0;
            end
          end
        end

        // Delivery resumes for the context while its queues drain
        WALK_BACKOFF: begin
          if (walk_timer != 5'd0) begin
            walk_timer <= walk_timer - 5'd1;
          end else begin
            walk_state <= WALK_SETTLE;
            walk_timer <= 5'd3;
          end
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

endmodule
