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

    task run_workload();
      real link_worst;
      real return_rate;
      real rate;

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
      link_worst = 0.0;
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
      for (int p = 0; p < PORTS; p++) begin
        rate = rate_of(write_header_times[p], 15, 55);
        note($sformatf("port %0d: %.2f link cycles per written line", p, rate));
        if (rate > link_worst)
          link_worst = rate;
      end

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
      sample_throughput = 0;
      for (int p = 0; p < PORTS; p++) begin
        rate = rate_of(read_response_times[p], 15, 55);
        note($sformatf("port %0d: %.2f link cycles per read line", p, rate));
        if (rate > link_worst)
          link_worst = rate;
      end

      // Read return: lines collect behind a stopped return, then stream out
      scenario("return_stream");
      foreach (host_config[p]) begin
        host_config[p].latency_min = 2;
        host_config[p].latency_max = 30;
      end
      rdr_stop = 1;
      random_traffic(200, 0, 32, 0);
      wait_quiet_issue(20000);
      begin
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
          if (waited > 20000)
            fatal("reads not answered behind the stopped return");
        end while (!answered);
      end
      cycles(100);
      return_line_times.delete();
      sample_returns = 1;
      rdr_stop       = 0;
      drain();
      sample_returns = 0;
      return_rate = rate_of(return_line_times, 10, 160) / core_period_ns;
      note($sformatf("read return: %.2f core cycles per line over %0d lines", return_rate, return_line_times.size()));

      $display("FIGURE link_cycles_per_line %.2f", link_worst);
      $display("FIGURE return_cycles_per_line %.2f", return_rate);
      if (link_worst > 18.05)
        tb_error($sformatf("link_cycles_per_line %.2f exceeds the 18 of the specification", link_worst));
      if (return_rate > 4.05)
        tb_error($sformatf("return_cycles_per_line %.2f exceeds the 4 of the specification", return_rate));
    endtask

    task wait_samples(const ref realtime times[PORTS][$], input string what);
      for (int p = 0; p < PORTS; p++) begin
        int waited;
        waited = 0;
        while (times[p].size() < 72) begin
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

      scenario("registers");
      run_registers();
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

    task run_resets();
      int inits [PORTS];
      int accepted;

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
    // its output register and skid entry first, then the lines behind them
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
      fill_stopped_return(29, 2);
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

    // Three write answers of other contexts hold the stopped return and the
    // older delivery line. Context 26's head write is answered while its
    // resume walks a long chain, so delivery takes it into the second line,
    // where the walk must put it back. The walk then still runs for a while.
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
      fill_stopped_return(29, 3);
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
      fill_stopped_return(29, 2);
      hold_address[write_address] = 0;
      cycles(100);
      hold_address[fault_address] = 0;
      cycles(300);
      rdr_stop = 0;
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
        end
        default:        tb_error($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
