diff -ruN a/tb/hau_tb.sv b/tb/hau_tb.sv
--- a/tb/hau_tb.sv
+++ b/tb/hau_tb.sv
@@ -287,6 +287,157 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Park point monitor
+  // ---------------------------------------------------------------------------
+
+  // Commits and line requests at the partition pins
+  logic       probe_commit_valid  [PORTS];
+  logic [7:0] probe_commit_slot   [PORTS];
+  logic [1:0] probe_commit_status [PORTS];
+  logic       probe_lreq_valid    [PORTS];
+  logic       probe_lreq_ready    [PORTS];
+  logic [4:0] probe_lreq_context  [PORTS];
+  logic [7:0] probe_lreq_slot     [PORTS];
+
+  assign probe_commit_valid[0]  = dut.u_port0.rsp_commit_valid;
+  assign probe_commit_slot[0]   = dut.u_port0.rsp_commit_slot;
+  assign probe_commit_status[0] = dut.u_port0.rsp_commit_status;
+  assign probe_lreq_valid[0]    = dut.u_port0.lreq_valid;
+  assign probe_lreq_ready[0]    = dut.u_port0.lreq_ready;
+  assign probe_lreq_context[0]  = dut.u_port0.lreq_context;
+  assign probe_lreq_slot[0]     = dut.u_port0.lreq_slot;
+
+  assign probe_commit_valid[1]  = dut.u_port1.rsp_commit_valid;
+  assign probe_commit_slot[1]   = dut.u_port1.rsp_commit_slot;
+  assign probe_commit_status[1] = dut.u_port1.rsp_commit_status;
+  assign probe_lreq_valid[1]    = dut.u_port1.lreq_valid;
+  assign probe_lreq_ready[1]    = dut.u_port1.lreq_ready;
+  assign probe_lreq_context[1]  = dut.u_port1.lreq_context;
+  assign probe_lreq_slot[1]     = dut.u_port1.lreq_slot;
+
+  assign probe_commit_valid[2]  = dut.u_port2.rsp_commit_valid;
+  assign probe_commit_slot[2]   = dut.u_port2.rsp_commit_slot;
+  assign probe_commit_status[2] = dut.u_port2.rsp_commit_status;
+  assign probe_lreq_valid[2]    = dut.u_port2.lreq_valid;
+  assign probe_lreq_ready[2]    = dut.u_port2.lreq_ready;
+  assign probe_lreq_context[2]  = dut.u_port2.lreq_context;
+  assign probe_lreq_slot[2]     = dut.u_port2.lreq_slot;
+
+  assign probe_commit_valid[3]  = dut.u_port3.rsp_commit_valid;
+  assign probe_commit_slot[3]   = dut.u_port3.rsp_commit_slot;
+  assign probe_commit_status[3] = dut.u_port3.rsp_commit_status;
+  assign probe_lreq_valid[3]    = dut.u_port3.lreq_valid;
+  assign probe_lreq_ready[3]    = dut.u_port3.lreq_ready;
+  assign probe_lreq_context[3]  = dut.u_port3.lreq_context;
+  assign probe_lreq_slot[3]     = dut.u_port3.lreq_slot;
+
+  longint bound_from [CONTEXTS];
+  bit     lreq_waiting [PORTS];
+  int     walk_state_before   = 0;
+  int     walk_context_before = 0;
+  bit     walk_requeue_before = 0;
+
+  initial
+    foreach (bound_from[c]) begin
+      bound_from[c]   = -1;
+      resume_cycle[c] = -1;
+      walk_ends[c]    = 0;
+    end
+
+  // core_cycle is stable at every rising edge
+  always @(negedge bus.clk_core)
+    core_cycle++;
+
+  // The walker's own sends of the context in its requeue pass, decided in
+  // this cycle or the one before
+  function automatic bit walk_sends(int context_number);
+    return (walk_requeue_now && walk_context_now == context_number)
+        || (walk_requeue_before && walk_context_before == context_number);
+  endfunction
+
+  // A page-fault commit on a partition's pins bounds the park point. From
+  // cycle 5 after it no line of its context is newly presented on any
+  // partition's lreq until a resume of the context is accepted, except the
+  // lines that a walk of the context sends in its requeue pass. The check
+  // runs where a scenario sets park_monitor, and in any run given
+  // +park_monitor.
+  always @(posedge bus.clk_core) begin
+    bit channel_fault [2];
+    walk_state_before   = walk_state_now;
+    walk_context_before = walk_context_now;
+    walk_requeue_before = walk_requeue_now;
+    walk_state_now      = int'(dut.u_line_track.walk_state);
+    walk_context_now    = int'(dut.u_line_track.walk_context);
+    walk_requeue_now    = dut.u_line_track.walk_requeue;
+    if (walk_state_before != WALKER_IDLE
+        && (walk_state_now == WALKER_IDLE || walk_context_now != walk_context_before))
+      walk_ends[walk_context_before]++;
+
+    // return stopped again after one chosen transfer
+    if (return_stop_context >= 0 && eng_rdr_valid && eng_rdr_ready && int'(eng_rdr_kind) == return_stop_kind
+        && int'(eng_rdr_context) == return_stop_context) begin
+      rdr_stop            = 1;
+      return_stop_context = -1;
+    end
+
+    if (!park_monitor) begin
+      foreach (lreq_waiting[p])
+        lreq_waiting[p] = probe_lreq_valid[p] && !probe_lreq_ready[p];
+    end
+    else if (!bus.rst_core_n || !bus.eng_rsm_ready) begin
+      foreach (bound_from[c])
+        bound_from[c] = -1;
+      foreach (lreq_waiting[p])
+        lreq_waiting[p] = 0;
+    end
+    else begin
+      walk_trace[core_cycle] = walk_state_now + 16 * walk_context_now + 512 * int'(walk_requeue_now);
+
+      // resumes accepted
+      if (eng_rsm_valid) begin
+        bound_from[eng_rsm_context]   = -1;
+        resume_cycle[eng_rsm_context] = core_cycle;
+      end
+
+      // page-fault commits
+      channel_fault = '{0, 0};
+      for (int p = 0; p < PORTS; p++)
+        if (probe_commit_valid[p] && probe_commit_status[p] == 2'(ANSWER_FAULT)) begin
+          fault_commit_t record;
+          int            slot;
+          slot = int'(probe_commit_slot[p]);
+          record.cycle          = core_cycle;
+          record.port           = p;
+          record.slot           = slot;
+          record.context_number = -1;
+          if (scoreboard.slot_lines.exists(slot))
+            record.context_number = scoreboard.slot_lines[slot].context_number;
+          else
+            tb_error($sformatf("page-fault commit on port %0d for slot %0d, which holds no line sent", p, slot));
+          fault_commit_log.push_back(record);
+          channel_fault[p / 2] = 1;
+          if (record.context_number >= 0)
+            bound_from[record.context_number] = core_cycle + 5;
+          trace($sformatf("monitor: page-fault commit on port %0d, slot %0d, context %0d", p, slot,
+                          record.context_number));
+        end
+      if (channel_fault[0] && channel_fault[1])
+        paired_commit_cycles++;
+
+      // lines newly presented to the partitions
+      for (int p = 0; p < PORTS; p++) begin
+        int context_number;
+        context_number = int'(probe_lreq_context[p]);
+        if (probe_lreq_valid[p] && !lreq_waiting[p] && bound_from[context_number] >= 0
+            && core_cycle >= bound_from[context_number] && !walk_sends(context_number))
+          tb_error($sformatf("port %0d: slot %0d of context %0d presented on lreq %0d cycles after its page-fault commit, before a resume",
+                             p, probe_lreq_slot[p], context_number, core_cycle - bound_from[context_number] + 5));
+        lreq_waiting[p] = probe_lreq_valid[p] && !probe_lreq_ready[p];
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -297,6 +448,7 @@
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     verbose    = $test$plusargs("verbose");
+    park_monitor = $test$plusargs("park_monitor");
     scoreboard = new();
     foreach (host_config[p])
       host_config[p] = default_host_config();
diff -ruN a/tb/hau_tb_pkg.sv b/tb/hau_tb_pkg.sv
--- a/tb/hau_tb_pkg.sv
+++ b/tb/hau_tb_pkg.sv
@@ -354,4 +354,63 @@
     return address;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Park point monitor and walker view
+  // ---------------------------------------------------------------------------
+
+  // Walker states of the line tracker, as its walk_state encodes them
+  localparam int WALKER_IDLE    = 0;
+  localparam int WALKER_SETTLE  = 1;
+  localparam int WALKER_START   = 2;
+  localparam int WALKER_STEP    = 3;
+  localparam int WALKER_WAIT    = 4;
+  localparam int WALKER_BACKOFF = 5;
+
+  typedef struct {
+    longint cycle;
+    int     port;
+    int     slot;
+    int     context_number;
+  } fault_commit_t;
+
+  bit            park_monitor         = 0;
+  longint        core_cycle           = 0;
+  fault_commit_t fault_commit_log[$];
+  int            paired_commit_cycles = 0;
+  int            return_stop_kind     = KIND_DATA;
+  int            return_stop_context  = -1;
+  int            walk_state_now       = 0;
+  int            walk_context_now     = 0;
+  bit            walk_requeue_now     = 0;
+  int            walk_trace [longint];
+  int            walk_ends [CONTEXTS];
+  longint        resume_cycle [CONTEXTS];
+
+  // Phase of the walker toward one context, in the terms of the interface
+  function automatic string walk_phase(int value, int context_number);
+    int state;
+    int walk_context;
+    bit requeue;
+    state        = value % 16;
+    walk_context = (value / 16) % 32;
+    requeue      = (value / 512) % 2;
+    if (state == WALKER_IDLE)
+      return "idle walker";
+    if (walk_context != context_number)
+      return "walk of another context";
+    if (state == WALKER_SETTLE)
+      return "settle";
+    if (state == WALKER_BACKOFF)
+      return "back-off";
+    if (requeue)
+      return "requeue pass";
+    return "check pass";
+  endfunction
+
+  function automatic string phase_at(longint cycle, int context_number);
+    if (!walk_trace.exists(cycle))
+      return "unrecorded cycle";
+    return walk_phase(walk_trace[cycle], context_number);
+  endfunction
+
 endpackage
diff -ruN a/tb/hau_test.sv b/tb/hau_test.sv
--- a/tb/hau_test.sv
+++ b/tb/hau_test.sv
@@ -2273,6 +2273,578 @@
     endtask
 
 
+    // ---------------------------------------------------------------------------
+    // Runs: park_ready_low, refault and fault_burst, release 1.2 park point
+    // ---------------------------------------------------------------------------
+
+    task wait_cycle(longint target);
+      while (core_cycle < target)
+        @(posedge bus.clk_core);
+    endtask
+
+    task wait_at_host(line_address_t address, int limit);
+      int waited;
+      bit seen;
+      waited = 0;
+      do begin
+        seen = 0;
+        foreach (request_log[i])
+          seen |= request_log[i].address == address;
+        if (!seen) begin
+          @(posedge bus.clk_core);
+          waited++;
+          if (waited > limit)
+            fatal($sformatf("line at address %h not sent to the host", address));
+        end
+      end while (!seen);
+    endtask
+
+    function bit sent_to_host(line_address_t address);
+      foreach (request_log[i])
+        if (request_log[i].address == address)
+          return 1;
+      return 0;
+    endfunction
+
+    function hau_line line_at(int context_number, line_address_t address);
+      foreach (scoreboard.context_lines[context_number][i])
+        if (scoreboard.context_lines[context_number][i].address == address)
+          return scoreboard.context_lines[context_number][i];
+      return null;
+    endfunction
+
+    task wait_fault_commit(int count, int limit, output fault_commit_t record);
+      int waited;
+      waited = 0;
+      while (fault_commit_log.size() < count) begin
+        @(posedge bus.clk_core);
+        waited++;
+        if (waited > limit)
+          fatal("page-fault commit not seen on the partition pins");
+      end
+      record = fault_commit_log[count - 1];
+    endtask
+
+    task wait_phase(int context_number, string phase, int limit);
+      int waited;
+      waited = 0;
+      while (walk_phase(walk_state_now + 16 * walk_context_now + 512 * int'(walk_requeue_now), context_number) != phase) begin
+        @(posedge bus.clk_core);
+        waited++;
+        if (waited > limit)
+          fatal($sformatf("walker not in the %s toward context %0d within %0d cycles", phase, context_number, limit));
+      end
+    endtask
+
+    task set_latency(int cycles_of_link);
+      foreach (host_config[p]) begin
+        host_config[p].latency_min = cycles_of_link;
+        host_config[p].latency_max = cycles_of_link;
+      end
+    endtask
+
+    // Context 0 has read lines A and B done. The engine takes beat 0 of A
+    // and holds its return, so A stops in delivery and B fills the second
+    // line. Line F of context 1 is then answered page fault. Round 0 reads
+    // HAU_PARKED from cycle 4 after the commit, round 1 reads FAULTS from
+    // cycle 5.
+    task run_park_ready_low();
+      scenario("page_fault_while_the_return_is_held");
+      auto_resume  = 0;
+      park_monitor = 1;
+      set_latency(2);
+      for (int round = 0; round < 2; round++) begin
+        line_address_t first;
+        line_address_t faulted;
+        line_address_t later;
+        fault_commit_t record;
+        logic [31:0]   faults_before;
+        logic [31:0]   value;
+        int            commits;
+        int            notices;
+        int            waited;
+        bit            answered;
+
+        // F of context 1 waits at the host
+        faulted = address_on_port(1, 0);
+        hold_address[faulted]  = 1;
+        answer_script[faulted] = '{ANSWER_FAULT};
+        issue(0, 1, faulted, 1);
+        wait_at_host(faulted, 2000);
+
+        // A and B of context 0 done behind a stopped return
+        rdr_stop = 1;
+        first    = address_for_ports(0, 3);
+        issue(0, 0, first, 2);
+        wait_quiet_issue(2000);
+        waited = 0;
+        do begin
+          answered = scoreboard.context_lines[0].size() == 2;
+          foreach (scoreboard.context_lines[0][i])
+            answered &= scoreboard.context_lines[0][i].done_answered;
+          cycles(1);
+          waited++;
+          if (waited > 2000)
+            fatal("lines A and B of context 0 not answered");
+        end while (!answered);
+        cycles(60);
+
+        // beat 0 of A leaves, then the return stops again
+        return_stop_kind    = KIND_DATA;
+        return_stop_context = 0;
+        rdr_stop            = 0;
+        waited = 0;
+        while (!rdr_stop) begin
+          cycles(1);
+          waited++;
+          if (waited > 200)
+            fatal("beat 0 of line A not returned");
+        end
+        cycles(20);
+        reg_read(REG_FAULTS, faults_before);
+        notices = fault_notices;
+
+        // page fault on F, registers read at the bounds
+        commits = fault_commit_log.size();
+        hold_address[faulted] = 0;
+        wait_fault_commit(commits + 1, 2000, record);
+        if (record.context_number != 1)
+          tb_error($sformatf("page-fault commit for context %0d, context 1 expected", record.context_number));
+        if (round == 0) begin
+          wait_cycle(record.cycle + 2);
+          reg_read(REG_PARKED, value);
+          if (!value[1])
+            tb_error($sformatf("HAU_PARKED reads %h from cycle 4 after the page-fault commit of context 1", value));
+          reg_expect(REG_FAULTS, 32'hFFFF_FFFF, faults_before + 1, "FAULTS after the page-fault commit of context 1");
+        end
+        else begin
+          wait_cycle(record.cycle + 3);
+          reg_expect(REG_FAULTS, 32'hFFFF_FFFF, faults_before + 1,
+                     "FAULTS from cycle 5 after the page-fault commit of context 1");
+          reg_read(REG_PARKED, value);
+          if (!value[1])
+            tb_error($sformatf("HAU_PARKED reads %h after the page-fault commit of context 1", value));
+        end
+
+        // a new read on context 1 waits while the context is parked
+        later = address_on_port(2, 0);
+        issue(0, 1, later, 1);
+        wait_quiet_issue(2000);
+        cycles(300);
+        if (sent_to_host(later))
+          tb_error("new read of context 1 sent while context 1 is parked");
+        reg_read(REG_PARKED, value);
+        if (!value[1])
+          tb_error($sformatf("HAU_PARKED reads %h 300 cycles after the page-fault commit of context 1", value));
+        if (fault_notices != notices)
+          tb_error("fault notice taken while the engine holds the return");
+
+        // the return moves, the notice is taken and context 1 resumed
+        rdr_stop = 0;
+        wait_fault_notices(notices + 1, 2000);
+        resume(1);
+        wait_context_empty(1, 4000);
+        wait_context_empty(0, 4000);
+        note($sformatf("round %0d: context 1 parked behind a held return and resumed", round));
+      end
+      drain();
+    endtask
+
+    // A of the context faults and parks it while B waits at the host
+    task park_with_second_line(int context_number, line_address_t first, line_address_t second);
+      int notices;
+      hold_address[first]   = 1;
+      hold_address[second]  = 1;
+      answer_script[first]  = '{ANSWER_FAULT};
+      answer_script[second] = '{ANSWER_FAULT};
+      issue(0, context_number, first, 1);
+      issue(0, context_number, second, 1);
+      wait_at_host(first, 2000);
+      wait_at_host(second, 2000);
+      notices = fault_notices;
+      hold_address[first] = 0;
+      wait_fault_notices(notices + 1, 3000);
+    endtask
+
+    // B is answered page fault. Its commit and the park point four cycles
+    // later must both fall in the intended phase.
+    task release_second_fault(int context_number, line_address_t second, string phase, output fault_commit_t record);
+      longint released;
+      string  at_commit;
+      string  at_park;
+      int     commits;
+      commits  = fault_commit_log.size();
+      released = core_cycle;
+      hold_address[second] = 0;
+      wait_fault_commit(commits + 1, 2000, record);
+      cycles(6);
+      at_commit = phase_at(record.cycle, context_number);
+      at_park   = phase_at(record.cycle + 4, context_number);
+      note($sformatf("context %0d: second page-fault commit %0d cycles after the answer's release, in the %s (%s at cycle 4)",
+                     context_number, record.cycle - released, at_commit, at_park));
+      if (record.context_number != context_number)
+        tb_error($sformatf("second page-fault commit for context %0d, context %0d expected", record.context_number,
+                           context_number));
+      if (at_commit != phase || at_park != phase)
+        tb_error($sformatf("context %0d: second fault meant for the %s, reached the %s and the %s", context_number,
+                           phase, at_commit, at_park));
+    endtask
+
+    // The walk that follows the first resume ends with the context parked.
+    // A new line then waits for the resume that answers the second notice,
+    // which is counted, and every line of the context is returned.
+    task refault_tail(int context_number, int ends_before, line_address_t second, string phase);
+      line_address_t later;
+      hau_line       line;
+      logic [31:0]   value;
+      logic [31:0]   resumes_before;
+      int            waited;
+
+      waited = 0;
+      while (walk_ends[context_number] == ends_before) begin
+        cycles(1);
+        waited++;
+        if (waited > 6000)
+          fatal($sformatf("walk of context %0d does not end", context_number));
+      end
+      cycles(10);
+      reg_read(REG_PARKED, value);
+      if (!value[context_number])
+        tb_error($sformatf("context %0d unparked at the end of its walk after a second fault in the %s",
+                           context_number, phase));
+
+      later = address_on_port(context_number % PORTS, 0);
+      issue(0, context_number, later, 1);
+      wait_quiet_issue(2000);
+      cycles(200);
+      if (sent_to_host(later))
+        tb_error($sformatf("new line of context %0d sent after its walk, before the resume of the second notice (fault in the %s)",
+                           context_number, phase));
+
+      line = line_at(context_number, second);
+      waited = 0;
+      while (line != null && line.faults_noticed == 0) begin
+        cycles(1);
+        waited++;
+        if (waited > 3000)
+          fatal($sformatf("second fault notice of context %0d not returned", context_number));
+      end
+      reg_read(REG_RESUMES, resumes_before);
+      resume(context_number);
+      cycles(20);
+      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1,
+                 $sformatf("resume of context %0d that answers the second notice counted", context_number));
+      wait_context_empty(context_number, 6000);
+    endtask
+
+    // (a) A head line of the context waits in delivery behind a held
+    // return, so the walk stays in its settle
+    task refault_in_settle(int context_number);
+      line_address_t head;
+      line_address_t first;
+      line_address_t second;
+      fault_commit_t record;
+      hau_line       line;
+      int            ends;
+      int            waited;
+
+      scenario("second_fault_in_the_settle");
+      auto_resume = 0;
+      set_latency(2);
+      head   = address_on_port(2, 0);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      hold_address[head] = 1;
+      issue(0, context_number, head, 1);
+      wait_at_host(head, 2000);
+      return_stop_kind    = KIND_FAULT;
+      return_stop_context = context_number;
+      park_with_second_line(context_number, first, second);
+      cycles(2);
+      if (!rdr_stop)
+        fatal("return not stopped after the first fault notice");
+      line = line_at(context_number, head);
+      hold_address[head] = 0;
+      waited = 0;
+      while (!line.done_answered) begin
+        cycles(1);
+        waited++;
+        if (waited > 2000)
+          fatal("head line not answered");
+      end
+      cycles(60);
+      ends = walk_ends[context_number];
+      resume(context_number);
+      wait_phase(context_number, "settle", 500);
+      cycles(20);
+      release_second_fault(context_number, second, "settle", record);
+      cycles(40);
+      rdr_stop = 0;
+      refault_tail(context_number, ends, second, "settle");
+    endtask
+
+    // (b) Forty held lines make the check pass long
+    task refault_in_check_pass(int context_number);
+      line_address_t first;
+      line_address_t second;
+      fault_commit_t record;
+      int            ends;
+
+      scenario("second_fault_in_the_check_pass");
+      auto_resume = 0;
+      set_latency(2);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      park_with_second_line(context_number, first, second);
+      for (int i = 0; i < 40; i++)
+        issue(i % 2, context_number, address_on_port(i % PORTS, 0), 1);
+      wait_quiet_issue(4000);
+      cycles(40);
+      ends = walk_ends[context_number];
+      resume(context_number);
+      wait_phase(context_number, "check pass", 500);
+      cycles(8);
+      release_second_fault(context_number, second, "check pass", record);
+      refault_tail(context_number, ends, second, "check pass");
+    endtask
+
+    // (c) A line of the context waits in port 2's issue queue without a
+    // request credit, so every check pass ends in a back-off round. The
+    // answer is released so that its commit falls near the middle of one.
+    task refault_in_backoff(int context_number);
+      line_address_t fillers[$];
+      line_address_t first;
+      line_address_t second;
+      line_address_t queued;
+      fault_commit_t record;
+      longint        entries[$];
+      longint        released;
+      longint        target;
+      int            latency;
+      int            commits;
+      int            notices;
+      int            credits;
+      int            ends;
+      int            waited;
+      string         previous;
+      string         now;
+
+      scenario("second_fault_in_a_back_off_round");
+      auto_resume = 0;
+      set_latency(2);
+      credits = host_status[2].credits_granted - host_status[2].requests_accepted;
+      for (int i = 0; i < credits; i++) begin
+        fillers.push_back(address_on_port(2, 0));
+        hold_address[fillers[i]] = 1;
+        issue(0, 21, fillers[i], 1);
+      end
+      foreach (fillers[i])
+        wait_at_host(fillers[i], 3000);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      hold_address[first]   = 1;
+      hold_address[second]  = 1;
+      answer_script[first]  = '{ANSWER_FAULT};
+      answer_script[second] = '{ANSWER_FAULT};
+      issue(0, context_number, first, 1);
+      issue(0, context_number, second, 1);
+      wait_at_host(first, 2000);
+      wait_at_host(second, 2000);
+      queued = address_on_port(2, 0);
+      issue(0, context_number, queued, 1);
+      wait_quiet_issue(2000);
+      cycles(40);
+      if (sent_to_host(queued))
+        fatal("line meant to wait in port 2's issue queue was sent");
+
+      // first fault, its answer-to-commit time measured
+      notices  = fault_notices;
+      commits  = fault_commit_log.size();
+      released = core_cycle;
+      hold_address[first] = 0;
+      wait_fault_commit(commits + 1, 2000, record);
+      latency = int'(record.cycle - released);
+      wait_fault_notices(notices + 1, 3000);
+      cycles(20);
+
+      // back-off rounds
+      ends = walk_ends[context_number];
+      resume(context_number);
+      previous = "";
+      waited  = 0;
+      while (entries.size() < 2) begin
+        cycles(1);
+        now = walk_phase(walk_state_now + 16 * walk_context_now + 512 * int'(walk_requeue_now), context_number);
+        if (now == "back-off" && previous != "back-off")
+          entries.push_back(core_cycle);
+        previous = now;
+        waited++;
+        if (waited > 2000)
+          fatal($sformatf("walk of context %0d does not back off", context_number));
+      end
+      target = entries[1] + 12 - latency;
+      while (target < core_cycle + 1)
+        target += entries[1] - entries[0];
+      note($sformatf("context %0d: back-off rounds every %0d cycles, answer-to-commit time %0d cycles",
+                     context_number, entries[1] - entries[0], latency));
+      wait_cycle(target);
+      release_second_fault(context_number, second, "back-off", record);
+
+      // port 2's credits return and the queued line leaves as held
+      foreach (fillers[i])
+        hold_address[fillers[i]] = 0;
+      refault_tail(context_number, ends, second, "back-off");
+      wait_context_empty(21, 4000);
+    endtask
+
+    // (d) The resume waits while the walker serves another context's long
+    // chain
+    task refault_behind_other_walk(int context_number, int other_context);
+      line_address_t other;
+      line_address_t first;
+      line_address_t second;
+      fault_commit_t record;
+      longint        asked;
+      int            ends;
+      int            notices;
+
+      scenario("second_fault_while_the_resume_waits");
+      auto_resume = 0;
+      set_latency(2);
+      other = address_on_port(3, 0);
+      answer_script[other] = '{ANSWER_FAULT};
+      notices = fault_notices;
+      issue(0, other_context, other, 1);
+      wait_fault_notices(notices + 1, 3000);
+      for (int i = 0; i < 40; i++)
+        issue(i % 2, other_context, address_on_port(i % PORTS, 0), 1);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      park_with_second_line(context_number, first, second);
+      wait_quiet_issue(4000);
+      cycles(40);
+      ends = walk_ends[context_number];
+      resume(other_context);
+      wait_phase(context_number, "walk of another context", 500);
+      cycles(8);
+      asked = core_cycle;
+      resume(context_number);
+      cycles(20);
+      if (resume_cycle[context_number] < asked || walk_context_now != other_context)
+        fatal($sformatf("resume of context %0d not waiting behind the walk of context %0d", context_number,
+                        other_context));
+      release_second_fault(context_number, second, "walk of another context", record);
+      if (record.cycle <= resume_cycle[context_number] || walk_ends[context_number] != ends)
+        tb_error($sformatf("second fault of context %0d not answered while its resume waits", context_number));
+      refault_tail(context_number, ends, second, "walk of another context");
+      wait_context_empty(other_context, 6000);
+    endtask
+
+    // +refault_case=a, b, c or d runs one case alone
+    task run_refault();
+      string chosen;
+      chosen = "abcd";
+      void'($value$plusargs("refault_case=%s", chosen));
+      park_monitor = 1;
+      for (int i = 0; i < chosen.len(); i++)
+        case (chosen[i])
+          "a":     refault_in_settle(3);
+          "b":     refault_in_check_pass(4);
+          "c":     refault_in_backoff(5);
+          "d":     refault_behind_other_walk(6, 19);
+          default: tb_error($sformatf("unknown refault case %s", chosen));
+        endcase
+      drain();
+    endtask
+
+    // Ten contexts fault at once, five lines on port 0 and five on port 2,
+    // which use different commit channels. The engine resumes each context
+    // in the cycle after its notice. Even rounds read HAU_PARKED from cycle
+    // 4 after the last commit, odd rounds read FAULTS from cycle 5.
+    task run_fault_burst();
+      scenario("page_faults_on_ten_contexts");
+      park_monitor     = 1;
+      auto_resume      = 1;
+      resume_delay_min = 0;
+      resume_delay_max = 0;
+      set_latency(2);
+      for (int round = 0; round < 4; round++) begin
+        line_address_t faulted [10];
+        fault_commit_t record;
+        longint        committed [CONTEXTS];
+        logic [31:0]   resumes_before;
+        logic [31:0]   faults_before;
+        logic [31:0]   value;
+        int            sent_before;
+        int            commits;
+        int            paired_before;
+
+        for (int i = 0; i < 10; i++) begin
+          faulted[i] = address_on_port(i % 2 == 0 ? 0 : 2, 0);
+          hold_address[faulted[i]]  = 1;
+          answer_script[faulted[i]] = '{ANSWER_FAULT};
+          issue(0, 1 + i, faulted[i], 1);
+        end
+        foreach (faulted[i])
+          wait_at_host(faulted[i], 3000);
+        cycles(20);
+        reg_read(REG_RESUMES, resumes_before);
+        reg_read(REG_FAULTS, faults_before);
+        sent_before   = resumes_sent;
+        commits       = fault_commit_log.size();
+        paired_before = paired_commit_cycles;
+
+        // port 0's answers, then port 2's after a skew of round link cycles
+        for (int i = 0; i < 10; i += 2)
+          hold_address[faulted[i]] = 0;
+        repeat (round) @(posedge bus.rx_clk[2]);
+        for (int i = 1; i < 10; i += 2)
+          hold_address[faulted[i]] = 0;
+
+        // one more line on each context from the first commit on
+        wait_fault_commit(commits + 1, 3000, record);
+        for (int i = 0; i < 10; i++)
+          issue(i % 2, 1 + i, address_on_port(i % 2 == 0 ? 1 : 3, 0), 1);
+
+        wait_fault_commit(commits + 10, 3000, record);
+        foreach (committed[c])
+          committed[c] = -1;
+        for (int i = commits; i < commits + 10; i++)
+          if (fault_commit_log[i].context_number >= 0)
+            committed[fault_commit_log[i].context_number] = fault_commit_log[i].cycle;
+        if (round % 2 == 0) begin
+          wait_cycle(record.cycle + 2);
+          reg_read(REG_PARKED, value);
+          for (int c = 1; c <= 10; c++)
+            if (!value[c] && resume_cycle[c] < committed[c])
+              tb_error($sformatf("HAU_PARKED reads %h from cycle 4 after the last commit of a burst, context %0d not parked",
+                                 value, c));
+        end
+        else begin
+          wait_cycle(record.cycle + 3);
+          reg_expect(REG_FAULTS, 32'hFFFF_FFFF, faults_before + 10,
+                     "FAULTS from cycle 5 after the last page-fault commit of a burst");
+        end
+
+        // every line returned and every resume counted
+        for (int c = 1; c <= 10; c++)
+          wait_context_empty(c, 6000);
+        cycles(40);
+        reg_read(REG_RESUMES, value);
+        if (resumes_sent - sent_before != 10)
+          tb_error($sformatf("engine sent %0d resumes for ten fault notices", resumes_sent - sent_before));
+        if (value - resumes_before != 32'(resumes_sent - sent_before))
+          tb_error($sformatf("RESUMES counts %0d of the %0d resumes sent after a burst of page faults",
+                             value - resumes_before, resumes_sent - sent_before));
+        reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "no context parked after a burst of page faults");
+        note($sformatf("round %0d: ten page-fault commits in %0d cycles, %0d cycles with a commit on both channels",
+                       round, record.cycle - fault_commit_log[commits].cycle, paired_commit_cycles - paired_before));
+      end
+      if (paired_commit_cycles == 0)
+        tb_error("no cycle held page-fault commits on both commit channels");
+      drain();
+    endtask
+
     // -------------------------------------------------------------------------
     // Runs
     // -------------------------------------------------------------------------
@@ -2304,6 +2876,9 @@
           run_notice_order();
           run_notice_taken_at_last_bank_read();
         end
+        "park_ready_low": run_park_ready_low();
+        "refault":        run_refault();
+        "fault_burst":    run_fault_burst();
         default:        tb_error($sformatf("unknown test %s", name));
       endcase
     endtask
