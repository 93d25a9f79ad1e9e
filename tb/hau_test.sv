// ----------------------------------------------------------------------------
// hau_test.sv  Scenarios and runs of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package hau_test_pkg;

  import hau_tb_pkg::*;
  import hau_ref_pkg::*;

  class hau_test;

    virtual hau_tb_if bus;
    bit               reg_busy;
    bit               traffic_stop;
    bit               background_on;
    int               read_limit;

    function new(virtual hau_tb_if bus);
      this.bus     = bus;
      reg_busy     = 0;
      traffic_stop = 0;
    endfunction

    task reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
      int waited;
      bit in_reset;
      while (reg_busy)
        @(posedge bus.clk_core);
      reg_busy = 1;
      @(posedge bus.clk_core);
      #(core_period_ns * 0.25);
      bus.reg_write   = write;
      bus.reg_address = address;
      bus.reg_wdata   = wdata;
      bus.reg_req     = 1'b1;
      waited          = 0;
      in_reset        = 0;

      // reg_ack rises two to eight cycles after reg_req, counted from the end of a core reset
      do begin
        @(posedge bus.clk_core);
        if (!bus.rst_core_n || !bus.eng_rsm_ready) begin
          in_reset = 1;
          waited   = 0;
        end
        else
          waited++;
        if (waited > 100) begin
          tb_error($sformatf("no reg_ack for the access to %h", address));
          break;
        end
      end while (!bus.reg_ack);
      rdata = bus.reg_rdata;
      if (waited - 1 < (in_reset ? 1 : 2) || waited - 1 > 8)
        tb_error($sformatf("reg_ack rose %0d cycles after reg_req (address %h)", waited - 1, address));

      // and falls one or two cycles after reg_req
      #(core_period_ns * 0.25);
      bus.reg_req = 1'b0;
      waited      = 0;
      do begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 100) begin
          tb_error("reg_ack stays high after reg_req fell");
          break;
        end
      end while (bus.reg_ack);
      if (waited - 1 < 1 || waited - 1 > 2)
        tb_error($sformatf("reg_ack fell %0d cycles after reg_req (address %h)", waited - 1, address));
      reg_busy = 0;
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value);
      reg_access(1'b0, address, 32'h0, value);
    endtask

    task reg_write_word(logic [15:0] address, logic [31:0] value);
      logic [31:0] ignored;
      reg_access(1'b1, address, value, ignored);
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        tb_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    // ---------------------------------------------------------------------------
    // Common steps
    // ---------------------------------------------------------------------------

    task cycles(int count);
      repeat (count) @(posedge bus.clk_core);
    endtask

    task fatal(string text);
      tb_error(text);
      $display("BENCH FAIL %s", text);
      $finish;
    endtask

    task scenario(string name);
      note($sformatf("SCENARIO %s", name));
      foreach (host_config[p])
        host_config[p] = default_host_config();
      answer_script.delete();
      hold_address.delete();
      rdr_ready_percent = 100;
      wdp_ready_percent = 100;
      wdp_gap_percent   = 0;
      rdr_stop          = 0;
      wdp_stop          = 0;
      auto_resume       = 1;
      resume_delay_min  = 4;
      resume_delay_max  = 30;
      request_log.delete();
      pull_log.delete();
      header_log.delete();
    endtask

    function line_address_t address_for_ports(int first_port, int second_port);
      line_address_t address;
      for (int tries = 0; tries < 1000; tries++) begin
        address = {$urandom, $urandom};
        if (port_of(address) == first_port && port_of(address + 1) == second_port)
          return address;
      end
      return address;
    endfunction

    task wait_quiet(int limit);
      int waited;
      waited = 0;
      while (command_queue.size() > 0 || engine_presenting || scoreboard.outstanding() > 0) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit) begin
          note($sformatf("%0d lines outstanding, %0d commands waiting", scoreboard.outstanding(), command_queue.size()));
          scoreboard.report_outstanding(8);
          foreach (host_status[p])
            note($sformatf("  host %0d: up %0d held %0d pending %0d unacked %0d credits %0d/%0d retry %0d/%0d",
                           p, host_status[p].link_up, host_status[p].held_requests, host_status[p].pending_responses,
                           host_status[p].unacked_responses, host_status[p].requests_accepted,
                           host_status[p].credits_granted, host_status[p].retry_used, host_status[p].retry_granted));
          fatal($sformatf("lines not returned within %0d cycles", limit));
        end
      end
    endtask

    task wait_hosts_settled(int limit);
      int  waited;
      bit  settled;
      waited = 0;
      do begin
        settled = 1;
        foreach (host_status[p])
          settled &= host_status[p].settled;
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit) begin
          tb_error("host links do not settle");
          break;
        end
      end while (!settled);
      cycles(60);
    endtask

    // Every issued line returned once, every slot free, counters agree
    task drain(int limit = 6000);
      logic [31:0] value;
      wait_quiet(limit);
      wait_hosts_settled(limit);
      for (int i = 0; i < 8; i++) begin
        reg_read(REG_STATUS, value);
        if (value[24:16] == 9'd256)
          break;
      end
      if (value[24:16] != 9'd256 || value[3:0] != 4'hF)
        tb_error($sformatf("HAU_STATUS %h after the drain, expected 256 free slots and every link up", value));
      reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "no context parked after the drain");
      check_counters();
      note($sformatf("drained: %0d lines delivered since reset, %0d reads checked, %0d writes performed",
                     scoreboard.delivered_since_reset, scoreboard.reads_checked, scoreboard.writes_performed));
    endtask

    task check_counters();
      logic [31:0] value;
      int          retries;
      int          faults;
      retries = 0;
      faults  = 0;
      foreach (host_status[p]) begin
        retries += host_status[p].retries_answered;
        faults  += host_status[p].faults_answered;
      end
      reg_expect(REG_LINES, 32'hFFFF_FFFF, 32'(scoreboard.delivered_since_reset), "LINES_DONE");
      reg_expect(REG_RETRIES, 32'hFFFF_FFFF, 32'(retries), "RETRIES");
      reg_expect(REG_FAULTS, 32'hFFFF_FFFF, 32'(faults), "FAULTS");
      reg_read(REG_RESUMES, value);
      if (value > 32'(resumes_sent))
        tb_error($sformatf("RESUMES reads %0d, more than the %0d resumes sent", value, resumes_sent));
      for (int p = 0; p < PORTS; p++) begin
        host_status_t status;
        status = host_status[p];
        reg_read(REG_ERRORS + 16'(4 * p), value);
        if (!status.crc_uncertain) begin
          if (value[15:0] < 16'(status.flips_out - status.length_flips)
              || value[15:0] > 16'(status.flips_out + status.truncates_out))
            tb_error($sformatf("PORT_ERRORS_%0d counts %0d CRC drops, the host corrupted %0d packets (%0d cut short)",
                               p, value[15:0], status.flips_out, status.truncates_out));
          // A replay may resend nothing, so only a clean link gives an exact count
          if (value[31:16] < 16'(status.replays_seen) || (!status.disturbed && value[31:16] != 16'h0))
            tb_error($sformatf("PORT_ERRORS_%0d counts %0d replays, %0d were seen on the link",
                               p, value[31:16], status.replays_seen));
        end
        reg_read(REG_CREDITS + 16'(4 * p), value);
        if (value[7:0] != 8'(status.credits_granted - status.requests_accepted)
            || value[15:8] != 8'(status.retry_granted - status.retry_used))
          tb_error($sformatf("PORT_CREDITS_%0d reads %h, expected %0d request and %0d retry credits", p, value,
                             status.credits_granted - status.requests_accepted, status.retry_granted - status.retry_used));
      end
    endtask

    // Random commands until lines_total lines are issued or traffic_stop is set
    task random_traffic(int lines_total, int write_percent, int context_count, int pool_bits, int max_lines = 4);
      int issued;
      issued = 0;
      while (issued < lines_total && !traffic_stop) begin
        int lines;
        lines = $urandom_range(max_lines, 1);
        if (lines > lines_total - issued)
          lines = lines_total - issued;
        while (command_queue.size() >= 4 && !traffic_stop)
          @(posedge bus.clk_core);
        if (traffic_stop)
          break;
        issue(chance(write_percent), $urandom_range(context_count - 1), address_on_port($urandom_range(3), pool_bits), lines);
        issued += lines;
      end
    endtask

    // Four-line commands whose first line address ends in two zero bits, so
    // each command gives every port exactly one line and no port runs dry
    task balanced_traffic(int lines_total, int write_percent, int context_count);
      int issued;
      issued = 0;
      while (issued < lines_total && !traffic_stop) begin
        line_address_t address;
        while (command_queue.size() >= 4 && !traffic_stop)
          @(posedge bus.clk_core);
        if (traffic_stop)
          break;
        address = address_on_port(0, 0);
        address[1:0] = 2'b00;
        issue(chance(write_percent), $urandom_range(context_count - 1), address, 4);
        issued += 4;
      end
    endtask

    task wait_fault_notices(int count, int limit);
      int waited;
      waited = 0;
      while (fault_notices < count) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit)
          fatal("fault notice not returned");
      end
    endtask

    task wait_context_empty(int context_number, int limit);
      int waited;
      bit waiting;
      waited = 0;
      do begin
        waiting = scoreboard.context_lines[context_number].size() > 0;
        foreach (command_queue[i])
          waiting |= command_queue[i].context_number == context_number;
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit) begin
          scoreboard.report_outstanding(6);
          fatal($sformatf("lines of context %0d not returned within %0d cycles", context_number, limit));
        end
      end while (waiting);
    endtask

    // ---------------------------------------------------------------------------
    // Reset and link start
    // ---------------------------------------------------------------------------

    task start_up();
      bus.rst_core_n = 1'b0;
      repeat (20) @(posedge bus.clk_core);
      foreach (bus.rx_rst_n[p]) begin
        bus.rx_rst_n[p] = 1'b1;
        bus.tx_rst_n[p] = 1'b1;
      end
      repeat (10) @(posedge bus.clk_core);
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b1;
      wait_links_up(3000);
      reg_expect(REG_ID, 32'hFFFF_FFFF, HAU_ID_VALUE, "HAU_ID after reset");
    endtask

    task wait_links_up(int limit);
      logic [31:0] value;
      int          waited;
      waited = 0;
      do begin
        cycles(20);
        waited += 20;
        reg_read(REG_STATUS, value);
        if (waited > limit)
          fatal($sformatf("links not up within %0d cycles, HAU_STATUS %h", limit, value));
      end while (value[3:0] != 4'hF);
      foreach (host_status[p])
        if (!host_status[p].link_up)
          tb_error($sformatf("HAU_STATUS shows link %0d up before its init acknowledge", p));
    endtask

    // ---------------------------------------------------------------------------
    // Run: workload
    // ---------------------------------------------------------------------------

    function real rate_of(const ref realtime times[$], input int skip, input int count);
      if (times.size() < skip + count + 1)
        return 1.0e9;
      return (times[skip + count] - times[skip]) / count;
    endfunction

    // Worst port of a stream, counted in cycles of the clock that carries its lines
    function real stream_rate(const ref realtime times[PORTS][$], input string kind, input int skip, input int count);
      real worst;
      worst = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        real rate;
        rate = rate_of(times[p], skip, count) / (kind == "read" ? rx_period_ns[p] : tx_period_ns[p]);
        note($sformatf("port %0d: %.2f link cycles per %s line", p, rate, kind));
        if (rate > worst)
          worst = rate;
      end
      return worst;
    endfunction

    // Single-line reads of random contexts and ports, offered in every cycle
    // while fewer than read_limit lines are in flight
    task single_line_reads(int lines_total);
      int issued;
      issued = 0;
      while (issued < lines_total && !traffic_stop) begin
        while ((command_queue.size() >= 2 || scoreboard.outstanding() + command_queue.size() >= read_limit)
               && !traffic_stop)
          @(posedge bus.clk_core);
        if (traffic_stop)
          break;
        issue(0, $urandom_range(CONTEXTS - 1), address_on_port($urandom_range(PORTS - 1), 0), 1);
        issued++;
      end
    endtask

    // Every request answered and its response acknowledged
    task wait_hosts_answered(int limit);
      int waited;
      bit answered;
      waited = 0;
      do begin
        answered = 1;
        foreach (host_status[p])
          answered &= host_status[p].held_requests == 0 && host_status[p].pending_responses == 0
                      && host_status[p].unacked_responses == 0;
        cycles(10);
        waited += 10;
        if (waited > limit)
          fatal("reads not answered behind the stopped return");
      end while (!answered);
    endtask

    task run_workload();
      string shapes[$];
      string shape_figures[$];
      real   shape_values[$];
      real   link_worst;
      real   return_worst;
      real   rate;

      scenario("mixed_traffic");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 4;
        host_config[p].latency_max = 80;
      end
      rdr_ready_percent = 92;
      wdp_ready_percent = 92;
      wdp_gap_percent   = 5;
      random_traffic(300, 50, 32, 0);
      drain();

      // Write stream: every port sends write lines back to back
      scenario("write_stream");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 6;
        host_config[p].latency_max = 24;
        write_header_times[p].delete();
      end
      sample_throughput = 1;
      traffic_stop = 0;
      fork
        balanced_traffic(2000, 100, 32);
        begin
          wait_samples(write_header_times, "writes");
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      drain();
      rate = stream_rate(write_header_times, "written", 15, 55);
      shapes.push_back("write_stream");
      shape_figures.push_back("link_cycles_per_line");
      shape_values.push_back(rate);

      // Read stream: every port receives read data back to back
      scenario("read_stream");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 6;
        host_config[p].latency_max = 24;
        read_response_times[p].delete();
      end
      traffic_stop = 0;
      fork
        balanced_traffic(2000, 0, 32);
        begin
          wait_samples(read_response_times, "reads");
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      drain();
      rate = stream_rate(read_response_times, "read", 15, 55);
      shapes.push_back("read_stream");
      shape_figures.push_back("link_cycles_per_line");
      shape_values.push_back(rate);

      // Single-line reads of many contexts, answered at once with ample
      // credits, so that four ports' chunk writes meet the return's reads.
      // The stream reaches its backlog of done lines only after some
      // microseconds, so the return is stopped until 176 lines are answered.
      // It then stays ready, and 64 more lines give each port work at once.
      scenario("single_line_reads");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 1;
        host_config[p].latency_max = 4;
        manual_credit_grants[p] = 200 - (host_status[p].credits_granted - host_status[p].requests_accepted);
      end
      rdr_stop     = 1;
      read_limit   = 176;
      traffic_stop = 0;
      fork
        single_line_reads(4000);
        begin
          do
            cycles(10);
          while (scoreboard.outstanding() < read_limit);
          wait_hosts_answered(20000);
          foreach (read_response_times[p])
            read_response_times[p].delete();
          read_limit = 240;
          rdr_stop   = 0;
          wait_samples(read_response_times, "reads", 61);
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      drain();
      sample_throughput = 0;
      rate = stream_rate(read_response_times, "read", 20, 40);
      shapes.push_back("single_line_reads");
      shape_figures.push_back("link_cycles_per_line");
      shape_values.push_back(rate);

      // Read return: lines collect behind a stopped return, then stream out
      scenario("return_stream");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 30;
      end
      rdr_stop = 1;
      random_traffic(200, 0, 32, 0);
      wait_quiet_issue(20000);
      wait_hosts_answered(20000);
      cycles(100);
      return_line_times.delete();
      sample_returns = 1;
      rdr_stop       = 0;
      drain();
      sample_returns = 0;
      rate = rate_of(return_line_times, 10, 160) / core_period_ns;
      note($sformatf("read return: %.2f core cycles per line over %0d lines", rate, return_line_times.size()));
      shapes.push_back("return_stream");
      shape_figures.push_back("return_cycles_per_line");
      shape_values.push_back(rate);

      // Read return of one context: its 128 lines leave in order, each
      // behind the one before
      scenario("return_one_context");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 30;
      end
      rdr_stop = 1;
      for (int i = 0; i < 32; i++)
        issue(0, 9, address_on_port($urandom_range(PORTS - 1), 0), 4);
      wait_quiet_issue(20000);
      wait_hosts_answered(20000);
      cycles(100);
      return_line_times.delete();
      sample_returns = 1;
      rdr_stop       = 0;
      drain();
      sample_returns = 0;
      rate = rate_of(return_line_times, 10, 100) / core_period_ns;
      note($sformatf("read return: %.2f core cycles per line over %0d lines", rate, return_line_times.size()));
      shapes.push_back("return_one_context");
      shape_figures.push_back("return_cycles_per_line");
      shape_values.push_back(rate);

      // Each figure is the worst of its shapes
      link_worst   = 0.0;
      return_worst = 0.0;
      foreach (shapes[i]) begin
        $display("NOTE shape %-20s %-24s %.2f", shapes[i], shape_figures[i], shape_values[i]);
        if (shape_figures[i] == "link_cycles_per_line" && shape_values[i] > link_worst)
          link_worst = shape_values[i];
        if (shape_figures[i] == "return_cycles_per_line" && shape_values[i] > return_worst)
          return_worst = shape_values[i];
      end
      $display("FIGURE link_cycles_per_line %.2f", link_worst);
      $display("FIGURE return_cycles_per_line %.2f", return_worst);
      if (link_worst > 18.05)
        tb_error($sformatf("link_cycles_per_line %.2f exceeds the 18 of the specification", link_worst));
      if (return_worst > 4.05)
        tb_error($sformatf("return_cycles_per_line %.2f exceeds the 4 of the specification", return_worst));
    endtask

    task wait_samples(const ref realtime times[PORTS][$], input string what, input int count = 72);
      for (int p = 0; p < PORTS; p++) begin
        int waited;
        waited = 0;
        while (times[p].size() < count) begin
          cycles(10);
          waited += 10;
          if (waited > 20000)
            fatal($sformatf("port %0d moved only %0d %s", p, times[p].size(), what));
        end
      end
    endtask

    task wait_quiet_issue(int limit);
      int waited;
      waited = 0;
      while (command_queue.size() > 0 || engine_presenting) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit)
          fatal("commands not accepted");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Run: latency
    // ---------------------------------------------------------------------------

    // Every port's tx_clk stops eight times in a stream of writes, at a
    // random beat of a packet, for longer than the TX FIFO takes to fill.
    // The FIFO holds every beat, so the packets go on whole when the clock
    // runs again.
    task run_tx_clock_pause();
      scenario("tx_clock_pause_in_write_stream");
      foreach (host_config[p]) begin
        host_config[p].latency_min     = 6;
        host_config[p].latency_max     = 24;
        host_config[p].check_block_ack = 0;
      end
      traffic_stop = 0;
      fork
        balanced_traffic(2000, 100, 32);
        begin
          cycles(200);
          for (int p = 0; p < PORTS; p++)
            fork
              automatic int port = p;
              for (int pause = 0; pause < 8; pause++) begin
                int beat;
                beat = $urandom_range(16, 1);
                wait_write_on_pins(port, 3000, beat, beat);
                tx_clock_held[port] = 1;
                cycles(48);
                tx_clock_held[port] = 0;
              end
            join_none
          wait fork;
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      drain();
    endtask

    task run_latency();
      int rx_worst;
      int tx_worst;
      scenario("latency");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 0;
        host_config[p].latency_max = 0;
      end
      rx_worst = 0;
      tx_worst = 0;
      for (int i = 0; i < 32; i++) begin
        hau_line line;
        int      rx_cycles;
        int      tx_cycles;
        cycles($urandom_range(40, 8));
        issue(0, $urandom_range(31), address_on_port(i % PORTS, 0), 1);
        wait_quiet(2000);
        line = scoreboard.last_delivered;
        if (line == null || line.trailer_time < 0.0 || line.header_time < 0.0) begin
          tb_error("latency sample without its link times");
          continue;
        end
        rx_cycles = $ceil((line.return_time - line.trailer_time) / core_period_ns - 1.0e-6);
        tx_cycles = $ceil((line.header_time - line.accept_time) / core_period_ns - 1.0e-6);
        $display("SAMPLE rx_to_engine_cycles %0d", rx_cycles);
        $display("SAMPLE accept_to_tx_cycles %0d", tx_cycles);
        trace($sformatf("latency port %0d: rx to engine %0d, accept to tx %0d", i % PORTS, rx_cycles, tx_cycles));
        if (rx_cycles > rx_worst)
          rx_worst = rx_cycles;
        if (tx_cycles > tx_worst)
          tx_worst = tx_cycles;
      end
      drain();
      run_tx_clock_pause();
      run_ack_timeout();
      run_test_clock_root();
      $display("FIGURE rx_to_engine_cycles %0d", rx_worst);
      $display("FIGURE accept_to_tx_cycles %0d", tx_worst);
      if (rx_worst > 16)
        tb_error($sformatf("rx_to_engine_cycles %0d exceeds the limit of 16", rx_worst));
      if (tx_worst > 13)
        tb_error($sformatf("accept_to_tx_cycles %0d exceeds the limit of 13", tx_worst));
    endtask

    // test_mode selects test_clk on every clock root, also with scan_en low,
    // where every flop works as in func mode. A core reset then acts on
    // test_clk edges. The pin checks of the models assume the functional
    // clocks, so they stop here and the run ends in reset.
    task run_test_clock_root();
      int waited;
      scenario("test_clock_root");
      checks_paused = 1;
      @(negedge bus.test_clk);
      bus.test_mode  = 1'b1;
      bus.rst_core_n = 1'b0;
      repeat (20) @(posedge bus.test_clk);
      if (bus.eng_rsm_ready !== 1'b0)
        tb_error("eng_rsm_ready high 20 test_clk cycles into a core reset with test_mode set");
      @(negedge bus.test_clk);
      bus.rst_core_n = 1'b1;
      waited = 0;
      while (bus.eng_rsm_ready !== 1'b1) begin
        @(posedge bus.test_clk);
        waited++;
        if (waited > 9) begin
          tb_error("eng_rsm_ready not high 8 test_clk cycles after a core reset with test_mode set");
          break;
        end
      end
      @(negedge bus.test_clk);
      bus.rst_core_n = 1'b0;
      bus.test_mode  = 1'b0;
      cycles(20);
    endtask

    // The host takes a read on port 0 and neither answers nor acknowledges
    // it, so the port sends it again once it has waited 1024 core cycles
    task run_ack_timeout();
      logic [31:0] errors_before;
      logic [31:0] errors_after;
      realtime     first_time;
      realtime     replay_time;
      int          first_seq;
      int          waited;
      real         interval;

      scenario("ack_timeout");
      reg_read(REG_ERRORS, errors_before);
      host_config[0].hold_all  = 1;
      host_config[0].ack_delay = 1000000;
      issue(0, 1, address_on_port(0, 0), 1);
      first_time  = -1.0;
      replay_time = -1.0;
      first_seq   = -1;
      waited      = 0;
      while (replay_time < 0.0) begin
        @(posedge bus.clk_core);
        foreach (header_log[i])
          if (header_log[i].port == 0) begin
            if (first_seq < 0) begin
              first_seq  = header_log[i].seq;
              first_time = header_log[i].time_ns;
            end
            else if (header_log[i].seq == first_seq && header_log[i].time_ns > first_time)
              replay_time = header_log[i].time_ns;
          end
        waited++;
        if (waited > 1400)
          fatal("no replay within 1400 cycles of an unacknowledged request");
      end
      interval = (replay_time - first_time) / core_period_ns;
      note($sformatf("port 0: request sent again %.1f core cycles after it was first sent", interval));
      if (interval < 1022.0 || interval > 1088.0)
        tb_error($sformatf("ack time-out replay %.1f core cycles after the request, 1024 to 1088 expected", interval));
      host_config[0].ack_delay = 0;
      host_config[0].hold_all  = 0;
      drain();
      reg_read(REG_ERRORS, errors_after);
      if (errors_after[31:16] == errors_before[31:16])
        tb_error("PORT_ERRORS_0 does not count the ack time-out replay");
    endtask

    // ---------------------------------------------------------------------------
    // Run: link errors, credits, faults and registers
    // ---------------------------------------------------------------------------

    task run_link_errors();
      logic [31:0]   value;
      line_address_t address;
      int            base;

      scenario("random_link_errors");
      foreach (host_config[p]) begin
        host_config[p].percent_flip_out      = 3;
        host_config[p].percent_drop_out      = 2;
        host_config[p].percent_duplicate_out = 2;
        host_config[p].percent_truncate_out  = 2;
        host_config[p].percent_flip_in       = 3;
        host_config[p].percent_drop_in       = 2;
        host_config[p].percent_gap_out       = 2;
        host_config[p].percent_retry         = 6;
        host_config[p].percent_fault         = 3;
        host_config[p].ack_timeout           = 400;
        host_config[p].latency_max           = 60;
      end
      rdr_ready_percent = 85;
      wdp_ready_percent = 85;
      random_traffic(300, 50, 32, 8);
      drain(10000);
      foreach (host_status[p])
        note($sformatf("port %0d: %0d flips and %0d cuts sent, %0d NAKs received, %0d replays seen",
                       p, host_status[p].flips_out, host_status[p].truncates_out, host_status[p].naks_received,
                       host_status[p].replays_seen));

      // Port 0 holds four retry credits, which the first four retries use up
      scenario("retry_without_credits");
      host_config[0].retry_grant_delay = -1;
      for (int i = 0; i < 4; i++) begin
        address = address_on_port(0, 0);
        answer_script[address] = '{ANSWER_RETRY};
        issue(0, 3, address, 1);
      end
      wait_quiet(5000);
      base = host_status[0].retry_used;
      address = address_on_port(0, 0);
      answer_script[address] = '{ANSWER_RETRY};
      issue(0, 3, address, 1);
      cycles(600);
      if (scoreboard.outstanding() != 1)
        tb_error("retried line completed without a retry credit");
      reg_expect(REG_CREDITS, 32'h0000_FF00, 32'h0, "no retry credit held on port 0");
      manual_retry_grants[0] = 3;
      wait_quiet(4000);
      if (host_status[0].retry_used != base + 1)
        tb_error("retried line did not use exactly one retry credit");
      drain();
      reg_expect(REG_CREDITS, 32'h0000_FF00, 32'h0000_0200, "two retry credits left on port 0");

      scenario("retry_with_credits");
      foreach (host_config[p]) begin
        host_config[p].percent_retry     = 40;
        host_config[p].retry_grant_delay = 20;
      end
      random_traffic(150, 50, 16, 0);
      drain();

      scenario("fault_while_lines_fly_elsewhere");
      auto_resume = 0;
      address = address_for_ports(1, 2);
      answer_script[address + 1] = '{ANSWER_FAULT};
      for (int p = 0; p < PORTS; p++) begin
        host_config[p].latency_min = 150;
        host_config[p].latency_max = 250;
      end
      host_config[2].latency_min = 2;
      host_config[2].latency_max = 2;
      reg_read(REG_RESUMES, value);
      base = int'(value);
      issue(0, 12, address - 1, 4);
      issue(1, 12, address_on_port(3, 0), 3);
      wait_fault_notices(fault_notices + 1, 3000);
      reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0000_1000, "context 12 parked");
      resume(12);
      cycles(20);
      resume(13);
      cycles(20);
      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, 32'(base + 1), "one resume of a parked context counted");
      drain();

      // The host may leave up to 255 retry credits of one port unused
      scenario("many_credits_held");
      manual_retry_grants[3] = 200;
      cycles(300);
      reg_expect(REG_CREDITS + 16'hC, 32'h0000_FF00, 32'(host_status[3].retry_granted - host_status[3].retry_used) << 8,
                 "retry credits of port 3 after a grant of 200");
      random_traffic(40, 50, 32, 0);
      drain();

      scenario("undefined_opcodes");
      run_undefined_opcodes();

      scenario("registers");
      run_registers();
    endtask

    // A sequenced response with a good CRC and an opcode that is not done,
    // retry or page fault is NAKed like one with a bad CRC, but not counted.
    // The NAK comes in a link packet once the block's link field has waited
    // its 32 cycles, so 100 cycles from the trailer at the pins are ample.
    task run_undefined_opcodes();
      int          opcodes [$] = '{4'h7, 4'h0, 4'h1, 4'h2, 4'h3, 4'h9, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
      int          naks_before;
      int          waited;
      logic [31:0] errors_before;
      logic [31:0] errors_after;

      foreach (opcodes[i]) begin
        wait_quiet(3000);
        cycles(100);
        reg_read(REG_ERRORS, errors_before);
        naks_before = host_status[0].naks_received;
        odd_opcode_sent[0] = 0.0;
        odd_opcode[0]      = opcodes[i];
        waited = 0;
        while (odd_opcode_sent[0] == 0.0) begin
          @(posedge bus.clk_core);
          waited++;
          if (waited > 200)
            fatal($sformatf("the packet with opcode %0h was not sent on port 0", opcodes[i]));
        end
        waited = 0;
        while (host_status[0].naks_received == naks_before && waited <= 100) begin
          @(posedge bus.clk_core);
          waited++;
        end
        if (waited > 100)
          tb_error($sformatf("port 0 sent no NAK within 100 cycles of a good-CRC packet with opcode %0h", opcodes[i]));
        else
          note($sformatf("port 0: NAK %0d core cycles after a packet with opcode %0h", waited, opcodes[i]));
        cycles(20);
        reg_read(REG_ERRORS, errors_after);
        if (errors_after[15:0] != errors_before[15:0])
          tb_error($sformatf("PORT_ERRORS_0 counted a good-CRC packet with opcode %0h (%h to %h)",
                             opcodes[i], errors_before[15:0], errors_after[15:0]));

        // An answer with the expected number ends the NAK, so the next
        // packet can ask for one
        issue(0, 2, address_on_port(0, 0), 1);
      end
      drain();
    endtask

    task run_registers();
      logic [31:0] value;
      logic [31:0] lines_before;
      bit          reading;

      reg_expect(REG_ID, 32'hFFFF_FFFF, HAU_ID_VALUE, "HAU_ID");
      reg_write_word(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, 32'hFFFF_FFFF, HAU_ID_VALUE, "HAU_ID after a write");
      reg_expect(REG_STATUS, 32'h01FF_000F, 32'h0100_000F, "HAU_STATUS idle");
      reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "HAU_PARKED idle");
      reg_write_word(REG_SCRATCH, 32'hA5C3_0F96);
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5C3_0F96, "HAU_SCRATCH");
      reg_write_word(REG_SCRATCH | 16'h3, 32'h5A3C_F069);
      reg_expect(REG_SCRATCH | 16'h2, 32'hFFFF_FFFF, 32'h5A3C_F069, "HAU_SCRATCH with address bits 1 and 0 set");
      reg_write_word(16'h0040, 32'hFFFF_FFFF);
      reg_expect(16'h0040, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x0040");
      reg_expect(16'h8000, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x8000");
      reg_expect(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unlisted address 0xFFFC");
      reg_write_word(REG_LINES, 32'h0);
      reg_write_word(REG_STATUS, 32'h0);
      reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h5A3C_F069, "HAU_SCRATCH after other writes");
      check_counters();

      // Accesses during traffic
      reg_read(REG_LINES, lines_before);
      reading = 1;
      fork
        begin
          random_traffic(200, 50, 32, 0);
          wait_quiet(10000);
          reading = 0;
        end
        begin
          logic [31:0] previous;
          logic [31:0] pattern;
          previous = lines_before;
          while (reading) begin
            pattern = mix32(32'(scoreboard.delivered_total));
            reg_write_word(REG_SCRATCH, pattern);
            reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, pattern, "HAU_SCRATCH during traffic");
            reg_expect(REG_ID, 32'hFFFF_FFFF, HAU_ID_VALUE, "HAU_ID during traffic");
            reg_read(REG_LINES, value);
            if (value < previous || value > 32'(scoreboard.delivered_since_reset))
              tb_error($sformatf("LINES_DONE reads %0d during traffic, between %0d and %0d expected",
                                 value, previous, scoreboard.delivered_since_reset));
            previous = value;
            reg_read(REG_STATUS, value);
            if (value[24:16] > 9'd256 || value[3:0] != 4'hF)
              tb_error($sformatf("HAU_STATUS %h during traffic", value));
          end
        end
      join
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Run: resets
    // ---------------------------------------------------------------------------

    task wait_write_on_pins(int port, int limit, int first_beat = 4, int last_beat = 12);
      int waited;
      waited = 0;
      while (!(host_status[port].tx_opcode == OP_WRITE && host_status[port].tx_beat_in_packet >= first_beat
               && host_status[port].tx_beat_in_packet <= last_beat)) begin
        @(posedge bus.tx_clk[port]);
        waited++;
        if (waited > limit)
          fatal($sformatf("no write packet seen on port %0d", port));
      end
    endtask

    task tx_reset_pulse(int port, int length);
      @(posedge bus.tx_clk[port]);
      #0.3;
      bus.tx_rst_n[port] = 1'b0;
      repeat (length) @(posedge bus.tx_clk[port]);
      #0.3;
      bus.tx_rst_n[port] = 1'b1;
    endtask

    // The host corrupts a read's done answer on port 0 and then stays silent,
    // so the block's NAK goes out and stays unanswered. A TX reset may have
    // lost that trailer, so the block must send the NAK once more after it.
    task run_nak_through_tx_reset();
      int naks_before;
      int waited;

      scenario("tx_reset_with_nak_unanswered");
      host_config[0].latency_min = 2;
      host_config[0].latency_max = 2;
      host_config[0].hold_all    = 1;
      issue(0, 5, address_on_port(0, 0), 1);
      waited = 0;
      while (host_status[0].held_requests == 0) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 2000)
          fatal("the read did not reach the host on port 0");
      end
      naks_before = host_status[0].naks_received;

      // A read's answer carries data, so any flipped bit fails its CRC
      @(posedge bus.rx_clk[0]);
      host_config[0].flip_all_out_until = $realtime + 3.0;
      host_config[0].hold_all           = 0;
      waited = 0;
      while (host_status[0].pending_responses > 0 || host_status[0].flips_out == 0) begin
        @(posedge bus.rx_clk[0]);
        waited++;
        if (waited > 200)
          fatal("the corrupted answer was not sent on port 0");
      end
      silent_until[0] = $realtime + 1.0e6;

      // first NAK
      waited = 0;
      while (host_status[0].naks_received == naks_before) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 400)
          fatal("no NAK for the corrupted answer on port 0");
      end
      cycles(40);
      if (host_status[0].naks_received != naks_before + 1)
        tb_error($sformatf("port 0 sent %0d NAKs for one corrupted answer", host_status[0].naks_received - naks_before));

      // NAK again after the TX reset
      tx_reset_pulse(0, 20);
      waited = 0;
      while (host_status[0].naks_received == naks_before + 1) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 300) begin
          tb_error("port 0 did not send its unanswered NAK again after a TX reset");
          break;
        end
      end
      if (waited <= 300)
        note($sformatf("port 0: NAK sent again %0d core cycles after the TX reset", waited));
      silent_until[0] = 0.0;
      drain();
    endtask

    // Ports 1 and 2 fill the top's pull register and its skid entry while the
    // engine takes no pull, so port 0 presents its first write's pull and
    // keeps the second waiting inside. A TX reset then flushes the line
    // buffers. The waiting pull is dropped and never reaches the engine
    // twice, and both line buffers serve a stream of writes afterwards.
    task run_tx_reset_with_pull_waiting();
      hau_line second;
      int      pulls;
      int      count;

      scenario("tx_reset_with_pull_waiting");
      wdp_stop = 1;
      issue(1, 9, address_on_port(1, 0), 1);
      issue(1, 10, address_on_port(2, 0), 1);
      wait_quiet_issue(2000);
      cycles(60);
      count = scoreboard.context_lines[11].size();
      issue(1, 11, address_on_port(0, 0), 1);
      issue(1, 11, address_on_port(0, 0), 1);
      wait_quiet_issue(2000);
      cycles(60);
      if (!pull_offered || pull_log.size() != 0)
        tb_error("pulls not held at the engine before the TX reset");
      second = scoreboard.context_lines[11][count + 1];
      tx_reset_pulse(0, 20);
      cycles(60);
      wdp_stop = 0;
      wait_quiet(4000);
      pulls = 0;
      foreach (pull_log[i])
        pulls += pull_log[i].context_number == 11 && pull_log[i].id == second.id;
      if (pulls != 1)
        tb_error($sformatf("the write whose pull waited in port 0 at the TX reset was pulled %0d times", pulls));

      foreach (write_header_times[p])
        write_header_times[p].delete();
      sample_throughput = 1;
      for (int i = 0; i < 12; i++)
        issue(1, 12, address_on_port(0, 0), 1);
      wait_quiet(4000);
      sample_throughput = 0;
      begin
        real rate;
        rate = rate_of(write_header_times[0], 3, 8);
        if (rate > 18.05)
          tb_error($sformatf("port 0 sends a write line every %.2f link cycles after the TX reset, 18 expected", rate));
      end
      drain();
    endtask

    // Each port holds writes that the host has taken but not acknowledged,
    // as the host stays silent. A TX reset sends the port back to its oldest
    // unacknowledged entry, and the host's ack of all of them arrives as the
    // reset ends. The ack's arrival is stepped by one link cycle around the
    // end of the TX FIFO's reset, and the ports' clock phases differ, so that
    // some step meets the replay in the same core cycle. The host's ack check
    // then sees any freed write that is sent again.
    task run_ack_at_tx_reset_release();
      int writes;

      scenario("ack_at_tx_reset_release");
      writes = 8;
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      for (int step = -4; step <= -1; step++) begin
        int  waited;
        bit  busy;

        foreach (host_config[p]) begin
          host_config[p].hold_all = 1;
          silent_until[p]         = $realtime + 1.0e6;
        end
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < writes; i++)
            issue(1, 14 + p, address_on_port(p, 0), 1);
        waited = 0;
        do begin
          cycles(10);
          waited += 10;
          busy = 0;
          foreach (host_status[p])
            busy |= host_status[p].held_requests < writes;
          if (waited > 4000)
            fatal("the ports did not send their writes before the TX reset");
        end while (busy);

        for (int p = 0; p < PORTS; p++)
          fork
            automatic int port = p;
            begin
              @(posedge bus.tx_clk[port]);
              #0.3;
              bus.tx_rst_n[port] = 1'b0;
              silent_until[port] = $realtime + 16.0 + real'(step);
              repeat (16) @(posedge bus.tx_clk[port]);
              #0.3;
              bus.tx_rst_n[port] = 1'b1;
            end
          join_none
        wait fork;
        cycles(120);
        foreach (host_config[p])
          host_config[p].hold_all = 0;
        wait_quiet(3000);
      end
    endtask

    // Each port streams writes that the host takes without acknowledging,
    // and is reset while the builder writes the data of the second one. The
    // port then replays every write. It pulls the data of the next write
    // while the current one is sent, so the replayed write headers follow one
    // another 18 link cycles apart. A line buffer left busy by the reset would
    // hold the next pull back until the current write has been sent.
    task run_write_replay_after_tx_reset();
      scenario("write_replay_after_tx_reset");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          write_replay_after_tx_reset(port);
        join_none
      wait fork;
      drain();
    endtask

    task write_replay_after_tx_reset(int port);
      realtime start;
      realtime released;
      realtime replayed [$];
      int      writes;
      int      waited;
      bit      first_seen;

      // writes held unacknowledged
      writes = 5;
      start  = $realtime;
      silent_until[port] = $realtime + 1.0e6;
      for (int i = 0; i < writes; i++)
        issue(1, 16 + port, address_on_port(port, 0), 1);

      // reset at the second write header on the pins
      waited     = 0;
      first_seen = 0;
      while (!first_seen) begin
        @(posedge bus.tx_clk[port]);
        foreach (header_log[i])
          first_seen |= header_log[i].port == port && header_log[i].write && header_log[i].time_ns > start;
        waited++;
        if (waited > 3000)
          fatal($sformatf("port %0d: no write sent before the TX reset", port));
      end
      wait_write_on_pins(port, 100, 1, 1);
      #0.3;
      bus.tx_rst_n[port] = 1'b0;
      repeat (16) @(posedge bus.tx_clk[port]);
      #0.3;
      bus.tx_rst_n[port] = 1'b1;
      released = $realtime;

      // replayed write headers
      waited = 0;
      do begin
        cycles(10);
        waited += 10;
        replayed.delete();
        foreach (header_log[i])
          if (header_log[i].port == port && header_log[i].write && header_log[i].time_ns > released)
            replayed.push_back(header_log[i].time_ns);
        if (waited > 1000)
          fatal($sformatf("port %0d: %0d of %0d writes replayed after the TX reset", port, replayed.size(), writes));
      end while (replayed.size() < writes);
      for (int i = 1; i < writes; i++)
        if (replayed[i] - replayed[i - 1] > 18.5)
          tb_error($sformatf("port %0d: replayed write %0d sent %.1f ns after the one before it, 18 link cycles expected",
                             port, i, replayed[i] - replayed[i - 1]));
      note($sformatf("port %0d: %0d writes replayed, %.1f ns from the first header to the last", port, writes,
                     replayed[writes - 1] - replayed[0]));
      silent_until[port] = 0.0;
    endtask

    task core_reset_pulse(int length);
      @(posedge bus.clk_core);
      #0.3;
      bus.rst_core_n = 1'b0;
      repeat (length) @(posedge bus.clk_core);
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b1;
    endtask

    // The host models judge every TX beat from the fall of rst_core_n. The
    // first resets meet TX FIFOs that have carried only init and link
    // packets since power-up, the later ones FIFOs whose pointers traffic
    // has moved on.
    task run_core_reset_on_idle_links();
      int inits [PORTS];

      scenario("core_reset_after_link_start");
      for (int round = 0; round < 6; round++) begin
        if (round == 3)
          scenario("core_reset_on_idle_links_after_traffic");
        if (round >= 3) begin
          random_traffic(16 + 8 * round, 50, 32, 0);
          wait_quiet(4000);
          wait_hosts_settled(3000);
        end
        foreach (inits[p])
          inits[p] = host_status[p].inits;
        judge_core_resets = 1;
        core_reset_pulse(16 + 14 * round / 5);
        wait_links_up(3000);
        judge_core_resets = 0;
        foreach (inits[p])
          if (host_status[p].inits != inits[p] + 1)
            tb_error($sformatf("port %0d ran %0d link initializations after a core reset on an idle link", p,
                               host_status[p].inits - inits[p]));
      end
      drain();
    endtask

    task run_resets();
      int inits [PORTS];
      int accepted;

      run_core_reset_on_idle_links();

      // The host idles before the release, so that its first packet starts in
      // the first cycle out of the reset.
      scenario("rx_reset_alone");
      fork
        random_traffic(300, 50, 32, 0);
        begin
          cycles(800);
          @(posedge bus.rx_clk[1]);
          #0.3;
          bus.rx_rst_n[1]      = 1'b0;
          force_packet_time[1] = $realtime - 0.3 + 20.0;
          fork
            reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_000F, "links stay up through an RX reset");
          join_none
          repeat (20) @(posedge bus.rx_clk[1]);
          #0.3;
          bus.rx_rst_n[1] = 1'b1;
        end
      join
      drain();

      // The host sends nothing from well before the reset to well after it,
      // so no packet is lost: the block must drop none, request no NAK and
      // keep its credit count.
      scenario("rx_reset_on_quiet_link");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 4;
        host_config[p].latency_max = 4;
      end
      for (int round = 0; round < 2; round++) begin
        logic [31:0] errors_before [PORTS];
        logic [31:0] errors_after;
        int          naks_before [PORTS];
        int          waited;
        bit          busy;

        // the host's last packets before it goes quiet are answers of two beats
        foreach (host_config[p])
          host_config[p].hold_all = 1;
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < 4 + round + p; i++)
            issue(1, 3 + p, address_on_port(p, 0), 1);
        waited = 0;
        do begin
          cycles(10);
          waited += 10;
          busy = 0;
          for (int p = 0; p < PORTS; p++)
            busy |= host_status[p].held_requests < 4 + round + p;
          if (waited > 3000)
            fatal("the ports did not send their writes");
        end while (busy);
        for (int p = 0; p < PORTS; p++) begin
          reg_read(REG_ERRORS + 16'(4 * p), errors_before[p]);
          naks_before[p] = host_status[p].naks_received;
        end
        for (int p = 0; p < PORTS; p++)
          fork
            automatic int port = p;
            begin
              host_config[port].hold_all = 0;
              do
                @(posedge bus.rx_clk[port]);
              while (host_status[port].held_requests > 0 || host_status[port].pending_responses > 0);
              silent_until[port] = $realtime + 1.0e6;
              repeat (60) @(posedge bus.rx_clk[port]);
              #0.3;
              bus.rx_rst_n[port] = 1'b0;
              repeat (16 + 24 * round) @(posedge bus.rx_clk[port]);
              #0.3;
              bus.rx_rst_n[port] = 1'b1;
            end
          join_none
        wait fork;
        cycles(40);
        for (int p = 0; p < PORTS; p++)
          reg_expect(REG_CREDITS + 16'(4 * p), 32'h0000_00FF,
                     32'(host_status[p].credits_granted - host_status[p].requests_accepted),
                     $sformatf("request credits of port %0d kept through an RX reset on a quiet link", p));
        foreach (silent_until[p])
          silent_until[p] = 0.0;
        wait_quiet(2000);
        cycles(60);
        for (int p = 0; p < PORTS; p++) begin
          reg_read(REG_ERRORS + 16'(4 * p), errors_after);
          if (errors_after[15:0] != errors_before[p][15:0])
            tb_error($sformatf("PORT_ERRORS_%0d counts %0d CRC drops after an RX reset on a quiet link", p,
                               errors_after[15:0] - errors_before[p][15:0]));
          if (host_status[p].naks_received != naks_before[p])
            tb_error($sformatf("port %0d sent %0d NAKs after an RX reset on a quiet link", p,
                               host_status[p].naks_received - naks_before[p]));
        end
      end
      drain();

      // Each port is reset while a write packet leaves it in traffic. Then
      // it is reset while it builds a lone write, which uses its first line
      // buffer, and while it builds the second of two writes, which uses the
      // other one. The pulses are the shortest allowed and longer ones. No
      // line buffer may be lost: the port then streams writes at full rate.
      scenario("tx_reset_in_write_packet");
      fork
        random_traffic(300, 70, 32, 0);
        begin
          cycles(400);
          for (int p = 0; p < PORTS; p++) begin
            wait_write_on_pins(p, 5000);
            #0.3;
            bus.tx_rst_n[p] = 1'b0;
            if (p == 2)
              fork
                reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_000F, "links stay up through a TX reset");
              join_none
            repeat (20) @(posedge bus.tx_clk[p]);
            #0.3;
            bus.tx_rst_n[p] = 1'b1;
          end
        end
      join
      wait_quiet(6000);
      for (int round = 0; round < 2; round++) begin
        pull_log.delete();
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i <= round; i++)
            issue(1, 20 + p, address_on_port(p, 0), 1);
          fork
            automatic int port = p;
            begin
              int pulls;
              int waited;
              pulls  = 0;
              waited = 0;
              while (pulls <= round) begin
                @(posedge bus.clk_core);
                pulls = 0;
                foreach (pull_log[i])
                  pulls += pull_log[i].context_number == 20 + port;
                waited++;
                if (waited > 3000)
                  fatal($sformatf("the writes on port %0d were not pulled", port));
              end
              cycles(6 + 18 * round);
              #0.3;
              bus.tx_rst_n[port] = 1'b0;
              repeat (round == 0 ? 16 : 40) @(posedge bus.tx_clk[port]);
              #0.3;
              bus.tx_rst_n[port] = 1'b1;
            end
          join_none
        end
        wait fork;
        wait_quiet(3000);
      end
      foreach (write_header_times[p])
        write_header_times[p].delete();
      sample_throughput = 1;
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < PORTS; p++)
          issue(1, 24 + p, address_on_port(p, 0), 1);
      wait_quiet(4000);
      sample_throughput = 0;
      for (int p = 0; p < PORTS; p++) begin
        real rate;
        rate = rate_of(write_header_times[p], 3, 8);
        if (rate > 18.05)
          tb_error($sformatf("port %0d sends a write line every %.2f link cycles after its TX resets, 18 expected", p, rate));
      end
      drain();

      run_nak_through_tx_reset();
      run_tx_reset_with_pull_waiting();
      run_ack_at_tx_reset_release();
      run_write_replay_after_tx_reset();

      // A command and a register read wait through the reset and are served
      // from its first cycle
      scenario("core_reset_in_write_packet");
      foreach (inits[p])
        inits[p] = host_status[p].inits;
      traffic_stop = 0;
      fork
        random_traffic(100000, 70, 32, 0);
        begin
          cycles(600);
          wait_write_on_pins(0, 5000);
          #0.3;
          bus.rst_core_n = 1'b0;
          traffic_stop   = 1;
        end
      join
      traffic_stop = 0;
      cycles(8);
      command_queue.delete();
      cycles(4);
      accepted = commands_accepted;
      issue(0, 6, address_on_port(3, 0), 2);
      issue(1, 7, address_on_port(1, 0), 1);
      fork
        begin
          cycles(4);
          reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "HAU_SCRATCH cleared by the core reset");
        end
        begin
          cycles(12);
          #(core_period_ns * 0.25);
          bus.rst_core_n = 1'b1;
          do
            @(posedge bus.clk_core);
          while (!bus.eng_rsm_ready);
          if (!bus.eng_cmd_ready)
            tb_error("eng_cmd_ready low in the first cycle out of the core reset");
        end
      join
      wait_links_up(4000);
      foreach (inits[p])
        if (host_status[p].inits != inits[p] + 1)
          tb_error($sformatf("port %0d ran %0d link initializations after the core reset", p,
                             host_status[p].inits - inits[p]));
      random_traffic(200, 50, 32, 0);
      drain();
      if (commands_accepted < accepted + 2)
        tb_error("commands presented during the core reset were not accepted after it");
    endtask

    // ---------------------------------------------------------------------------
    // Run: review_a, findings R1, R2, R3 and R5
    // ---------------------------------------------------------------------------

    task run_review_a();
      line_address_t address;
      line_address_t first;
      logic [31:0]   value;
      int            accepted;

      scenario("R1_back_to_back_reads_one_context");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 0;
        host_config[p].latency_max = 0;
      end
      for (int i = 0; i < 100; i++)
        issue(0, 3, address_on_port($urandom_range(3), 0), 1);
      drain();

      scenario("R2_every_slot_on_one_context");
      auto_resume = 0;
      first = address_on_port(0, 0);
      answer_script[first] = '{ANSWER_FAULT};
      for (int i = 0; i < 64; i++)
        issue($urandom_range(1), 9, i == 0 ? first : address_on_port($urandom_range(3), 0), 4);
      wait_fault_notices(fault_notices + 1, 5000);
      wait_quiet_issue(5000);
      accepted = commands_accepted;
      issue(0, 9, address_on_port(1, 0), 1);
      cycles(600);
      reg_expect(REG_STATUS, 32'h01FF_0000, 32'h0, "no slot free with 256 lines on context 9");
      reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0000_0200, "context 9 parked");
      if (commands_accepted != accepted + 1)
        tb_error("command after the 256 lines did not wait in the command register");
      resume(9);
      drain();

      scenario("R3_fault_with_lines_sent_queued_and_retried");
      auto_resume = 1;
      resume_delay_min = 10;
      resume_delay_max = 10;
      host_config[0].retry_grant_delay = -1;
      host_config[0].latency_min = 4;
      host_config[0].latency_max = 4;
      // use up port 0's retry credits
      for (int i = 0; i < 4; i++) begin
        address = address_on_port(0, 0);
        answer_script[address] = '{ANSWER_RETRY};
        issue(0, 20, address, 1);
      end
      wait_quiet(5000);
      begin
        line_address_t lines [6];
        foreach (lines[i])
          lines[i] = address_on_port(0, 0);
        answer_script[lines[0]] = '{ANSWER_FAULT};
        answer_script[lines[1]] = '{ANSWER_RETRY};
        hold_address[lines[2]]  = 1;
        hold_address[lines[3]]  = 1;
        host_config[0].hold_credits = 1;
        // 28 credits held by other lines, so A to D are sent and E, F queue
        for (int i = 0; i < 28; i++) begin
          address = address_on_port(0, 0);
          hold_address[address] = 1;
          issue(0, 21, address, 1);
        end
        cycles(200);
        hold_address[lines[0]] = 1;
        foreach (lines[i])
          issue(i % 2, 3, lines[i], 1);
        cycles(300);
        hold_address[lines[0]] = 0;
        wait_fault_notices(fault_notices + 1, 3000);
        cycles(400);
        hold_address.delete();
        host_config[0].hold_credits = 0;
        cycles(300);
        manual_retry_grants[0] = 1;
      end
      drain();

      // No port holds a retry credit when X waits in the retry queue and Y
      // parks its context. The resume's walk must still end and send Y
      // again, because Y was faulted and not retried.
      scenario("fault_walk_with_retry_waiting_without_credit");
      foreach (host_config[p])
        host_config[p].retry_grant_delay = -1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < host_status[p].retry_granted - host_status[p].retry_used; i++) begin
          address = address_on_port(p, 0);
          answer_script[address] = '{ANSWER_RETRY};
          issue(0, 22, address, 1);
        end
      wait_quiet(5000);
      begin
        line_address_t retried;
        line_address_t faulted;
        int            retries;
        int            sends;
        int            waited;

        retried = address_on_port(0, 0);
        faulted = address_on_port(0, 0);
        answer_script[retried] = '{ANSWER_RETRY};
        answer_script[faulted] = '{ANSWER_FAULT};
        hold_address[faulted]  = 1;
        retries = host_status[0].retries_answered;
        issue(0, 23, retried, 1);
        issue(0, 23, faulted, 1);
        waited = 0;
        while (host_status[0].retries_answered == retries) begin
          cycles(10);
          waited += 10;
          if (waited > 3000)
            fatal("the first line of context 23 was not retried");
        end
        cycles(40);
        hold_address[faulted] = 0;
        wait_fault_notices(fault_notices + 1, 3000);
        waited = 0;
        do begin
          cycles(10);
          waited += 10;
          sends = 0;
          foreach (request_log[i])
            sends += request_log[i].address == faulted;
        end while (sends < 2 && waited < 1500);
        if (sends < 2)
          tb_error("faulted line not sent again after its resume while no port has a retry credit");
        foreach (manual_retry_grants[p])
          manual_retry_grants[p] = 4;
      end
      drain();

      scenario("R5_retry_on_idle_port");
      host_config[2].initial_retry_credits = 0;
      host_config[2].retry_grant_delay     = 120;
      address = address_on_port(2, 0);
      answer_script[address] = '{ANSWER_RETRY};
      issue(0, 17, address, 1);
      drain();
      address = address_on_port(2, 0);
      answer_script[address] = '{ANSWER_RETRY, ANSWER_RETRY};
      issue(1, 18, address, 1);
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Run: review_b, findings R6, R7 and R11
    // ---------------------------------------------------------------------------

    task run_review_b();
      line_address_t first;
      line_address_t second;
      line_address_t address;
      logic [31:0]   value;
      int            accepted;
      realtime       first_pull;
      realtime       second_pull;

      scenario("R6_pulls_in_reverse_order");
      host_config[0].hold_all = 1;
      host_config[1].hold_all = 1;
      // use up the credits of ports 0 and 1, then leave three lines queued
      for (int i = 0; i < host_status[0].credits_granted - host_status[0].requests_accepted + 3; i++)
        issue(0, 24, address_on_port(0, 0), 1);
      for (int i = 0; i < host_status[1].credits_granted - host_status[1].requests_accepted + 3; i++)
        issue(0, 25, address_on_port(1, 0), 1);
      first  = address_for_ports(0, 1);
      second = address_for_ports(2, 3);
      issue(1, 7, first, 2);
      issue(1, 7, second, 2);
      wait_quiet_issue(4000);
      cycles(300);
      host_config[0].hold_all = 0;
      host_config[1].hold_all = 0;
      drain();
      first_pull  = -1.0;
      second_pull = -1.0;
      foreach (pull_log[i]) begin
        if (pull_log[i].context_number == 7 && pull_log[i].fragment == 0 && first_pull < 0.0 && second_pull >= 0.0)
          first_pull = pull_log[i].time_ns;
        if (pull_log[i].context_number == 7 && pull_log[i].fragment == 0 && second_pull < 0.0)
          second_pull = pull_log[i].time_ns;
      end
      if (first_pull < 0.0 || first_pull <= second_pull + 100.0)
        tb_error("the second write's pulls did not come well before the first write's");

      scenario("R7_commands_with_few_free_slots");
      foreach (host_config[p])
        host_config[p].hold_all = 1;
      // 253 lines spread evenly, within each port's credits and issue queue
      for (int i = 0; i < 253; i++)
        issue($urandom_range(1), i % 32, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(6000);
      cycles(100);
      reg_expect(REG_STATUS, 32'h01FF_0000, 32'h0003_0000, "three slots free");
      accepted = commands_accepted;
      issue(0, 5, address_on_port(2, 0), 4);
      issue(1, 6, address_on_port(1, 0), 1);
      cycles(300);
      if (commands_accepted != accepted + 1)
        tb_error($sformatf("%0d commands accepted with three slots free, one expected", commands_accepted - accepted));
      reg_expect(REG_STATUS, 32'h01FF_0000, 32'h0003_0000, "no slot taken by a command that does not fit");
      foreach (host_config[p]) begin
        host_config[p].hold_all    = 0;
        host_config[p].latency_min = 150;
        host_config[p].latency_max = 300;
      end
      random_traffic(120, 50, 32, 0);
      drain();

      scenario("R11_host_reorders_one_address");
      // No retry credit is held, so the retried first write is sent again
      // only after the second one is answered
      for (int round = 0; round < 4; round++) begin
        hau_line w1;
        int      count;
        address = address_on_port(round, 0);
        answer_script[address] = '{ANSWER_RETRY, ANSWER_DONE, ANSWER_DONE};
        host_config[round].retry_grant_delay = 150;
        host_config[round].latency_min       = 2;
        host_config[round].latency_max       = 2;
        count = scoreboard.context_lines[4].size();
        issue(1, 4, address, 1);
        issue(0, 4, address, 1);
        issue(1, 4, address, 1);
        wait_quiet_issue(2000);
        w1 = scoreboard.context_lines[4][count];
        wait_quiet(6000);
        if (scoreboard.history[address].size() < 2
            || scoreboard.history[address][scoreboard.history[address].size() - 1].serial != w1.serial)
          tb_error("the host did not perform the first write last");
        issue(0, 4, address, 1);
        drain();
      end
      foreach (host_config[p]) begin
        host_config[p].latency_min = 0;
        host_config[p].latency_max = 120;
        host_config[p].percent_retry = 10;
      end
      random_traffic(200, 50, 4, 4);
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Run: cases_a, findings C1, C2, C3, M1 and M2
    // ---------------------------------------------------------------------------

    // The faulted head is sent again early in the walk and faults once more
    // while the walker still requeues the held lines behind it
    task run_fault_during_walk();
      line_address_t faulted;
      logic [31:0]   value;
      int            resumes;
      int            notices;
      int            sends;
      realtime       second_notice;
      realtime       last_sent;

      scenario("M1_fault_again_during_the_walk");
      auto_resume = 0;
      host_config[0].latency_min = 2;
      host_config[0].latency_max = 2;
      reg_read(REG_RESUMES, value);
      resumes = int'(value);
      faulted = address_on_port(0, 0);
      answer_script[faulted] = '{ANSWER_FAULT, ANSWER_FAULT};
      issue(0, 13, faulted, 1);
      wait_fault_notices(fault_notices + 1, 3000);

      // Lines allocated while the context is parked are held. Writes go to
      // port 1 only, so that a read is sent as soon as the walker queues it.
      for (int i = 0; i < 24; i++)
        issue(i % PORTS == 1, 13, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(2000);
      cycles(40);
      request_log.delete();
      notices = fault_notices;
      resume(13);
      wait_fault_notices(notices + 1, 3000);
      second_notice = $realtime;
      cycles(300);
      reg_expect(REG_PARKED, 32'h0000_2000, 32'h0000_2000, "context 13 parked after a fault during its walk");
      if (scoreboard.context_lines[13].size() != 25)
        tb_error($sformatf("%0d of 25 lines of context 13 delivered behind a faulted head",
                           25 - scoreboard.context_lines[13].size()));

      // A line of a parked context leaves its issue queue as held unless the
      // context is being walked, so a read sent well after the second notice
      // shows that the walk still ran when the head faulted again.
      last_sent = -1.0;
      foreach (request_log[i])
        if (request_log[i].context_number == 13 && !request_log[i].write && request_log[i].time_ns > last_sent)
          last_sent = request_log[i].time_ns;
      if (last_sent < second_notice + 20.0 * core_period_ns)
        tb_error($sformatf("last held read of context 13 sent at %t, not well after the second fault notice at %t",
                           last_sent, second_notice));

      resume(13);
      drain();
      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, 32'(resumes + 2), "both resumes of context 13 counted");
      sends = 0;
      foreach (request_log[i])
        sends += request_log[i].address == faulted && request_log[i].context_number == 13;
      if (sends != 2)
        tb_error($sformatf("the faulted head was sent %0d times after the first resume, 2 expected", sends));
    endtask

    // Commands of the resumed context are allocated at a sweep of offsets
    // around the cycle in which the walk of a lone faulted line ends. Offset
    // 16 allocates in the cycle of the walker's last read result and 17 in
    // the unpark cycle.
    task run_command_as_walk_ends();
      line_address_t faulted;

      scenario("M2_command_as_the_walk_ends");
      auto_resume = 0;
      host_config[1].latency_min = 2;
      host_config[1].latency_max = 2;
      for (int offset = 12; offset <= 22; offset++) begin
        faulted = address_on_port(1, 0);
        answer_script[faulted] = '{ANSWER_FAULT};
        issue(0, 14, faulted, 1);
        wait_fault_notices(fault_notices + 1, 3000);
        cycles(10);
        resume(14);
        cycles(offset);
        issue(offset % 2, 14, address_on_port(offset % PORTS, 0), 1);
        issue(0, 14, address_on_port((offset + 1) % PORTS, 0), 1);
        wait_context_empty(14, 3000);
        cycles(4);
      end
      drain();
    endtask

    // Write answers of other contexts fill the engine's stopped read return,
    // its output register first, then the lines behind it. A write completion
    // never waits in the skid entry.
    task fill_stopped_return(int first_context, int count);
      rdr_stop = 1;
      for (int i = 0; i < count; i++)
        issue(1, first_context + i, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(2000);
      cycles(150);
    endtask

    // Context 28's head write is answered after its second line faulted and
    // is taken for delivery behind a stopped read return. The resume that
    // follows must wait until that line has left delivery, so the faulted
    // line is not sent again before the return moves.
    task run_walk_waits_for_delivery();
      line_address_t write_address;
      line_address_t fault_address;
      realtime       released;
      int            sends;

      scenario("walk_waits_for_a_stalled_delivery");
      auto_resume = 0;
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      write_address = address_on_port(1, 0);
      fault_address = address_on_port(2, 0);
      hold_address[write_address]  = 1;
      answer_script[fault_address] = '{ANSWER_FAULT};
      issue(1, 28, write_address, 1);
      issue(0, 28, fault_address, 1);
      wait_fault_notices(fault_notices + 1, 3000);
      fill_stopped_return(29, 1);
      hold_address[write_address] = 0;
      cycles(100);
      request_log.delete();
      resume(28);
      cycles(200);
      reg_expect(REG_PARKED, 32'h1000_0000, 32'h1000_0000, "context 28 parked while its line waits in delivery");
      foreach (request_log[i])
        if (request_log[i].context_number == 28)
          tb_error("faulted line of context 28 sent again while its head line waits in delivery");
      released = $realtime;
      rdr_stop = 0;
      wait_context_empty(28, 3000);
      sends = 0;
      foreach (request_log[i])
        sends += request_log[i].context_number == 28 && request_log[i].address == fault_address
                 && request_log[i].time_ns > released;
      if (sends != 1)
        tb_error($sformatf("faulted line of context 28 sent %0d times after the return moved, once expected", sends));
      drain();
    endtask

    // A write answer of another context holds the stopped return. Context
    // 26's head write is answered while its resume walks a long chain, so
    // delivery takes it into a line register, where the walk must put it
    // back. The walk then still runs for a while.
    task run_walk_with_second_line_taken();
      line_address_t write_address;
      line_address_t fault_address;
      hau_line       head;
      realtime       answered;
      realtime       last_sent;
      int            waited;

      scenario("walk_puts_back_a_second_delivery_line");
      auto_resume = 0;
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      write_address = address_on_port(1, 0);
      fault_address = address_on_port(2, 0);
      hold_address[write_address]  = 1;
      answer_script[fault_address] = '{ANSWER_FAULT};
      issue(1, 26, write_address, 1);
      issue(0, 26, fault_address, 1);
      wait_fault_notices(fault_notices + 1, 3000);
      for (int i = 0; i < 16; i++)
        issue(i % 2, 26, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(2000);
      head = scoreboard.context_lines[26][0];
      fill_stopped_return(29, 1);
      request_log.delete();
      resume(26);
      cycles(12);
      hold_address[write_address] = 0;
      waited = 0;
      while (!head.done_answered) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > 500)
          fatal("head write of context 26 not answered");
      end
      answered = $realtime;
      wait_quiet_issue(2000);
      cycles(400);
      last_sent = -1.0;
      foreach (request_log[i])
        if (request_log[i].context_number == 26 && request_log[i].time_ns > last_sent)
          last_sent = request_log[i].time_ns;
      if (last_sent < answered + 40.0 * core_period_ns)
        tb_error($sformatf("walk of context 26 ended at %t, not well after its head write was answered at %t",
                           last_sent, answered));
      rdr_stop = 0;
      drain();
    endtask

    // Context 27 is resumed twice while its walk requeues its faulted head,
    // so it stays parked with a resume pending. The walker serves context 19
    // first, whose chain is long, and meanwhile all of context 27's lines are
    // delivered. Its second walk then finds an empty chain and unparks it.
    task run_walk_of_empty_chain();
      line_address_t fault_address;
      logic [31:0]   value;
      int            resumes;

      scenario("second_walk_of_an_emptied_chain");
      auto_resume = 0;
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      reg_read(REG_RESUMES, value);
      resumes = int'(value);
      fault_address = address_on_port(0, 0);
      answer_script[fault_address] = '{ANSWER_FAULT};
      issue(0, 27, fault_address, 4);
      fault_address = address_on_port(3, 0);
      answer_script[fault_address] = '{ANSWER_FAULT};
      issue(0, 19, fault_address, 1);
      wait_fault_notices(fault_notices + 2, 3000);
      for (int i = 0; i < 40; i++)
        issue(i % 2, 19, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(4000);
      cycles(40);
      reg_expect(REG_PARKED, 32'h0808_0000, 32'h0808_0000, "contexts 19 and 27 parked");
      resume(27);
      cycles(8);
      resume(27);
      resume(19);
      wait_context_empty(27, 3000);
      reg_expect(REG_PARKED, 32'h0808_0000, 32'h0808_0000,
                 "context 27 parked with a resume pending while context 19 is walked");
      wait_context_empty(19, 6000);
      cycles(20);
      reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "context 27 unparked by the walk of its empty chain");
      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, 32'(resumes + 3), "three resumes of parked contexts counted");
      issue(0, 27, address_on_port(1, 0), 2);
      wait_context_empty(27, 2000);
      drain();
    endtask

    // Context 28's head write is answered and taken for delivery behind a
    // stopped read return, and its second line then faults. The write's
    // completion has not started, so its fault notice must come first.
    task run_notice_order();
      line_address_t write_address;
      line_address_t fault_address;

      scenario("fault_notice_behind_a_taken_write");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      write_address = address_on_port(1, 0);
      fault_address = address_on_port(2, 0);
      hold_address[write_address]  = 1;
      hold_address[fault_address]  = 1;
      answer_script[fault_address] = '{ANSWER_FAULT};
      issue(1, 28, write_address, 1);
      issue(0, 28, fault_address, 1);
      wait_quiet_issue(2000);
      cycles(100);
      fill_stopped_return(29, 1);
      hold_address[write_address] = 0;
      cycles(100);
      hold_address[fault_address] = 0;
      cycles(300);
      rdr_stop = 0;
      drain();
    endtask

    // Context 1's lines L0 and L1 are answered done behind a stopped read
    // return, so L0 is presented and L1 waits in the skid entry or behind it.
    // L2 is then answered page fault. Only L0 was presented before the
    // answer, so the order must be L0, the notice, L1.
    task notice_ahead_of_skid(bit second_write);
      line_address_t addresses[3];
      hau_line       lines[3];
      int            waited;

      scenario(second_write ? "fault_notice_ahead_of_a_waiting_write" : "fault_notice_ahead_of_a_waiting_read");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      for (int i = 0; i < 3; i++)
        addresses[i] = address_on_port(i, 0);
      hold_address[addresses[2]]  = 1;
      answer_script[addresses[2]] = '{ANSWER_FAULT};
      rdr_stop = 1;
      issue(1, 1, addresses[0], 1);
      issue(!second_write, 1, addresses[1], 1);
      issue(0, 1, addresses[2], 1);
      wait_quiet_issue(2000);
      for (int i = 0; i < 3; i++)
        lines[i] = scoreboard.context_lines[1][i];
      cycles(100);
      if (!lines[0].done_answered || !lines[1].done_answered)
        fatal("lines L0 and L1 of context 1 not answered done");

      // fault answer, then the return moves a few cycles after its ack
      hold_address[addresses[2]] = 0;
      waited = 0;
      while (lines[2].faults_acked == 0) begin
        cycles(1);
        waited++;
        if (waited > 2000)
          fatal("page fault of L2 not acknowledged");
      end
      cycles(4);
      notice_time[1] = -1.0;
      rdr_stop = 0;
      wait_fault_notices(fault_notices + 1, 2000);
      wait_context_empty(1, 3000);
      if (!(lines[0].return_time < notice_time[1] && notice_time[1] < lines[1].return_time))
        tb_error($sformatf("context 1 returned L0 at %.3f ns, L1 at %.3f ns and the notice at %.3f ns, L0, notice, L1 expected",
                           lines[0].return_time, lines[1].return_time, notice_time[1]));
      drain();
    endtask

    // A read of context 2 waits in delivery with two beats taken, as the
    // engine holds its return, and a line of another context is answered
    // page fault. The return moves again at a sweep of offsets after the
    // answer, so that at some offset the notice is taken behind the read in
    // the cycle of its last bank read and moves up while still fresh. The
    // notice must then carry its own context, not that of line 1 before it.
    task run_notice_taken_at_last_bank_read();
      scenario("notice_taken_at_the_last_bank_read");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      for (int step = 0; step < 10; step++) begin
        line_address_t read_address;
        line_address_t fault_address;
        int            fault_context;
        int            waited;

        fault_context = 3 + step;
        read_address  = address_on_port(0, 0);
        fault_address = address_on_port(1, 0);
        hold_address[read_address]   = 1;
        hold_address[fault_address]  = 1;
        answer_script[fault_address] = '{ANSWER_FAULT};
        issue(0, 2, read_address, 1);
        issue(0, fault_context, fault_address, 1);
        waited = 0;
        while (host_status[0].held_requests == 0 || host_status[1].held_requests == 0) begin
          cycles(10);
          waited += 10;
          if (waited > 2000)
            fatal("the read and the line to fault did not reach the host");
        end
        cycles(60);

        // read held at the engine, then the fault answer
        rdr_stop = 1;
        hold_address[read_address] = 0;
        cycles(80);
        repeat (1 + step % 2) @(posedge bus.rx_clk[1]);
        #0.1;
        hold_address[fault_address] = 0;
        cycles(12 + step / 2);
        rdr_stop = 0;
        wait_context_empty(fault_context, 3000);
        wait_context_empty(2, 3000);
      end
      drain();
    endtask

    // ---------------------------------------------------------------------------
    // Retried lines on ports with one request credit
    // ---------------------------------------------------------------------------

    // From the rx_clk edge that samples the trailer of a done answer that
    // returns the only request credit, to the end at the TX pins of a
    // waiting retried line's request: the RX path to the credit count and
    // the port's ready (about 9 core cycles), a retry pass through the issue
    // pipeline (at most 8), the issue path to the TX FIFO (6) and the FIFO
    // crossing, launch and two beats (7 tx), with margin.
    localparam int RETRY_RESEND_LIMIT = 48;

    // Every port restarts with one request credit and four retry credits.
    // Read A of context 1 on port 0 is answered retry after 30 cycles, and
    // read B of context 2, queued behind it, takes the credit that this
    // answer returns. B is answered done 300 cycles later, and A must then
    // go out with that credit. Whether a retried line meets the port's ready
    // depends on the phase of the credit's return, so later rounds shorten
    // the answers and step B's latency by one cycle. Each of them grants a
    // retry credit, which comes with A's answer.
    task run_retry_on_one_credit();
      logic [31:0] value;

      scenario("retry_on_one_request_credit");
      foreach (host_config[p]) begin
        host_config[p].initial_credits       = 1;
        host_config[p].initial_retry_credits = 4;
      end
      host_config[0].retry_grant_delay = -1;
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b0;
      cycles(20);
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b1;
      wait_links_up(4000);
      cycles(20);
      reg_expect(REG_CREDITS, 32'h0000_FFFF, 32'h0000_0401, "port 0 up with one request and four retry credits");

      for (int round = 0; round < 12; round++) begin
        line_address_t first;
        line_address_t second;
        hau_line       second_line;
        realtime       first_sent;
        realtime       trailer;
        int            waited;

        // A takes the only credit, B waits for it
        first  = address_on_port(0, 0);
        second = address_on_port(0, 0);
        answer_script[first] = '{ANSWER_RETRY};
        host_config[0].latency_min = round == 0 ? 30 : 12;
        host_config[0].latency_max = round == 0 ? 30 : 12;
        manual_retry_grants[0]     = round == 0 ? 0 : 1;
        request_log.delete();
        issue(0, 1, first, 1);
        wait_sent(first, 0.0, 500, "line A");
        first_sent = request_log[0].time_ns;
        host_config[0].latency_min = round == 0 ? 300 : 40 + round;
        host_config[0].latency_max = round == 0 ? 300 : 40 + round;
        cycles(round == 0 ? 15 : 4);
        issue(0, 2, second, 1);
        wait_sent(second, 0.0, 1000, "line B");
        second_line = line_at(2, second);
        host_config[0].latency_min = 4;
        host_config[0].latency_max = 4;

        // A goes again on the credit of B's answer
        waited = 0;
        while (sends_after(first, first_sent) == 0 && second_line.trailer_time < 0.0) begin
          cycles(1);
          if (++waited > 1000)
            fatal("line B not answered done");
        end
        trailer = second_line.trailer_time;
        waited  = 0;
        while (sends_after(first, first_sent) == 0) begin
          cycles(1);
          if (++waited > RETRY_RESEND_LIMIT) begin
            reg_read(REG_CREDITS, value);
            fatal($sformatf("round %0d: retried line A not sent again within %0d cycles of the done trailer of B, PORT_CREDITS_0 reads %h",
                            round, RETRY_RESEND_LIMIT, value[15:0]));
          end
        end
        if (trailer >= 0.0)
          note($sformatf("round %0d: line A sent again %.1f ns after the done trailer of B",
                         round, request_log[request_log.size() - 1].time_ns - trailer));
        wait_context_empty(1, 1000);
        wait_context_empty(2, 1000);
      end
      wait_quiet(1000);

      // Read A is answered retry while four reads of context 3 wait for the
      // port's credit. The credit that A's answer returns may go to one of
      // them, and A must go with the next.
      scenario("retry_among_new_lines_on_one_credit");
      host_config[0].retry_grant_delay = -1;
      host_config[0].latency_min       = 20;
      host_config[0].latency_max       = 20;
      for (int round = 0; round < 4; round++) begin
        line_address_t first;
        realtime       first_sent;
        int            passed;

        first = address_on_port(0, 0);
        answer_script[first] = '{ANSWER_RETRY};
        request_log.delete();
        issue(0, 1, first, 1);
        for (int i = 0; i < 4; i++)
          issue(0, 3, address_on_port(0, 0), 1);
        wait_sent(first, 0.0, 500, "line A");
        first_sent = request_log[0].time_ns;
        wait_sent(first, first_sent, 3000, "retried line A");
        passed = 0;
        foreach (request_log[i])
          if (request_log[i].address != first && request_log[i].time_ns > first_sent)
            passed++;
        if (passed > 1)
          tb_error($sformatf("round %0d: %0d new lines of port 0 sent before the retried line, at most 1 expected",
                             round, passed));
        wait_context_empty(3, 3000);
        manual_retry_grants[0] = 1;
        cycles(60);
      end
      wait_quiet(1000);

      // random lines with retries, one request credit on every port
      scenario("retries_on_one_request_credit");
      foreach (host_config[p]) begin
        host_config[p].percent_retry = 25;
        host_config[p].latency_min   = 4;
        host_config[p].latency_max   = 40;
      end
      random_traffic(60, 30, 8, 0);
      drain();
    endtask

    task run_cases_a();
      line_address_t address;
      line_address_t write_address;
      line_address_t fault_address;
      logic [31:0]   value;

      scenario("C1_lost_retry_credit_grant");
      host_config[3].latency_min = 2;
      host_config[3].latency_max = 2;
      host_config[3].retry_grant_delay = 80;
      for (int i = 0; i < 2; i++) begin
        address = address_on_port(3, 0);
        answer_script[address] = '{ANSWER_RETRY};
        issue(0, 11, address, 1);
        cycles(40);
        host_config[3].drop_link_packets = 1;
        wait_quiet(3000);
        if (host_config[3].drop_link_packets != 0)
          tb_error("no link packet carried the retry credit");
      end
      drain();

      scenario("C1_lost_request_credits");
      host_config[1].hold_credits = 1;
      for (int i = 0; i < 40; i++)
        issue(0, 14, address_on_port(1, 0), 1);
      begin
        int waited;
        waited = 0;
        while (host_status[1].requests_accepted < 32 || host_status[1].pending_responses > 0
               || host_status[1].held_requests > 0) begin
          cycles(10);
          waited += 10;
          if (waited > 5000)
            fatal("port 1 did not use its credits");
        end
      end
      cycles(200);
      if (scoreboard.outstanding() != 8)
        tb_error($sformatf("%0d lines outstanding with credits used up, 8 expected", scoreboard.outstanding()));
      host_config[1].drop_link_packets = 1;
      host_config[1].hold_credits      = 0;
      drain();

      scenario("C2_core_reset_with_reads_outstanding");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 300;
        host_config[p].latency_max = 300;
        host_config[p].init_delay  = 120;
      end
      for (int i = 0; i < 8; i++)
        issue(0, i, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(2000);
      cycles(200);
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b0;
      cycles(20);
      #(core_period_ns * 0.25);
      bus.rst_core_n = 1'b1;
      cycles(40);
      reg_expect(REG_STATUS, 32'h01FF_000F, 32'h0100_0000, "links down and every slot free after the core reset");

      // lines accepted before the links are up wait for them
      for (int i = 0; i < 8; i++)
        issue(i % 2, 16 + i, address_on_port(i % PORTS, 0), 1);
      wait_links_up(4000);
      foreach (host_config[p]) begin
        host_config[p].latency_min = 0;
        host_config[p].latency_max = 40;
      end
      for (int i = 0; i < 64; i++)
        issue(0, i % 32, address_on_port(i % PORTS, 0), 1);
      drain();

      scenario("C3_resume_while_head_write_completes");
      auto_resume = 0;
      for (int round = 0; round < 5; round++) begin
        write_address = address_on_port(round % PORTS, 0);
        fault_address = address_on_port((round + 1) % PORTS, 0);
        hold_address[write_address]  = 1;
        answer_script[fault_address] = '{ANSWER_FAULT};
        foreach (host_config[p]) begin
          host_config[p].latency_min = 0;
          host_config[p].latency_max = 4;
        end
        issue(1, 2, write_address, 1);
        issue(0, 2, fault_address, 1);
        issue(0, 2, address_on_port(round % PORTS, 0), 2);
        wait_fault_notices(fault_notices + 1, 3000);
        background_on = 1;
        fork
          while (background_on) begin
            if (command_queue.size() < 1 && chance(25))
              issue(chance(30), 3 + $urandom_range(20), address_on_port($urandom_range(3), 0), 1);
            @(posedge bus.clk_core);
          end
        join_none
        cycles(50);
        hold_address[write_address] = 0;
        cycles(8 + round * 4);
        resume(2);
        wait_context_empty(2, 6000);
        background_on = 0;
        cycles(2);
      end
      drain();

      run_fault_during_walk();
      run_command_as_walk_ends();
      run_walk_waits_for_delivery();
      run_walk_with_second_line_taken();
      run_walk_of_empty_chain();
      run_retry_on_one_credit();
    endtask

    // ---------------------------------------------------------------------------
    // Run: cases_b, findings C4, C5, C6 and M3
    // ---------------------------------------------------------------------------

    // A lone done write is delivered while new commands of its context are
    // allocated, at a sweep of offsets around the delivery. Offset 61
    // allocates in the cycle in which the delivery resolves the tail.
    task run_tail_delivered_at_allocation();
      scenario("M3_tail_delivered_with_an_allocation");
      host_config[2].latency_min = 4;
      host_config[2].latency_max = 4;
      for (int offset = 54; offset <= 66; offset++) begin
        issue(1, 15, address_on_port(2, 0), 1);
        cycles(offset);
        for (int i = 0; i < 3; i++)
          issue(i % 2, 15, address_on_port((offset + i) % PORTS, 0), 1);
        wait_context_empty(15, 3000);
        cycles(4);
      end
      drain();
    endtask

    // A TX reset replays two written lines on each port whose pull data the
    // engine then holds back, so their done answers wait in the port behind
    // the pulls. The other answers pass them, while the port streams reads
    // and the host's ack moves with almost every answer. Writes that follow
    // need both line buffers again.
    task run_commits_behind_pulls();
      int waited;
      bit busy;
      scenario("commits_behind_held_pull_data");
      foreach (host_config[p]) begin
        host_config[p].hold_all    = 1;
        host_config[p].ack_delay   = 1000000;
        host_config[p].latency_min = 4;
        host_config[p].latency_max = 4;
      end
      for (int i = 0; i < 26; i++)
        for (int p = 0; p < PORTS; p++)
          issue(i < 8, 8 * p + i % 4 + (i < 8 ? 0 : 4), address_on_port(p, 0), 1);
      waited = 0;
      do begin
        cycles(10);
        waited += 10;
        busy = 0;
        foreach (host_status[p])
          busy |= host_status[p].held_requests < 20;
        if (waited > 4000)
          fatal("the ports did not send 20 requests each without an ack");
      end while (busy);
      cycles(20);
      wdp_gap_percent = 100;
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          begin
            @(posedge bus.tx_clk[port]);
            #0.3;
            bus.tx_rst_n[port] = 1'b0;
            repeat (20) @(posedge bus.tx_clk[port]);
            #0.3;
            bus.tx_rst_n[port] = 1'b1;
          end
        join_none
      wait fork;
      cycles(60);
      foreach (host_config[p]) begin
        host_config[p].ack_delay         = 0;
        host_config[p].ack_one_per_cycle = 1;
        host_config[p].hold_all          = 0;
      end
      cycles(120);
      wdp_gap_percent = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 3; i++)
          issue(1, 8 * p + i, address_on_port(p, 0), 1);
      drain();
    endtask

    task run_cases_b();
      line_address_t address;
      line_address_t retried;
      line_address_t faulted;
      line_address_t lines [3];
      logic [31:0]   value;
      int            base;
      int            first_seen [3];

      scenario("C4_write_done_and_ack_lost");
      for (int round = 0; round < 2; round++) begin
        hau_line line;
        int      pulls;
        host_config[0].latency_min = 2;
        host_config[0].latency_max = 2;
        address = address_on_port(0, 0);
        pulls = pulls_accepted;
        issue(1, 6, address, 1);
        wait_quiet_issue(2000);
        line = scoreboard.context_lines[6][scoreboard.context_lines[6].size() - 1];
        for (int waited = 0; line.sends == 0; waited++) begin
          @(posedge bus.clk_core);
          if (waited > 3000)
            fatal("write not sent");
        end
        host_config[0].flip_all_out_until = $realtime + 1300.0;
        if (round == 0)
          wdp_stop = 1;
        cycles(1500);
        wdp_stop = 0;
        wait_quiet(6000);
        if (pulls_accepted < pulls + 2)
          tb_error("the write was not pulled again for its replay");
      end
      drain();

      scenario("C5_retried_line_held_by_a_fault");
      host_config[1].retry_grant_delay = -1;
      retried = address_on_port(1, 0);
      faulted = address_on_port(1, 0);
      answer_script[retried] = '{ANSWER_RETRY};
      answer_script[faulted] = '{ANSWER_FAULT};
      host_config[1].latency_min = 10;
      host_config[1].latency_max = 10;
      hold_address[faulted] = 1;
      issue(0, 8, retried, 1);
      issue(0, 8, faulted, 1);
      cycles(200);
      hold_address[faulted] = 0;
      wait_fault_notices(fault_notices + 1, 3000);
      cycles(600);
      if (scoreboard.context_lines[8].size() != 2)
        tb_error("context 8 completed without the retry credit");
      reg_expect(REG_PARKED, 32'h0000_0100, 32'h0, "context 8 unparked while its retried line waits for a credit");
      reg_expect(REG_CREDITS + 16'h4, 32'h0000_FF00, 32'h0, "no retry credit on port 1");
      base = host_status[1].retry_used;
      manual_retry_grants[1] = 1;
      drain();
      if (host_status[1].retry_used != base + 1)
        tb_error("the retried line did not use the granted credit");

      scenario("C6_early_resume_with_line_queued");
      auto_resume = 0;
      host_config[2].latency_min  = 4;
      host_config[2].latency_max  = 4;
      host_config[2].hold_credits = 1;
      for (int i = 0; i < 31; i++) begin
        address = address_on_port(2, 0);
        hold_address[address] = 1;
        issue(0, 21, address, 1);
      end
      foreach (lines[i])
        lines[i] = address_on_port(2, 0);
      answer_script[lines[0]] = '{ANSWER_FAULT};
      issue(0, 10, lines[0], 1);
      issue(0, 10, lines[1], 1);
      for (int i = 0; i < 5; i++)
        issue(0, 22 + i % 4, address_on_port(2, 0), 1);
      issue(0, 10, lines[2], 1);
      wait_fault_notices(fault_notices + 1, 3000);
      request_log.delete();
      resume(10);
      cycles(100);
      host_config[2].hold_credits = 0;
      hold_address.delete();
      drain();
      foreach (first_seen[i])
        first_seen[i] = -1;
      foreach (request_log[i])
        foreach (lines[k])
          if (request_log[i].address == lines[k] && request_log[i].context_number == 10 && first_seen[k] < 0)
            first_seen[k] = i;
      if (first_seen[0] < 0 || first_seen[1] < first_seen[0] || first_seen[2] < first_seen[1])
        tb_error($sformatf("after the resume the host saw A, B, C at positions %0d, %0d, %0d",
                           first_seen[0], first_seen[1], first_seen[2]));

      run_tail_delivered_at_allocation();
      run_lost_ack_and_nak();
      run_accept_before_nak_trailer();
    endtask

    // The block's link packet with the ack of a response is lost, and so is
    // the one with the NAK that the host's replay of that response brings.
    // The block drops each later replay as a duplicate; it must send its ack
    // again then, or the host's replay buffer never empties while the port
    // has no request to carry the ack.
    task run_lost_ack_and_nak();
      int waited;
      scenario("lost_ack_and_nak");
      host_config[2].latency_min             = 2;
      host_config[2].latency_max             = 2;
      host_config[2].ack_timeout             = 300;
      host_config[2].check_block_ack         = 0;
      host_config[2].drop_block_link_packets = 2;
      issue(0, 7, address_on_port(2, 0), 1);
      waited = 0;
      while (host_config[2].drop_block_link_packets > 0 || host_status[2].unacked_responses > 0
             || host_status[2].requests_accepted == 0) begin
        cycles(10);
        waited += 10;
        if (waited > 2000) begin
          if (host_config[2].drop_block_link_packets > 0)
            tb_error($sformatf("only %0d of 2 link packets from the block were sent to be lost",
                               2 - host_config[2].drop_block_link_packets));
          else
            tb_error($sformatf("port 2: %0d responses unacknowledged 2000 cycles after the read (ack and NAK lost)",
                               host_status[2].unacked_responses));
          break;
        end
      end
      if (waited <= 2000)
        note($sformatf("port 2: replay buffer empty %0d cycles after the read, with two link packets lost",
                       waited));
      drain();
    endtask

    // A broken link packet leaves a NAK pending in the port, and the expected
    // response follows it after a gap that is swept across the port's link
    // wait. At some gap the response is taken in the cycle before the trailer
    // that carries the NAK leaves. The port must then hold no NAK as sent, so
    // a second broken link packet, with no response after it, gets a NAK.
    task run_accept_before_nak_trailer();
      scenario("expected_response_before_a_nak_trailer");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 2;
      end
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int port = p;
          for (int gap = 29; gap <= 35; gap++)
            accept_before_nak_trailer(port, gap);
        join_none
      wait fork;
      hold_address.delete();
      drain();
    endtask

    task accept_before_nak_trailer(int port, int gap);
      line_address_t expected;
      line_address_t after;
      int            naks_before;
      int            waited;

      // two writes, answered one at a time
      expected = address_on_port(port, 0);
      after    = address_on_port(port, 0);
      hold_address[expected] = 1;
      hold_address[after]    = 1;
      issue(1, 24 + port, expected, 1);
      issue(1, 24 + port, after, 1);
      waited = 0;
      while (host_status[port].held_requests < 2) begin
        cycles(10);
        waited += 10;
        if (waited > 2000)
          fatal($sformatf("port %0d: the two writes did not reach the host", port));
      end
      cycles(100);

      // broken packet, then the expected response after the gap
      silent_until[port] = $realtime + 1.0e6;
      @(posedge bus.rx_clk[port]);
      #0.1;
      bad_link_packets[port] = 1;
      repeat (gap) @(posedge bus.rx_clk[port]);
      #0.1;
      hold_address[expected] = 0;
      silent_until[port]     = 0.0;
      @(posedge bus.rx_clk[port]);
      #0.1;
      silent_until[port] = $realtime + 1.0e6;
      wait_answered(port, 1);

      // second broken packet, which needs a NAK of its own
      naks_before = host_status[port].naks_received;
      @(posedge bus.rx_clk[port]);
      #0.1;
      bad_link_packets[port] = 1;
      waited = 0;
      while (host_status[port].naks_received == naks_before && waited <= 150) begin
        @(posedge bus.clk_core);
        waited++;
      end
      if (waited > 150)
        tb_error($sformatf("port %0d: no NAK for a broken link packet, after a response sent %0d link cycles behind another",
                           port, gap));

      // the next response clears the NAK
      hold_address[after] = 0;
      silent_until[port]  = 0.0;
      wait_answered(port, 0);
    endtask

    task wait_answered(int port, int held);
      int waited;
      waited = 0;
      do begin
        cycles(10);
        waited += 10;
        if (waited > 1000)
          fatal($sformatf("port %0d: the response was not acknowledged", port));
      end while (host_status[port].unacked_responses > 0 || host_status[port].held_requests > held);
      cycles(40);
    endtask


    // ---------------------------------------------------------------------------
    // Runs: park_ready_low, refault and fault_burst, park at the page fault
    // ---------------------------------------------------------------------------

    task set_latency(int link_cycles);
      foreach (host_config[p]) begin
        host_config[p].latency_min = link_cycles;
        host_config[p].latency_max = link_cycles;
      end
    endtask

    // Returns 0.05 ns after the given core edge, so that a register access
    // or a command started then goes out at the next edge
    task wait_edge(longint target);
      do begin
        @(posedge bus.clk_core);
        #0.05;
      end while (core_edges < target);
    endtask

    function int sends_after(line_address_t address, realtime since);
      int count;
      count = 0;
      foreach (request_log[i])
        if (request_log[i].address == address && request_log[i].time_ns > since)
          count++;
      return count;
    endfunction

    task wait_sent(line_address_t address, realtime since, int limit, string what);
      int waited;
      waited = 0;
      while (sends_after(address, since) == 0) begin
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit)
          fatal($sformatf("%s (line %h) not sent within %0d cycles", what, address, limit));
      end
    endtask

    function hau_line line_at(int context_number, line_address_t address);
      foreach (scoreboard.context_lines[context_number][i])
        if (scoreboard.context_lines[context_number][i].address == address)
          return scoreboard.context_lines[context_number][i];
      return null;
    endfunction

    task wait_done_answered(int context_number, int count, int limit);
      int waited;
      int done;
      waited = 0;
      do begin
        done = 0;
        foreach (scoreboard.context_lines[context_number][i])
          done += scoreboard.context_lines[context_number][i].done_answered;
        @(posedge bus.clk_core);
        waited++;
        if (waited > limit)
          fatal($sformatf("%0d lines of context %0d not answered done", count, context_number));
      end while (done < count);
    endtask

    task release_fault(line_address_t address, output fault_beat_t beat);
      int count;
      int found;
      count = fault_beats.size();
      hold_address[address] = 0;
      found = -1;
      for (int waited = 0; found < 0; waited++) begin
        @(posedge bus.clk_core);
        for (int i = count; i < fault_beats.size(); i++)
          if (fault_beats[i].address == address)
            found = i;
        if (waited > 2000)
          fatal($sformatf("page fault for line %h not seen on the RX pins", address));
      end
      beat = fault_beats[found];
    endtask

    // HAU_PARKED shows every context whose fault's last RX beat is 16 or
    // more cycles before reg_req rises, unless a resume of it was accepted
    task check_parked(string what);
      logic [31:0] value;
      longint      asked;
      asked = core_edges + 1;
      reg_read(REG_PARKED, value);
      foreach (park_fault[c])
        if (park_fault[c] >= 0 && fault_beats[park_fault[c]].cycle + PARK_CYCLES <= asked && !value[c])
          tb_error($sformatf("%s: HAU_PARKED reads %h, context %0d not parked %0d cycles after the last RX beat of its page fault",
                             what, value, c, asked - fault_beats[park_fault[c]].cycle));
    endtask

    task check_faults(string what);
      int faults;
      faults = 0;
      foreach (host_status[p])
        faults += host_status[p].faults_answered;
      reg_expect(REG_FAULTS, 32'hFFFF_FFFF, 32'(faults), what);
    endtask

    // A new line of a parked context stays at the block for a while
    task check_held(int context_number, line_address_t address, realtime since, int wait_cycles, string what);
      cycles(wait_cycles);
      if (sends_after(address, since) > 0)
        tb_error($sformatf("%s: line %h of context %0d sent before a resume of the context", what, address, context_number));
    endtask

    // Context 0 has read lines A and B done. The engine takes beat 0 of A
    // and holds its return, so A stops in delivery and B fills the second
    // line. Line F of context 1 is then answered page fault. Round 0 reads
    // HAU_PARKED in cycle 16 after F's last RX beat, round 1 has a command
    // of context 1 accepted at cycle 16 and reads FAULTS in cycle 17.
    task run_park_ready_low();
      scenario("page_fault_with_the_return_held");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      for (int round = 0; round < 2; round++) begin
        line_address_t first;
        line_address_t faulted;
        line_address_t later;
        fault_beat_t   beat;
        realtime       accepted;
        int            notices;

        // F of context 1 waits at the host
        faulted = address_on_port(1, 0);
        hold_address[faulted]  = 1;
        answer_script[faulted] = '{ANSWER_FAULT};
        issue(0, 1, faulted, 1);
        wait_sent(faulted, 0.0, 2000, "line F");

        // A and B of context 0 done behind a stopped return
        rdr_stop = 1;
        first    = address_for_ports(0, 3);
        issue(0, 0, first, 2);
        wait_quiet_issue(2000);
        wait_done_answered(0, 2, 2000);
        cycles(60);

        // beat 0 of A leaves, then the return stops again
        return_stop_kind    = KIND_DATA;
        return_stop_context = 0;
        rdr_stop            = 0;
        for (int waited = 0; !rdr_stop; waited++) begin
          cycles(1);
          if (waited > 200)
            fatal("beat 0 of line A not returned");
        end
        cycles(20);
        notices = fault_notices;

        // page fault on F
        later = address_on_port(2, 0);
        release_fault(faulted, beat);
        if (round == 0) begin
          wait_edge(beat.cycle + PARK_CYCLES - 1);
          check_parked("page fault with the return held, cycle 16");
          accepted = $realtime;
          issue(0, 1, later, 1);
        end
        else begin
          wait_edge(beat.cycle + PARK_CYCLES - 2);
          accepted = $realtime;
          issue(0, 1, later, 1);
          wait_edge(beat.cycle + PARK_CYCLES);
          check_faults("FAULTS in cycle 17 after a page fault with the return held");
        end

        // ready stays low
        check_held(1, later, accepted, 200, "page fault with the return held");
        check_parked("page fault with the return held, later");
        check_faults("FAULTS with the return held");
        if (fault_notices != notices)
          tb_error("fault notice returned while the engine holds eng_rdr_ready low");
        if (!rdr_stop)
          fatal("read return moved while held");

        // return released, context 1 resumed after its notice
        rdr_stop = 0;
        wait_fault_notices(notices + 1, 2000);
        resume(1);
        wait_context_empty(0, 3000);
        wait_context_empty(1, 3000);
        if (sends_after(later, accepted) != 1)
          tb_error($sformatf("line of context 1 sent %0d times after its resume, once expected", sends_after(later, accepted)));
      end
      drain();
    endtask

    // Line A of the context faults and parks it, B waits at the host
    task park_on_first(int context_number, line_address_t first, line_address_t second);
      int notices;
      hold_address[first]   = 1;
      hold_address[second]  = 1;
      answer_script[first]  = '{ANSWER_FAULT};
      answer_script[second] = '{ANSWER_FAULT};
      issue(0, context_number, first, 1);
      issue(0, context_number, second, 1);
      wait_sent(first, 0.0, 2000, "first line");
      wait_sent(second, 0.0, 2000, "second line");
      notices = fault_notices;
      hold_address[first] = 0;
      wait_fault_notices(notices + 1, 3000);
    endtask

    task resume_now(int context_number, output realtime accepted);
      longint previous;
      previous = resume_edge[context_number];
      resume(context_number);
      for (int waited = 0; resume_edge[context_number] == previous; waited++) begin
        @(posedge bus.clk_core);
        if (waited > 2000)
          fatal($sformatf("resume of context %0d not accepted", context_number));
      end
      accepted = $realtime;
    endtask

    // No line of the context is sent again before the second fault's park,
    // so the walk had not reached its requeue pass
    task check_before_requeue(int context_number, realtime resumed, fault_beat_t beat, string phase);
      realtime parked_at;
      parked_at = beat.time_ns + PARK_CYCLES * core_period_ns;
      foreach (request_log[i])
        if (request_log[i].context_number == context_number && request_log[i].time_ns > resumed
            && request_log[i].time_ns <= parked_at)
          tb_error($sformatf("second fault of context %0d meant for the %s, but line %h was sent again at %t, before its park at %t",
                             context_number, phase, request_log[i].address, request_log[i].time_ns, parked_at));
    endtask

    // The walk sends A again and ends soon after its last send. Lines that
    // it queues after its end leave their queues as held. The context must
    // then stay parked, and a new command waits for the resume that
    // answers the second notice.
    task refault_tail(int context_number, line_address_t first, realtime resumed, line_address_t second,
                      string phase);
      line_address_t later;
      hau_line       line;
      logic [31:0]   resumes_before;
      realtime       accepted;
      realtime       last_sent;
      int            quiet;

      wait_sent(first, resumed, 6000, $sformatf("line A of context %0d walked after a fault in the %s", context_number, phase));
      quiet = 0;
      for (int waited = 0; quiet < 100; waited++) begin
        last_sent = -1.0;
        foreach (request_log[i])
          if (request_log[i].context_number == context_number && request_log[i].time_ns > last_sent)
            last_sent = request_log[i].time_ns;
        quiet = int'(($realtime - last_sent) / core_period_ns);
        cycles(1);
        if (waited > 6000)
          fatal($sformatf("walk of context %0d still sends lines 6000 cycles after it began", context_number));
      end
      check_parked($sformatf("walk of context %0d ended after a second fault in the %s", context_number, phase));
      check_faults($sformatf("FAULTS after a second fault in the %s", phase));

      later    = address_on_port(context_number % PORTS, 0);
      accepted = $realtime;
      issue(0, context_number, later, 1);
      wait_quiet_issue(2000);
      check_held(context_number, later, accepted, 200, $sformatf("after a second fault in the %s", phase));

      line = line_at(context_number, second);
      for (int waited = 0; line != null && line.faults_noticed == 0; waited++) begin
        cycles(1);
        if (waited > 3000)
          fatal($sformatf("second fault notice of context %0d not returned", context_number));
      end
      reg_read(REG_RESUMES, resumes_before);
      resume(context_number);
      cycles(20);
      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1,
                 $sformatf("resume of context %0d for its second notice counted", context_number));
      wait_context_empty(context_number, 6000);
    endtask

    // (a) Head line H of the context has started on the return, which the
    // engine holds, so the walk can't leave its settle
    task refault_in_settle(int context_number);
      line_address_t head;
      line_address_t first;
      line_address_t second;
      fault_beat_t   beat;
      realtime       resumed;

      scenario("second_fault_in_the_settle");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      head   = address_on_port(2, 0);
      first  = address_on_port(0, 0);
      second = address_on_port(1, 0);
      hold_address[head] = 1;
      issue(0, context_number, head, 1);
      wait_sent(head, 0.0, 2000, "head line");
      park_on_first(context_number, first, second);

      // beat 0 of H, then the return stops
      return_stop_kind    = KIND_DATA;
      return_stop_context = context_number;
      hold_address[head]  = 0;
      for (int waited = 0; !rdr_stop; waited++) begin
        cycles(1);
        if (waited > 2000)
          fatal("beat 0 of the head line not returned");
      end
      cycles(10);
      resume_now(context_number, resumed);
      cycles(10);
      release_fault(second, beat);
      wait_edge(beat.cycle + PARK_CYCLES + 4);
      if (!rdr_stop)
        tb_error("read return moved before the second fault's park, so the walk may have left its settle");
      check_before_requeue(context_number, resumed, beat, "settle");
      cycles(20);
      rdr_stop = 0;
      refault_tail(context_number, first, resumed, second, "settle");
    endtask

    // (b) Forty held lines make the check pass long
    task refault_in_check_pass(int context_number);
      line_address_t first;
      line_address_t second;
      fault_beat_t   beat;
      realtime       resumed;

      scenario("second_fault_in_the_check_pass");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      first  = address_on_port(0, 0);
      second = address_on_port(1, 0);
      park_on_first(context_number, first, second);
      for (int i = 0; i < 40; i++)
        issue(i % 2, context_number, address_on_port(i % PORTS, 0), 1);
      wait_quiet_issue(4000);
      cycles(40);
      resume_now(context_number, resumed);
      cycles(12);
      release_fault(second, beat);
      wait_edge(beat.cycle + PARK_CYCLES + 4);
      check_before_requeue(context_number, resumed, beat, "check pass");
      refault_tail(context_number, first, resumed, second, "check pass");
    endtask

    // (c) Line Q waits in port 2's issue queue without a request credit, so
    // every check pass ends in a back-off round. Head line D is answered
    // done during the walk and can only be delivered in a back-off round,
    // and B's answer is released as D's first beat is returned.
    task refault_in_backoff(int context_number);
      line_address_t fillers[$];
      line_address_t head;
      line_address_t first;
      line_address_t second;
      line_address_t queued;
      fault_beat_t   beat;
      hau_line       head_line;
      realtime       resumed;
      int            credits;

      scenario("second_fault_in_a_back_off_round");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      credits = host_status[2].credits_granted - host_status[2].requests_accepted;
      for (int i = 0; i < credits; i++) begin
        fillers.push_back(address_on_port(2, 0));
        hold_address[fillers[i]] = 1;
        issue(0, 21, fillers[i], 1);
      end
      foreach (fillers[i])
        wait_sent(fillers[i], 0.0, 3000, "line using port 2's credits");
      head   = address_on_port(3, 0);
      first  = address_on_port(0, 0);
      second = address_on_port(1, 0);
      queued = address_on_port(2, 0);
      hold_address[head]    = 1;
      hold_address[first]   = 1;
      hold_address[second]  = 1;
      answer_script[first]  = '{ANSWER_FAULT};
      answer_script[second] = '{ANSWER_FAULT};
      issue(0, context_number, head, 1);
      issue(0, context_number, first, 1);
      issue(0, context_number, second, 1);
      issue(0, context_number, queued, 1);
      wait_sent(head, 0.0, 2000, "head line");
      wait_sent(first, 0.0, 2000, "first line");
      wait_sent(second, 0.0, 2000, "second line");
      cycles(40);
      if (sends_after(queued, 0.0) > 0)
        fatal("line meant to wait in port 2's issue queue was sent");
      hold_address[first] = 0;
      wait_fault_notices(fault_notices + 1, 3000);
      cycles(20);

      head_line = line_at(context_number, head);
      resume_now(context_number, resumed);
      cycles(2);
      hold_address[head] = 0;
      for (int waited = 0; head_line.return_time < 0.0; waited++) begin
        cycles(1);
        if (waited > 2000)
          fatal("head line not delivered in a back-off round");
      end
      release_fault(second, beat);
      wait_edge(beat.cycle + PARK_CYCLES + 4);
      check_before_requeue(context_number, resumed, beat, "back-off");
      note($sformatf("context %0d: head line returned %0d cycles after the resume, second fault's last RX beat %0d cycles after that",
                     context_number, int'((head_line.return_time - resumed) / core_period_ns),
                     int'((beat.time_ns - head_line.return_time) / core_period_ns)));

      // port 2's credits return, so Q leaves its queue
      foreach (fillers[i])
        hold_address[fillers[i]] = 0;
      refault_tail(context_number, first, resumed, second, "back-off");
      wait_context_empty(21, 4000);
    endtask

    // (d) The resume is counted while the walker serves another context's
    // long chain, and waits behind it
    task refault_behind_other_walk(int context_number, int other_context);
      line_address_t other;
      line_address_t first;
      line_address_t second;
      fault_beat_t   beat;
      realtime       resumed;
      realtime       other_resumed;
      realtime       last_other;
      logic [31:0]   resumes_before;
      int            notices;

      scenario("second_fault_while_the_resume_waits");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      other = address_on_port(3, 0);
      answer_script[other] = '{ANSWER_FAULT};
      notices = fault_notices;
      issue(0, other_context, other, 1);
      wait_fault_notices(notices + 1, 3000);
      for (int i = 0; i < 40; i++)
        issue(i % 2, other_context, address_on_port(i % PORTS, 0), 1);
      first  = address_on_port(0, 0);
      second = address_on_port(1, 0);
      park_on_first(context_number, first, second);
      wait_quiet_issue(4000);
      cycles(40);
      reg_read(REG_RESUMES, resumes_before);
      resume_now(other_context, other_resumed);
      cycles(10);
      resume_now(context_number, resumed);
      cycles(6);
      release_fault(second, beat);
      wait_edge(beat.cycle + PARK_CYCLES + 4);
      check_before_requeue(context_number, resumed, beat, "wait behind another walk");
      reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 2, "both resumes counted");
      wait_context_empty(other_context, 6000);
      last_other = -1.0;
      foreach (request_log[i])
        if (request_log[i].context_number == other_context && request_log[i].time_ns > last_other)
          last_other = request_log[i].time_ns;
      if (last_other < beat.time_ns + (PARK_CYCLES + 13) * core_period_ns)
        tb_error($sformatf("walk of context %0d sent its last line at %t, before context %0d's second fault parked it",
                           other_context, last_other, context_number));
      refault_tail(context_number, first, resumed, second, "wait behind another walk");
    endtask

    // Context 7 holds lines A and B, and context 8 holds C. A faults and
    // its notice is taken. B and C are then answered page fault, and the
    // resume of context 7 is accepted k cycles after B's last RX beat. The
    // sweep of k puts the resume in the cycle of B's commit and of C's.
    // A resume at or before B's commit leaves context 7 parked after its
    // walk, a later one lets the walk unpark it, and context 8 stays parked.
    task run_fault_at_resume();
      bit parked_after [int];
      int first_unparked;

      scenario("M4_fault_in_the_cycle_of_the_counted_resume");
      auto_resume = 0;
      park_check  = 1;
      set_latency(2);
      for (int k = 5; k <= 14; k++) begin
        line_address_t first;
        line_address_t second;
        line_address_t third;
        line_address_t later;
          fault_beat_t   beat;
        fault_beat_t   other_beat;
        hau_line       line;
        logic [31:0]   value;
        logic [31:0]   resumes_before;
        realtime       resumed;
        realtime       accepted;
        int            count;

        first  = address_on_port(0, 0);
        second = address_on_port(1, 0);
        third  = address_on_port(2, 0);
        hold_address[third]  = 1;
        answer_script[third] = '{ANSWER_FAULT};
        issue(0, 8, third, 1);
        park_on_first(7, first, second);
        wait_sent(third, 0.0, 2000, "line C");
        cycles(20);
        reg_read(REG_RESUMES, resumes_before);

        // B and C answered together, the resume k cycles after B's last beat
        count = fault_beats.size();
        hold_address[third] = 0;
        release_fault(second, beat);
        wait_edge(beat.cycle + k - 2);
        resume(7);
        for (int waited = 0; fault_beats.size() < count + 2; waited++) begin
          cycles(1);
          if (waited > 500)
            fatal("page fault of line C not seen on the RX pins");
        end
        other_beat = fault_beats[count].address == second ? fault_beats[count + 1] : fault_beats[count];
        wait_sent(first, beat.time_ns, 3000, "line A walked");
        if (resume_edge[7] != beat.cycle + k)
          tb_error($sformatf("resume of context 7 accepted %0d cycles after B's last RX beat, %0d intended",
                             resume_edge[7] - beat.cycle, k));
        cycles(60);

        // park state after the walk
        reg_read(REG_PARKED, value);
        parked_after[k] = value[7];
        if (!value[8])
          tb_error($sformatf("k %0d: context 8 not parked after its page fault, HAU_PARKED %h", k, value));
        check_faults($sformatf("FAULTS after B and C faulted, k %0d", k));
        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1, $sformatf("resume of context 7 counted, k %0d", k));
        note($sformatf("k %0d: resume %0d cycles after B's last RX beat and %0d after C's, context 7 %s after its walk",
                       k, resume_edge[7] - beat.cycle, resume_edge[7] - other_beat.cycle,
                       value[7] ? "parked" : "unparked"));

        // new commands: held on parked contexts
        later    = address_on_port(3, 0);
        accepted = $realtime;
        issue(0, 8, later, 1);
        if (value[7])
          issue(0, 7, address_on_port(3, 0), 1);
        wait_quiet_issue(2000);
        check_held(8, later, accepted, 100, $sformatf("context 8 after its page fault, k %0d", k));
        if (value[7])
          foreach (scoreboard.context_lines[7][i])
            if (scoreboard.context_lines[7][i].accept_time >= accepted && scoreboard.context_lines[7][i].sends > 0)
              tb_error($sformatf("k %0d: new line of context 7 sent while it stays parked after its walk", k));

        // the engine answers B's and C's notices
        line = line_at(7, second);
        for (int waited = 0; line != null && line.faults_noticed == 0; waited++) begin
          cycles(1);
          if (waited > 3000)
            fatal("notice of line B not returned");
        end
        reg_read(REG_RESUMES, resumes_before);
        resume(7);
        resume(8);
        cycles(30);
        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 1 + value[7],
                   $sformatf("k %0d: resume for B's notice counted only on a parked context 7", k));
        wait_context_empty(7, 3000);
        wait_context_empty(8, 3000);
        cycles(4);
      end

      // one change from parked to unparked, after the latest commit cycle
      first_unparked = -1;
      foreach (parked_after[k])
        if (!parked_after[k] && first_unparked < 0)
          first_unparked = k;
      foreach (parked_after[k])
        if (parked_after[k] && first_unparked >= 0 && k > first_unparked)
          tb_error($sformatf("context 7 parked after its walk at k %0d but not at k %0d", k, first_unparked));
      if (first_unparked < 0 || first_unparked > 14)
        tb_error($sformatf("context 7 still parked after its walk with the resume %0d cycles after B's last RX beat",
                           first_unparked < 0 ? 14 : first_unparked));
      if (parked_after[5] == 0)
        tb_error("context 7 unparked after its walk with the resume 5 cycles after B's last RX beat, so no resume of the sweep found B's park ahead");
      note($sformatf("context 7 unparked by its walk from k %0d", first_unparked));
      drain();
    endtask

    // +refault_case=a, b, c, d or m runs one case alone
    task run_refault();
      string chosen;
      chosen = "abcdm";
      void'($value$plusargs("refault_case=%s", chosen));
      for (int i = 0; i < chosen.len(); i++)
        case (chosen[i])
          "a":     refault_in_settle(3);
          "b":     refault_in_check_pass(4);
          "c":     refault_in_backoff(5);
          "d":     refault_behind_other_walk(6, 19);
          "m":     run_fault_at_resume();
          default: tb_error($sformatf("unknown refault case %s", chosen.substr(i, i)));
        endcase
      drain();
    endtask

    // Sixteen contexts fault at once, eight lines on port 0 and eight on
    // port 2, whose commits can meet in one cycle. The engine resumes each
    // context as soon as it takes the notice. Round 1 takes the return only
    // at random, which delays the notices but not the park or FAULTS.
    task run_fault_burst();
      scenario("page_faults_on_sixteen_contexts");
      park_check       = 1;
      auto_resume      = 1;
      resume_delay_min = 0;
      resume_delay_max = 0;
      set_latency(2);
      for (int round = 0; round < 2; round++) begin
        line_address_t faulted [16];
        fault_beat_t   last;
        logic [31:0]   resumes_before;
        logic [31:0]   value;
        int            sent_before;
        int            notices;
        int            count;
        int            paired;

        rdr_ready_percent = round == 0 ? 100 : 40;
        for (int i = 0; i < 16; i++) begin
          faulted[i] = address_on_port(i % 2 == 0 ? 0 : 2, 0);
          hold_address[faulted[i]]  = 1;
          answer_script[faulted[i]] = '{ANSWER_FAULT};
          issue(0, 1 + i, faulted[i], 1);
        end
        foreach (faulted[i])
          wait_sent(faulted[i], 0.0, 3000, "line to fault");
        cycles(20);
        reg_read(REG_RESUMES, resumes_before);
        sent_before = resumes_sent;
        notices     = fault_notices;
        count       = fault_beats.size();

        // every answer at once, then a new line on each context
        foreach (faulted[i])
          hold_address[faulted[i]] = 0;
        for (int waited = 0; fault_beats.size() < count + 16; waited++) begin
          cycles(1);
          if (waited > 2000)
            fatal("page faults of a burst not seen on the RX pins");
        end
        last = fault_beats[count + 15];
        for (int i = 0; i < 16; i++)
          issue(i % 2, 1 + i, address_on_port(i % 2 == 0 ? 1 : 3, 0), 1);
        wait_edge(last.cycle + PARK_CYCLES - 1);
        check_parked($sformatf("burst %0d, cycle 16 after its last page fault", round));
        check_faults($sformatf("FAULTS after burst %0d", round));
        paired = 0;
        for (int i = count; i < count + 16; i++)
          for (int j = i + 1; j < count + 16; j++)
            paired += fault_beats[i].port != fault_beats[j].port && fault_beats[i].cycle == fault_beats[j].cycle;

        // every resume found its context parked
        for (int c = 1; c <= 16; c++)
          wait_context_empty(c, 6000);
        cycles(40);
        if (fault_notices - notices != 16 || resumes_sent - sent_before != 16)
          tb_error($sformatf("burst %0d: %0d notices and %0d resumes for 16 page faults", round,
                             fault_notices - notices, resumes_sent - sent_before));
        reg_expect(REG_RESUMES, 32'hFFFF_FFFF, resumes_before + 16,
                   $sformatf("burst %0d: every resume sent at its notice finds its context parked", round));
        reg_expect(REG_PARKED, 32'hFFFF_FFFF, 32'h0, "no context parked after a burst of page faults");
        note($sformatf("burst %0d: 16 page faults in %0d cycles at the RX pins, %0d pairs on ports 0 and 2 in one cycle",
                       round, last.cycle - fault_beats[count].cycle, paired));
        if (paired == 0)
          tb_error($sformatf("burst %0d: no page faults of ports 0 and 2 ended in one cycle", round));
      end
      rdr_ready_percent = 100;
      drain();
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    task run(string name);
      // retry credits granted at the link initialization
      if (name == "cases_a")
        host_config[3].initial_retry_credits = 0;
      if (name == "cases_b")
        host_config[1].initial_retry_credits = 0;
      if (name == "review_b")
        foreach (host_config[p]) begin
          host_config[p].initial_credits       = 72;
          host_config[p].initial_retry_credits = 0;
        end

      // Link clocks of the workload run drift against each other and against
      // clk_core. Every period stays at or above 1.000 ns, where timing is closed.
      if (name == "workload") begin
        rx_period_ns = '{1.00004, 1.00027, 1.00011, 1.00019};
        tx_period_ns = '{1.00023, 1.00008, 1.00030, 1.00015};
      end

      start_up();
      if (name == "cases_b")
        run_commits_behind_pulls();
      case (name)
        "workload":     run_workload();
        "latency":      run_latency();
        "link_errors":  run_link_errors();
        "resets":       run_resets();
        "review_a":     run_review_a();
        "review_b":     run_review_b();
        "cases_a":      run_cases_a();
        "cases_b":      run_cases_b();
        "notice_order": begin
          run_notice_order();
          run_notice_taken_at_last_bank_read();
          notice_ahead_of_skid(1);
          notice_ahead_of_skid(0);
        end
        "park_ready_low": run_park_ready_low();
        "refault":        run_refault();
        "fault_burst":    run_fault_burst();
        default:        tb_error($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
