diff -ru a/tb/hau_tb.sv b/tb/hau_tb.sv
--- a/tb/hau_tb.sv
+++ b/tb/hau_tb.sv
@@ -287,6 +287,107 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Park point at the pins
+  // ---------------------------------------------------------------------------
+
+  int requests_seen = 0;
+
+  initial
+    foreach (park_fault[c]) begin
+      park_fault[c]  = -1;
+      resume_edge[c] = -1;
+    end
+
+  // The first fault since the context's last resume bounds its park
+  function automatic void fault_beat(int port, int slot);
+    fault_beat_t record;
+    record.time_ns        = $realtime;
+    record.cycle           = core_edges;
+    record.port           = port;
+    record.slot           = slot;
+    record.context_number = -1;
+    record.address        = '0;
+    if (scoreboard.slot_lines.exists(slot)) begin
+      record.context_number = scoreboard.slot_lines[slot].context_number;
+      record.address        = scoreboard.slot_lines[slot].address;
+    end
+    fault_beats.push_back(record);
+    trace($sformatf("monitor: page fault for slot %0d of context %0d, last beat on port %0d", slot,
+                    record.context_number, port));
+    if (park_check && record.context_number >= 0 && park_fault[record.context_number] < 0)
+      park_fault[record.context_number] = fault_beats.size() - 1;
+  endfunction
+
+  // A page-fault response ends at the edge that samples its trailer
+  for (genvar p = 0; p < PORTS; p++) begin : g_fault_beats
+    bit         in_fault = 0;
+    logic [7:0] fault_slot;
+
+    always @(posedge bus.rx_clk[p]) begin
+      if (rx_valid[p] && rx_start[p]) begin
+        in_fault   = rx_data[p][63:60] == OP_FAULT;
+        fault_slot = rx_data[p][53:46];
+      end
+      else if (rx_valid[p] && in_fault) begin
+        in_fault = 0;
+        fault_beat(p, int'(fault_slot));
+      end
+    end
+  end
+
+  // A command of a parked context accepted from cycle 16 after the fault's
+  // last RX beat is held, and none of its lines leaves on a TX port before
+  // a resume of the context is accepted
+  always @(posedge bus.clk_core) begin
+    core_edges++;
+
+    // return stopped again after one chosen transfer
+    if (return_stop_context >= 0 && eng_rdr_valid && eng_rdr_ready && int'(eng_rdr_kind) == return_stop_kind
+        && int'(eng_rdr_context) == return_stop_context) begin
+      rdr_stop            = 1;
+      return_stop_context = -1;
+    end
+
+    if (!bus.rst_core_n || !bus.eng_rsm_ready) begin
+      foreach (park_fault[c])
+        park_fault[c] = -1;
+      held_lines.delete();
+    end
+    else begin
+      // requests on the TX pins
+      if (request_log.size() < requests_seen)
+        requests_seen = 0;
+      while (requests_seen < request_log.size()) begin
+        request_record_t record;
+        record = request_log[requests_seen];
+        requests_seen++;
+        foreach (held_lines[i])
+          if (held_lines[i].context_number == record.context_number && held_lines[i].address == record.address)
+            tb_error($sformatf("port %0d: line %h of context %0d sent before a resume, its command accepted %0d cycles after the last RX beat of the page fault of slot %0d",
+                               record.port, record.address, record.context_number,
+                               held_lines[i].cycle - fault_beats[held_lines[i].fault].cycle,
+                               fault_beats[held_lines[i].fault].slot));
+      end
+
+      // resumes
+      if (eng_rsm_valid) begin
+        resume_edge[eng_rsm_context] = core_edges;
+        park_fault[eng_rsm_context]  = -1;
+        for (int i = held_lines.size() - 1; i >= 0; i--)
+          if (held_lines[i].context_number == int'(eng_rsm_context))
+            held_lines.delete(i);
+      end
+
+      // commands
+      if (eng_cmd_valid && bus.eng_cmd_ready && park_fault[eng_cmd_context] >= 0
+          && core_edges - fault_beats[park_fault[eng_cmd_context]].cycle >= PARK_CYCLES)
+        for (int i = 0; i <= int'(eng_cmd_lines); i++)
+          held_lines.push_back('{core_edges, int'(eng_cmd_context), eng_cmd_address + 41'(i),
+                                park_fault[eng_cmd_context]});
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
diff -ru a/tb/hau_tb_pkg.sv b/tb/hau_tb_pkg.sv
--- a/tb/hau_tb_pkg.sv
+++ b/tb/hau_tb_pkg.sv
@@ -354,4 +354,37 @@
     return address;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Park point seen at the pins
+  // ---------------------------------------------------------------------------
+
+  // A page fault parks its context from this many core cycles after the
+  // last beat of its response at the RX pins
+  localparam int PARK_CYCLES = 16;
+
+  typedef struct {
+    realtime       time_ns;
+    longint        cycle;
+    int            port;
+    int            slot;
+    int            context_number;
+    line_address_t address;
+  } fault_beat_t;
+
+  typedef struct {
+    longint        cycle;
+    int            context_number;
+    line_address_t address;
+    int            fault;
+  } held_line_t;
+
+  bit          park_check          = 0;
+  longint      core_edges          = 0;
+  fault_beat_t fault_beats[$];
+  int          park_fault [CONTEXTS];
+  longint      resume_edge [CONTEXTS];
+  held_line_t  held_lines[$];
+  int          return_stop_kind    = KIND_DATA;
+  int          return_stop_context = -1;
+
 endpackage
diff -ru a/tb/hau_test.sv b/tb/hau_test.sv
--- a/tb/hau_test.sv
+++ b/tb/hau_test.sv
@@ -2273,6 +2273,682 @@
     endtask
 
 
+    // ---------------------------------------------------------------------------
+    // Runs: park_ready_low, refault and fault_burst, park at the page fault
+    // ---------------------------------------------------------------------------
+
+    task set_latency(int link_cycles);
+      foreach (host_config[p]) begin
+        host_config[p].latency_min = link_cycles;
+        host_config[p].latency_max = link_cycles;
+      end
+    endtask
+
+    // Returns 0.05 ns after the given core edge, so that a register access
+    // or a command started then goes out at the next edge
+    task wait_edge(longint target);
+      do begin
+        @(posedge bus.clk_core);
+        #0.05;
+      end while (core_edges < target);
+    endtask
+
+    function int sends_after(line_address_t address, realtime since);
+      int count;
+      count = 0;
+      foreach (request_log[i])
+        if (request_log[i].address == address && request_log[i].time_ns > since)
+          count++;
+      return count;
+    endfunction
+
+    task wait_sent(line_address_t address, realtime since, int limit, string what);
+      int waited;
+      waited = 0;
+      while (sends_after(address, since) == 0) begin
+        @(posedge bus.clk_core);
+        waited++;
+        if (waited > limit)
+          fatal($sformatf("%s (line %h) not sent within %0d cycles", what, address, limit));
+      end
+    endtask
+
+    function hau_line line_at(int context_number, line_address_t address);
+      foreach (scoreboard.context_lines[context_number][i])
+        if (scoreboard.context_lines[context_number][i].address == address)
+          return scoreboard.context_lines[context_number][i];
+      return null;
+    endfunction
+
+    task wait_done_answered(int context_number, int count, int limit);
+      int waited;
+      int done;
+      waited = 0;
+      do begin
+        done = 0;
+        foreach (scoreboard.context_lines[context_number][i])
+          done += scoreboard.context_lines[context_number][i].done_answered;
+        @(posedge bus.clk_core);
+        waited++;
+        if (waited > limit)
+          fatal($sformatf("%0d lines of context %0d not answered done", count, context_number));
+      end while (done < count);
+    endtask
+
+    task release_fault(line_address_t address, output fault_beat_t beat);
+      int count;
+      int found;
+      count = fault_beats.size();
+      hold_address[address] = 0;
+      found = -1;
+      for (int waited = 0; found < 0; waited++) begin
+        @(posedge bus.clk_core);
+        for (int i = count; i < fault_beats.size(); i++)
+          if (fault_beats[i].address == address)
+            found = i;
+        if (waited > 2000)
+          fatal($sformatf("page fault for line %h not seen on the RX pins", address));
+      end
+      beat = fault_beats[found];
+    endtask
+
+    // HAU_PARKED shows every context whose fault's last RX beat is 16 or
+    // more cycles before reg_req rises, unless a resume of it was accepted
+    task check_parked(string what);
+      logic [31:0] value;
+      longint      asked;
+      asked = core_edges + 1;
+      reg_read(REG_PARKED, value);
+      foreach (park_fault[c])
+        if (park_fault[c] >= 0 && fault_beats[park_fault[c]].cycle + PARK_CYCLES <= asked && !value[c])
+          tb_error($sformatf("%s: HAU_PARKED reads %h, context %0d not parked %0d cycles after the last RX beat of its page fault",
+                             what, value, c, asked - fault_beats[park_fault[c]].cycle));
+    endtask
+
+    task check_faults(string what);
+      int faults;
+      faults = 0;
+      foreach (host_status[p])
+        faults += host_status[p].faults_answered;
+      reg_expect(REG_FAULTS, 32'hFFFF_FFFF, 32'(faults), what);
+    endtask
+
+    // A new line of a parked context stays at the block for a while
+    task check_held(int context_number, line_address_t address, realtime since, int wait_cycles, string what);
+      cycles(wait_cycles);
+      if (sends_after(address, since) > 0)
+        tb_error($sformatf("%s: line %h of context %0d sent before a resume of the context", what, address, context_number));
+    endtask
+
+    // Context 0 has read lines A and B done. The engine takes beat 0 of A
+    // and holds its return, so A stops in delivery and B fills the second
+    // line. Line F of context 1 is then answered page fault. Round 0 reads
+    // HAU_PARKED in cycle 16 after F's last RX beat, round 1 has a command
+    // of context 1 accepted at cycle 16 and reads FAULTS in cycle 17.
+    task run_park_ready_low();
+      scenario("page_fault_with_the_return_held");
+      auto_resume = 0;
+      park_check  = 1;
+      set_latency(2);
+      for (int round = 0; round < 2; round++) begin
+        line_address_t first;
+        line_address_t faulted;
+        line_address_t later;
+        fault_beat_t   beat;
+        realtime       accepted;
+        int            notices;
+
+        // F of context 1 waits at the host
+        faulted = address_on_port(1, 0);
+        hold_address[faulted]  = 1;
+        answer_script[faulted] = '{ANSWER_FAULT};
+        issue(0, 1, faulted, 1);
+        wait_sent(faulted, 0.0, 2000, "line F");
+
+        // A and B of context 0 done behind a stopped return
+        rdr_stop = 1;
+        first    = address_for_ports(0, 3);
+        issue(0, 0, first, 2);
+        wait_quiet_issue(2000);
+        wait_done_answered(0, 2, 2000);
+        cycles(60);
+
+        // beat 0 of A leaves, then the return stops again
+        return_stop_kind    = KIND_DATA;
+        return_stop_context = 0;
+        rdr_stop            = 0;
+        for (int waited = 0; !rdr_stop; waited++) begin
+          cycles(1);
+          if (waited > 200)
+            fatal("beat 0 of line A not returned");
+        end
+        cycles(20);
+        notices = fault_notices;
+
+        // page fault on F
+        later = address_on_port(2, 0);
+        release_fault(faulted, beat);
+        if (round == 0) begin
+          wait_edge(beat.cycle + PARK_CYCLES - 1);
+          check_parked("page fault with the return held, cycle 16");
+          accepted = $realtime;
+          issue(0, 1, later, 1);
+        end
+        else begin
+          wait_edge(beat.cycle + PARK_CYCLES - 2);
+          accepted = $realtime;
+          issue(0, 1, later, 1);
+          wait_edge(beat.cycle + PARK_CYCLES);
+          check_faults("FAULTS in cycle 17 after a page fault with the return held");
+        end
+
+        // ready stays low
+        check_held(1, later, accepted, 200, "page fault with the return held");
+        check_parked("page fault with the return held, later");
+        check_faults("FAULTS with the return held");
+        if (fault_notices != notices)
+          tb_error("fault notice returned while the engine holds eng_rdr_ready low");
+        if (!rdr_stop)
+          fatal("read return moved while held");
+
+        // return released, context 1 resumed after its notice
+        rdr_stop = 0;
+        wait_fault_notices(notices + 1, 2000);
+        resume(1);
+        wait_context_empty(0, 3000);
+        wait_context_empty(1, 3000);
+        if (sends_after(later, accepted) != 1)
+          tb_error($sformatf("line of context 1 sent %0d times after its resume, once expected", sends_after(later, accepted)));
+      end
+      drain();
+    endtask
+
+    // Line A of the context faults and parks it, B waits at the host
+    task park_on_first(int context_number, line_address_t first, line_address_t second);
+      int notices;
+      hold_address[first]   = 1;
+      hold_address[second]  = 1;
+      answer_script[first]  = '{ANSWER_FAULT};
+      answer_script[second] = '{ANSWER_FAULT};
+      issue(0, context_number, first, 1);
+      issue(0, context_number, second, 1);
+      wait_sent(first, 0.0, 2000, "first line");
+      wait_sent(second, 0.0, 2000, "second line");
+      notices = fault_notices;
+      hold_address[first] = 0;
+      wait_fault_notices(notices + 1, 3000);
+    endtask
+
+    task resume_now(int context_number, output realtime accepted);
+      longint previous;
+      previous = resume_edge[context_number];
+      resume(context_number);
+      for (int waited = 0; resume_edge[context_number] == previous; waited++) begin
+        @(posedge bus.clk_core);
+        if (waited > 2000)
+          fatal($sformatf("resume of context %0d not accepted", context_number));
+      end
+      accepted = $realtime;
+    endtask
+
+    // No line of the context is sent again before the second fault's park,
+    // so the walk had not reached its requeue pass
+    task check_before_requeue(int context_number, realtime resumed, fault_beat_t beat, string phase);
+      realtime parked_at;
+      parked_at = beat.time_ns + PARK_CYCLES * core_period_ns;
+      foreach (request_log[i])
+        if (request_log[i].context_number == context_number && request_log[i].time_ns > resumed
+            && request_log[i].time_ns <= parked_at)
+          tb_error($sformatf("second fault of context %0d meant for the %s, but line %h was sent again at %t, before its park at %t",
+                             context_number, phase, request_log[i].address, request_log[i].time_ns, parked_at));
+    endtask
+
+    // The walk sends A again and ends soon after its last send. Lines that
+    // it queues after its end leave their queues as held. The context must
+    // then stay parked, and a new command waits for the resume that
+    // answers the second notice.
+    task refault_tail(int context_number, line_address_t first, realtime resumed, line_address_t second,
+                      string phase);
+      line_address_t later;
+      hau_line       line;
+      logic [31:0]   resumes_before;
+      realtime       accepted;
+      realtime       last_sent;
+      int            quiet;
+
+      wait_sent(first, resumed, 6000, $sformatf("line A of context %0d walked after a fault in the %s", context_number, phase));
+      quiet = 0;
+      for (int waited = 0; quiet < 100; waited++) begin
+        last_sent = -1.0;
+        foreach (request_log[i])
+          if (request_log[i].context_number == context_number && request_log[i].time_ns > last_sent)
+            last_sent = request_log[i].time_ns;
+        quiet = int'(($realtime - last_sent) / core_period_ns);
+        cycles(1);
+        if (waited > 6000)
+          fatal($sformatf("walk of context %0d still sends lines 6000 cycles after it began", context_number));
+      end
+      check_parked($sformatf("walk of context %0d ended after a second fault in the %s", context_number, phase));
+      check_faults($sformatf("FAULTS after a second fault in the %s", phase));
+
+      later    = address_on_port(context_number % PORTS, 0);
+      accepted = $realtime;
+      issue(0, context_number, later, 1);
+      wait_quiet_issue(2000);
+      check_held(context_number, later, accepted, 200, $sformatf("after a second fault in the %s", phase));
+
+      line = line_at(context_number, second);
+      for (int waited = 0; line != null && line.faults_noticed == 0; waited++) begin
+        cycles(1);
+        if (waited > 3000)
+          fatal($sformatf("second fault notice of context %0d not returned", context_number));
+      end
+      reg_read(REG_RESUMES, resumes_before);
+      resume(context_number);
+      cycles(20);
+      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1,
+                 $sformatf("resume of context %0d for its second notice counted", context_number));
+      wait_context_empty(context_number, 6000);
+    endtask
+
+    // (a) Head line H of the context has started on the return, which the
+    // engine holds, so the walk can't leave its settle
+    task refault_in_settle(int context_number);
+      line_address_t head;
+      line_address_t first;
+      line_address_t second;
+      fault_beat_t   beat;
+      realtime       resumed;
+
+      scenario("second_fault_in_the_settle");
+      auto_resume = 0;
+      park_check  = 1;
+      set_latency(2);
+      head   = address_on_port(2, 0);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      hold_address[head] = 1;
+      issue(0, context_number, head, 1);
+      wait_sent(head, 0.0, 2000, "head line");
+      park_on_first(context_number, first, second);
+
+      // beat 0 of H, then the return stops
+      return_stop_kind    = KIND_DATA;
+      return_stop_context = context_number;
+      hold_address[head]  = 0;
+      for (int waited = 0; !rdr_stop; waited++) begin
+        cycles(1);
+        if (waited > 2000)
+          fatal("beat 0 of the head line not returned");
+      end
+      cycles(10);
+      resume_now(context_number, resumed);
+      cycles(10);
+      release_fault(second, beat);
+      wait_edge(beat.cycle + PARK_CYCLES + 4);
+      if (!rdr_stop)
+        tb_error("read return moved before the second fault's park, so the walk may have left its settle");
+      check_before_requeue(context_number, resumed, beat, "settle");
+      cycles(20);
+      rdr_stop = 0;
+      refault_tail(context_number, first, resumed, second, "settle");
+    endtask
+
+    // (b) Forty held lines make the check pass long
+    task refault_in_check_pass(int context_number);
+      line_address_t first;
+      line_address_t second;
+      fault_beat_t   beat;
+      realtime       resumed;
+
+      scenario("second_fault_in_the_check_pass");
+      auto_resume = 0;
+      park_check  = 1;
+      set_latency(2);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      park_on_first(context_number, first, second);
+      for (int i = 0; i < 40; i++)
+        issue(i % 2, context_number, address_on_port(i % PORTS, 0), 1);
+      wait_quiet_issue(4000);
+      cycles(40);
+      resume_now(context_number, resumed);
+      cycles(12);
+      release_fault(second, beat);
+      wait_edge(beat.cycle + PARK_CYCLES + 4);
+      check_before_requeue(context_number, resumed, beat, "check pass");
+      refault_tail(context_number, first, resumed, second, "check pass");
+    endtask
+
+    // (c) Line Q waits in port 2's issue queue without a request credit, so
+    // every check pass ends in a back-off round. Head line D is answered
+    // done during the walk and can only be delivered in a back-off round,
+    // and B's answer is released as D's first beat is returned.
+    task refault_in_backoff(int context_number);
+      line_address_t fillers[$];
+      line_address_t head;
+      line_address_t first;
+      line_address_t second;
+      line_address_t queued;
+      fault_beat_t   beat;
+      hau_line       head_line;
+      realtime       resumed;
+      int            credits;
+
+      scenario("second_fault_in_a_back_off_round");
+      auto_resume = 0;
+      park_check  = 1;
+      set_latency(2);
+      credits = host_status[2].credits_granted - host_status[2].requests_accepted;
+      for (int i = 0; i < credits; i++) begin
+        fillers.push_back(address_on_port(2, 0));
+        hold_address[fillers[i]] = 1;
+        issue(0, 21, fillers[i], 1);
+      end
+      foreach (fillers[i])
+        wait_sent(fillers[i], 0.0, 3000, "line using port 2's credits");
+      head   = address_on_port(3, 0);
+      first  = address_on_port(0, 0);
+      second = address_on_port(1, 0);
+      queued = address_on_port(2, 0);
+      hold_address[head]    = 1;
+      hold_address[first]   = 1;
+      hold_address[second]  = 1;
+      answer_script[first]  = '{ANSWER_FAULT};
+      answer_script[second] = '{ANSWER_FAULT};
+      issue(0, context_number, head, 1);
+      issue(0, context_number, first, 1);
+      issue(0, context_number, second, 1);
+      issue(0, context_number, queued, 1);
+      wait_sent(head, 0.0, 2000, "head line");
+      wait_sent(first, 0.0, 2000, "first line");
+      wait_sent(second, 0.0, 2000, "second line");
+      cycles(40);
+      if (sends_after(queued, 0.0) > 0)
+        fatal("line meant to wait in port 2's issue queue was sent");
+      hold_address[first] = 0;
+      wait_fault_notices(fault_notices + 1, 3000);
+      cycles(20);
+
+      head_line = line_at(context_number, head);
+      resume_now(context_number, resumed);
+      cycles(2);
+      hold_address[head] = 0;
+      for (int waited = 0; head_line.return_time < 0.0; waited++) begin
+        cycles(1);
+        if (waited > 2000)
+          fatal("head line not delivered in a back-off round");
+      end
+      release_fault(second, beat);
+      wait_edge(beat.cycle + PARK_CYCLES + 4);
+      check_before_requeue(context_number, resumed, beat, "back-off");
+      note($sformatf("context %0d: head line returned %0d cycles after the resume, second fault's last RX beat %0d cycles after that",
+                     context_number, int'((head_line.return_time - resumed) / core_period_ns),
+                     int'((beat.time_ns - head_line.return_time) / core_period_ns)));
+
+      // port 2's credits return, so Q leaves its queue
+      foreach (fillers[i])
+        hold_address[fillers[i]] = 0;
+      refault_tail(context_number, first, resumed, second, "back-off");
+      wait_context_empty(21, 4000);
+    endtask
+
+    // (d) The resume is counted while the walker serves another context's
+    // long chain, and waits behind it
+    task refault_behind_other_walk(int context_number, int other_context);
+      line_address_t other;
+      line_address_t first;
+      line_address_t second;
+      fault_beat_t   beat;
+      realtime       resumed;
+      realtime       other_resumed;
+      realtime       last_other;
+      logic [31:0]   resumes_before;
+      int            notices;
+
+      scenario("second_fault_while_the_resume_waits");
+      auto_resume = 0;
+      park_check  = 1;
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
+      park_on_first(context_number, first, second);
+      wait_quiet_issue(4000);
+      cycles(40);
+      reg_read(REG_RESUMES, resumes_before);
+      resume_now(other_context, other_resumed);
+      cycles(10);
+      resume_now(context_number, resumed);
+      cycles(6);
+      release_fault(second, beat);
+      wait_edge(beat.cycle + PARK_CYCLES + 4);
+      check_before_requeue(context_number, resumed, beat, "wait behind another walk");
+      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 2, "both resumes counted");
+      wait_context_empty(other_context, 6000);
+      last_other = -1.0;
+      foreach (request_log[i])
+        if (request_log[i].context_number == other_context && request_log[i].time_ns > last_other)
+          last_other = request_log[i].time_ns;
+      if (last_other < beat.time_ns + (PARK_CYCLES + 13) * core_period_ns)
+        tb_error($sformatf("walk of context %0d sent its last line at %t, before context %0d's second fault parked it",
+                           other_context, last_other, context_number));
+      refault_tail(context_number, first, resumed, second, "wait behind another walk");
+    endtask
+
+    // Context 7 holds lines A and B, and context 8 holds C. A faults and
+    // its notice is taken. B and C are then answered page fault, and the
+    // resume of context 7 is accepted k cycles after B's last RX beat. The
+    // sweep of k puts the resume in the cycle of B's commit and of C's.
+    // A resume at or before B's commit leaves context 7 parked after its
+    // walk, a later one lets the walk unpark it, and context 8 stays parked.
+    task run_fault_at_resume();
+      bit parked_after [int];
+      int first_unparked;
+
+      scenario("M4_fault_in_the_cycle_of_the_counted_resume");
+      auto_resume = 0;
+      park_check  = 1;
+      set_latency(2);
+      for (int k = 5; k <= 14; k++) begin
+        line_address_t first;
+        line_address_t second;
+        line_address_t third;
+        line_address_t later;
+          fault_beat_t   beat;
+        fault_beat_t   other_beat;
+        hau_line       line;
+        logic [31:0]   value;
+        logic [31:0]   resumes_before;
+        realtime       resumed;
+        realtime       accepted;
+        int            count;
+
+        first  = address_on_port(0, 0);
+        second = address_on_port(1, 0);
+        third  = address_on_port(2, 0);
+        hold_address[third]  = 1;
+        answer_script[third] = '{ANSWER_FAULT};
+        issue(0, 8, third, 1);
+        park_on_first(7, first, second);
+        wait_sent(third, 0.0, 2000, "line C");
+        cycles(20);
+        reg_read(REG_RESUMES, resumes_before);
+
+        // B and C answered together, the resume k cycles after B's last beat
+        count = fault_beats.size();
+        hold_address[third] = 0;
+        release_fault(second, beat);
+        wait_edge(beat.cycle + k - 2);
+        resume(7);
+        for (int waited = 0; fault_beats.size() < count + 2; waited++) begin
+          cycles(1);
+          if (waited > 500)
+            fatal("page fault of line C not seen on the RX pins");
+        end
+        other_beat = fault_beats[count].address == second ? fault_beats[count + 1] : fault_beats[count];
+        wait_sent(first, beat.time_ns, 3000, "line A walked");
+        if (resume_edge[7] != beat.cycle + k)
+          tb_error($sformatf("resume of context 7 accepted %0d cycles after B's last RX beat, %0d intended",
+                             resume_edge[7] - beat.cycle, k));
+        cycles(60);
+
+        // park state after the walk
+        reg_read(REG_PARKED, value);
+        parked_after[k] = value[7];
+        if (!value[8])
+          tb_error($sformatf("k %0d: context 8 not parked after its page fault, HAU_PARKED %h", k, value));
+        check_faults($sformatf("FAULTS after B and C faulted, k %0d", k));
+        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1, $sformatf("resume of context 7 counted, k %0d", k));
+        note($sformatf("k %0d: resume %0d cycles after B's last RX beat and %0d after C's, context 7 %s after its walk",
+                       k, resume_edge[7] - beat.cycle, resume_edge[7] - other_beat.cycle,
+                       value[7] ? "parked" : "unparked"));
+
+        // new commands: held on parked contexts
+        later    = address_on_port(3, 0);
+        accepted = $realtime;
+        issue(0, 8, later, 1);
+        if (value[7])
+          issue(0, 7, address_on_port(3, 0), 1);
+        wait_quiet_issue(2000);
+        check_held(8, later, accepted, 100, $sformatf("context 8 after its page fault, k %0d", k));
+        if (value[7])
+          foreach (scoreboard.context_lines[7][i])
+            if (scoreboard.context_lines[7][i].accept_time >= accepted && scoreboard.context_lines[7][i].sends > 0)
+              tb_error($sformatf("k %0d: new line of context 7 sent while it stays parked after its walk", k));
+
+        // the engine answers B's and C's notices
+        line = line_at(7, second);
+        for (int waited = 0; line != null && line.faults_noticed == 0; waited++) begin
+          cycles(1);
+          if (waited > 3000)
+            fatal("notice of line B not returned");
+        end
+        reg_read(REG_RESUMES, resumes_before);
+        resume(7);
+        resume(8);
+        cycles(30);
+        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1 + value[7],
+                   $sformatf("k %0d: resume for B's notice counted only on a parked context 7", k));
+        wait_context_empty(7, 3000);
+        wait_context_empty(8, 3000);
+        cycles(4);
+      end
+
+      // one change from parked to unparked, after the latest commit cycle
+      first_unparked = -1;
+      foreach (parked_after[k])
+        if (!parked_after[k] && first_unparked < 0)
+          first_unparked = k;
+      foreach (parked_after[k])
+        if (parked_after[k] && first_unparked >= 0 && k > first_unparked)
+          tb_error($sformatf("context 7 parked after its walk at k %0d but not at k %0d", k, first_unparked));
+      if (first_unparked < 0 || first_unparked > 14)
+        tb_error($sformatf("context 7 still parked after its walk with the resume %0d cycles after B's last RX beat",
+                           first_unparked < 0 ? 14 : first_unparked));
+      if (parked_after[5] == 0)
+        tb_error("context 7 unparked after its walk with the resume 5 cycles after B's last RX beat, so no resume of the sweep found B's park ahead");
+      note($sformatf("context 7 unparked by its walk from k %0d", first_unparked));
+      drain();
+    endtask
+
+    // +refault_case=a, b, c, d or m runs one case alone
+    task run_refault();
+      string chosen;
+      chosen = "abcdm";
+      void'($value$plusargs("refault_case=%s", chosen));
+      for (int i = 0; i < chosen.len(); i++)
+        case (chosen[i])
+          "a":     refault_in_settle(3);
+          "b":     refault_in_check_pass(4);
+          "c":     refault_in_backoff(5);
+          "d":     refault_behind_other_walk(6, 19);
+          "m":     run_fault_at_resume();
+          default: tb_error($sformatf("unknown refault case %s", chosen.substr(i, i)));
+        endcase
+      drain();
+    endtask
+
+    // Sixteen contexts fault at once, eight lines on port 0 and eight on
+    // port 2, whose commits can meet in one cycle. The engine resumes each
+    // context as soon as it takes the notice. Round 1 takes the return only
+    // at random, which delays the notices but not the park or FAULTS.
+    task run_fault_burst();
+      scenario("page_faults_on_sixteen_contexts");
+      park_check       = 1;
+      auto_resume      = 1;
+      resume_delay_min = 0;
+      resume_delay_max = 0;
+      set_latency(2);
+      for (int round = 0; round < 2; round++) begin
+        line_address_t faulted [16];
+        fault_beat_t   last;
+        logic [31:0]   resumes_before;
+        logic [31:0]   value;
+        int            sent_before;
+        int            notices;
+        int            count;
+        int            paired;
+
+        rdr_ready_percent = round == 0 ? 100 : 40;
+        for (int i = 0; i < 16; i++) begin
+          faulted[i] = address_on_port(i % 2 == 0 ? 0 : 2, 0);
+          hold_address[faulted[i]]  = 1;
+          answer_script[faulted[i]] = '{ANSWER_FAULT};
+          issue(0, 1 + i, faulted[i], 1);
+        end
+        foreach (faulted[i])
+          wait_sent(faulted[i], 0.0, 3000, "line to fault");
+        cycles(20);
+        reg_read(REG_RESUMES, resumes_before);
+        sent_before = resumes_sent;
+        notices     = fault_notices;
+        count       = fault_beats.size();
+
+        // every answer at once, then a new line on each context
+        foreach (faulted[i])
+          hold_address[faulted[i]] = 0;
+        for (int waited = 0; fault_beats.size() < count + 16; waited++) begin
+          cycles(1);
+          if (waited > 2000)
+            fatal("page faults of a burst not seen on the RX pins");
+        end
+        last = fault_beats[count + 15];
+        for (int i = 0; i < 16; i++)
+          issue(i % 2, 1 + i, address_on_port(i % 2 == 0 ? 1 : 3, 0), 1);
+        wait_edge(last.cycle + PARK_CYCLES - 1);
+        check_parked($sformatf("burst %0d, cycle 16 after its last page fault", round));
+        check_faults($sformatf("FAULTS after burst %0d", round));
+        paired = 0;
+        for (int i = count; i < count + 16; i++)
+          for (int j = i + 1; j < count + 16; j++)
+            paired += fault_beats[i].port != fault_beats[j].port && fault_beats[i].cycle == fault_beats[j].cycle;
+
+        // every resume found its context parked
+        for (int c = 1; c <= 16; c++)
+          wait_context_empty(c, 6000);
+        cycles(40);
+        if (fault_notices - notices != 16 || resumes_sent - sent_before != 16)
+          tb_error($sformatf("burst %0d: %0d notices and %0d resumes for 16 page faults", round,
+                             fault_notices - notices, resumes_sent - sent_before));
+        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 16,
+                   $sformatf("burst %0d: every resume sent at its notice finds its context parked", round));
+        reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "no context parked after a burst of page faults");
+        note($sformatf("burst %0d: 16 page faults in %0d cycles at the RX pins, %0d pairs on ports 0 and 2 in one cycle",
+                       round, last.cycle - fault_beats[count].cycle, paired));
+        if (paired == 0)
+          tb_error($sformatf("burst %0d: no page faults of ports 0 and 2 ended in one cycle", round));
+      end
+      rdr_ready_percent = 100;
+      drain();
+    endtask
+
     // -------------------------------------------------------------------------
     // Runs
     // -------------------------------------------------------------------------
@@ -2304,6 +2980,9 @@
           run_notice_order();
           run_notice_taken_at_last_bank_read();
         end
+        "park_ready_low": run_park_ready_low();
+        "refault":        run_refault();
+        "fault_burst":    run_fault_burst();
         default:        tb_error($sformatf("unknown test %s", name));
       endcase
     endtask
