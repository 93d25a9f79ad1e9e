diff -ru a/rtl/top/hau.sv b/rtl/top/hau.sv
--- a/rtl/top/hau.sv
+++ b/rtl/top/hau.sv
@@ -130,6 +130,7 @@
   logic [3:0][7:0]     commit_slot;
   logic [3:0][1:0]     commit_status;
   logic [3:0]          retry_accepted;
+  logic [1:0]          fault_valid;
 
   // Pulls
   logic [3:0]          wdp_req_valid;
@@ -408,6 +409,7 @@
     .commit_slot          (commit_slot),
     .commit_status        (commit_status),
     .retry_accepted       (retry_accepted),
+    .fault_valid          (fault_valid),
     .chunk_slot           (check_slot),
     .chunk_accept         (chunk_accept),
     .retry_credit         (retry_credit),
@@ -426,8 +428,6 @@
     .head_slot            (head_set_slot),
     .restore_valid        (restore_valid),
     .restore_slot         (restore_slot),
-    .notice_valid         (notice_valid),
-    .notice_context       (notice_context),
     .deliver_busy         (deliver_busy),
     .deliver_busy_context (deliver_busy_context),
     .resume_valid         (resume_valid),
@@ -626,7 +626,7 @@
     .retry_credits   (retry_credits),
     .line_done       (line_done),
     .retry_accepted  (retry_accepted),
-    .fault_accepted  (notice_valid),
+    .fault_accepted  (fault_valid),
     .resume_counted  (resume_counted),
     .crc_error       (crc_error),
     .replay          (replay)
diff -ru a/rtl/top/hau_line_track.sv b/rtl/top/hau_line_track.sv
--- a/rtl/top/hau_line_track.sv
+++ b/rtl/top/hau_line_track.sv
@@ -33,6 +33,7 @@
   input  logic [3:0][7:0] commit_slot,
   input  logic [3:0][1:0] commit_status,
   output logic [3:0]      retry_accepted,
+  output logic [1:0]      fault_valid,
   input  logic [3:0][7:0] chunk_slot,
   output logic [3:0]      chunk_accept,
 
@@ -55,8 +56,6 @@
   input  logic [7:0]      head_slot,
   input  logic            restore_valid,
   input  logic [7:0]      restore_slot,
-  input  logic            notice_valid,
-  input  logic [4:0]      notice_context,
   input  logic [1:0]      deliver_busy,
   input  logic [1:0][4:0] deliver_busy_context,
 
@@ -102,7 +101,8 @@
 
   walk_state_t  walk_state;
   logic [31:0]  pending;
-  logic         refault;
+  logic [31:0]  refault;
+  logic [1:0][4:0] fault_context;
   logic         drain_retry;
   logic         not_drained;
   logic [4:0]   walk_timer;
@@ -144,6 +144,7 @@
     .alloc_bypass   (alloc_bypass),
     .alloc_port     (alloc_port),
     .alloc_write    (alloc_write),
+    .alloc_context  (alloc_context),
     .alloc_head     (alloc_chain_empty),
     .reserve_valid  (reserve_valid),
     .reserve_slot   (reserve_slot),
@@ -155,6 +156,8 @@
     .commit_slot    (commit_slot),
     .commit_status  (commit_status),
     .retry_accepted (retry_accepted),
+    .fault_valid    (fault_valid),
+    .fault_context  (fault_context),
     .chunk_slot     (chunk_slot),
     .chunk_accept   (chunk_accept),
     .walk_slot      (walk_slot),
@@ -208,7 +211,7 @@
   // The park gate opens on every cycle of the requeue pass that can end
   // it, which keeps the chain's tail compare out of the enable.
   assign pending_enable = reset | resume_counted | ((walk_state == WALK_IDLE) & pending_found);
-  assign park_enable    = reset | notice_valid
+  assign park_enable    = reset | (|fault_valid) | resume_counted
                         | (walk_requeue & ((walk_state == WALK_START) | ((walk_state == WALK_WAIT) & walk_result_valid)));
 
   hau_clock_gate u_pending_gate (
@@ -238,22 +241,27 @@
     end
   end
 
+  // A context parks at the edge that makes its line faulted. Its refault
+  // flag, set by every park and cleared by an accepted resume, keeps it
+  // parked at the end of a walk for a fault answered after that resume,
+  // wherever the walk was. A resume taken during the walk repeats it, and
+  // a park in the walk's last cycle wins.
   always_ff @(posedge park_clock) begin
     if (reset) begin
       parked  <= '0;
-      refault <= 1'b0;
+      refault <= '0;
     end else begin
-      // A fault noticed during the requeue pass keeps the context parked
-      // after the walk, for the resume that answers the new notice. A resume
-      // taken during the walk repeats it.
       if (walk_end) begin
-        parked[walk_context] <= refault | pending[walk_context] | resume_again;
-        refault              <= 1'b0;
-      end else if (notice_valid && walk_requeue && (notice_context == walk_context)) begin
-        refault <= 1'b1;
+        parked[walk_context] <= refault[walk_context] | pending[walk_context] | resume_again;
       end
-      if (notice_valid) begin
-        parked[notice_context] <= 1'b1;
+      if (resume_counted) begin
+        refault[resume_context] <= 1'b0;
+      end
+      for (int c = 0; c < 2; c++) begin
+        if (fault_valid[c]) begin
+          parked[fault_context[c]]  <= 1'b1;
+          refault[fault_context[c]] <= 1'b1;
+        end
       end
     end
   end
diff -ru a/rtl/top/hau_regs.sv b/rtl/top/hau_regs.sv
--- a/rtl/top/hau_regs.sv
+++ b/rtl/top/hau_regs.sv
@@ -25,7 +25,7 @@
   // Events
   input  logic            line_done,
   input  logic [3:0]      retry_accepted,
-  input  logic            fault_accepted,
+  input  logic [1:0]      fault_accepted,
   input  logic            resume_counted,
   input  logic [3:0]      crc_error,
   input  logic [3:0]      replay
@@ -59,9 +59,10 @@
   logic [3:0][15:0] crc_errors;
   logic [3:0][15:0] replays;
   logic [2:0]       retry_count;
+  logic [1:0]       fault_count;
   logic             line_event;
   logic [3:0]       retry_event;
-  logic             fault_event;
+  logic [1:0]       fault_event;
   logic             resume_event;
   logic [3:0]       crc_event;
   logic [3:0]       replay_event;
@@ -182,7 +183,7 @@
     if (reset) begin
       line_event   <= 1'b0;
       retry_event  <= '0;
-      fault_event  <= 1'b0;
+      fault_event  <= '0;
       resume_event <= 1'b0;
       crc_event    <= '0;
       replay_event <= '0;
@@ -199,6 +200,9 @@
   assign retry_count = 3'(retry_event[0]) + 3'(retry_event[1])
                      + 3'(retry_event[2]) + 3'(retry_event[3]);
 
+  // Both commit channels can take a page fault in one cycle
+  assign fault_count = 2'(fault_event[0]) + 2'(fault_event[1]);
+
   // One gate per counter, open on its event and in reset
   hau_clock_gate u_lines_gate (
     .clk         (clk),
@@ -216,7 +220,7 @@
 
   hau_clock_gate u_faults_gate (
     .clk         (clk),
-    .enable      (reset | fault_event),
+    .enable      (reset | (|fault_event)),
     .test_enable (scan_en),
     .gated_clk   (faults_clock)
   );
@@ -248,7 +252,7 @@
     if (reset) begin
       faults <= '0;
     end else begin
-      faults <= faults + 32'd1;
+      faults <= faults + 32'(fault_count);
     end
   end
 
diff -ru a/rtl/top/hau_slot_table.sv b/rtl/top/hau_slot_table.sv
--- a/rtl/top/hau_slot_table.sv
+++ b/rtl/top/hau_slot_table.sv
@@ -16,6 +16,7 @@
   input  logic            alloc_bypass,
   input  logic [1:0]      alloc_port,
   input  logic            alloc_write,
+  input  logic [4:0]      alloc_context,
   input  logic            alloc_head,
 
   // Free-list prefetch
@@ -33,6 +34,8 @@
   input  logic [3:0][7:0] commit_slot,
   input  logic [3:0][1:0] commit_status,
   output logic [3:0]      retry_accepted,
+  output logic [1:0]      fault_valid,
+  output logic [1:0][4:0] fault_context,
   input  logic [3:0][7:0] chunk_slot,
   output logic [3:0]      chunk_accept,
 
@@ -85,6 +88,7 @@
   logic [255:0][2:0] state;
   logic [255:0][1:0] port;
   logic [255:0]      write;
+  logic [255:0][4:0] line_context;
   logic [255:0]      head;
   logic [255:0]      notice;
 
@@ -301,11 +305,12 @@
   // except for a second commit of one slot, which the compare with the
   // commit in the later stage drops, whether that one counts or not.
   for (genvar c = 0; c < 2; c++) begin : g_commit
-    logic [255:0] sent_vector;
-    logic [15:0]  group_sent;
-    logic [15:0]  group_ok;
-    logic         accepted;
-    logic         repeated;
+    logic [255:0]     sent_vector;
+    logic [15:0]      group_sent;
+    logic [15:0]      group_ok;
+    logic [15:0][4:0] group_context;
+    logic             accepted;
+    logic             repeated;
 
     assign sent_vector = channel_odd[c] ? sent_on_port[2*c+1] : sent_on_port[2*c];
     assign repeated    = accepted_valid[c] & (accepted_slot[c] == channel_slot[c]);
@@ -322,6 +327,13 @@
       end
     end
 
+    // The slot's context is looked up the same way, for a page fault
+    for (genvar g = 0; g < 16; g++) begin : g_context
+      always_ff @(posedge clk) begin
+        group_context[g] <= line_context[16*g + channel_slot[c][3:0]];
+      end
+    end
+
     always_ff @(posedge clk) begin
       accepted_odd[c]    <= channel_odd[c];
       accepted_slot[c]   <= channel_slot[c];
@@ -341,6 +353,13 @@
     assign commit_fault[c]       = accepted & ~commit_not_fault[c];
     assign retry_accepted[2*c]   = accepted & (accepted_status[c] == STATUS_RETRY) & ~accepted_odd[c];
     assign retry_accepted[2*c+1] = accepted & (accepted_status[c] == STATUS_RETRY) & accepted_odd[c];
+
+    // A page fault parks its context at the edge that makes the slot
+    // faulted, from the slot's own copy of the context. The copy is written
+    // at allocation and read only while the slot is sent, so it holds over
+    // both stages.
+    assign fault_valid[c]   = commit_fault[c];
+    assign fault_context[c] = group_context[accepted_slot[c][7:4]];
   end
 
   // ---------------------------------------------------------------------------
@@ -360,6 +379,7 @@
     logic [2:0] slot_state;
     logic [1:0] slot_port;
     logic       slot_write;
+    logic [4:0] slot_context;
     logic       slot_head;
     logic       slot_notice;
 
@@ -410,19 +430,21 @@
       end
     end
 
-    // Port and direction, written once per allocation
+    // Port, direction and context, written once per allocation
     always_ff @(posedge slot_clock) begin
       if (alloc_hit[s]) begin
-        slot_port  <= alloc_port;
-        slot_write <= alloc_write;
+        slot_port    <= alloc_port;
+        slot_write   <= alloc_write;
+        slot_context <= alloc_context;
       end
     end
 
-    assign state[s]  = slot_state;
-    assign port[s]   = slot_port;
-    assign write[s]  = slot_write;
-    assign head[s]   = slot_head;
-    assign notice[s] = slot_notice;
+    assign state[s]        = slot_state;
+    assign port[s]         = slot_port;
+    assign write[s]        = slot_write;
+    assign line_context[s] = slot_context;
+    assign head[s]         = slot_head;
+    assign notice[s]       = slot_notice;
 
     for (genvar p = 0; p < 4; p++) begin : g_port
       assign sent_on_port[p][s]      = (state[s] == SENT) & (port[s] == 2'(p));
