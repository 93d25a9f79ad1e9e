// ----------------------------------------------------------------------------
// hau_tb.sv  Self-checking top-level testbench of the unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hau_tb;

  import hau_tb_pkg::*;
  import hau_ref_pkg::*;
  import hau_test_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real RX_PHASE [PORTS] = '{0.137, 0.389, 0.613, 0.871};
  localparam real TX_PHASE [PORTS] = '{0.211, 0.457, 0.733, 0.059};

  hau_tb_if bus ();

  string test_name = "workload";
  int    seed      = 1;

  logic        scan_en   = 1'b0;
  logic [75:0] scan_in   = '0;
  wire  [75:0] scan_out;

  logic [63:0] rx_data    [PORTS];
  logic        rx_valid   [PORTS];
  logic        rx_start   [PORTS];
  wire         tx_fwd_clk [PORTS];
  wire  [63:0] tx_data    [PORTS];
  wire         tx_valid   [PORTS];
  wire         tx_start   [PORTS];

  initial begin
    real period;
    period = 0.941;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ns = period;
    bus.clk_core   = 1'b0;
    bus.rst_core_n = 1'b0;
    forever begin
      #(period / 2.0);
      bus.clk_core = ~bus.clk_core;
    end
  end

  // test_clk runs in func mode too, where no clock root may pass it
  initial begin
    bus.test_clk  = 1'b0;
    bus.test_mode = 1'b0;
    #3.7;
    forever begin
      #5.0;
      bus.test_clk = ~bus.test_clk;
    end
  end

  // Each rising edge is placed from the run's start, so that a period that is
  // not a whole number of picoseconds keeps its mean. The high phase stays at
  // exactly 0.5 ns, as tx_fwd_clk is judged against it.
  for (genvar p = 0; p < PORTS; p++) begin : g_link_clocks
    initial begin
      realtime edge_time;
      bus.rx_clk[p]   = 1'b0;
      bus.rx_rst_n[p] = 1'b0;
      #(RX_PHASE[p]);
      edge_time = $realtime + 0.5;
      forever begin
        #(edge_time - $realtime);
        bus.rx_clk[p] = 1'b1;
        #0.5;
        bus.rx_clk[p] = 1'b0;
        edge_time += rx_period_ns[p];
      end
    end
    initial begin
      realtime edge_time;
      bus.tx_clk[p]   = 1'b0;
      bus.tx_rst_n[p] = 1'b0;
      #(TX_PHASE[p]);
      edge_time = $realtime + 0.5;
      forever begin
        #(edge_time - $realtime);
        bus.tx_clk[p] = 1'b1;
        #0.5;
        bus.tx_clk[p] = 1'b0;
        edge_time += tx_period_ns[p];
        while (tx_clock_held[p]) begin
          #1.0;
          edge_time = $realtime + 0.5;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine side and register port
  // ---------------------------------------------------------------------------

  logic         eng_cmd_valid;
  logic         eng_cmd_write;
  logic [4:0]   eng_cmd_context;
  logic [7:0]   eng_cmd_id;
  logic [40:0]  eng_cmd_address;
  logic [1:0]   eng_cmd_lines;
  logic         eng_rsm_valid;
  logic [4:0]   eng_rsm_context;
  wire          eng_wdp_req_valid;
  logic         eng_wdp_req_ready;
  wire  [7:0]   eng_wdp_req_slot;
  wire  [4:0]   eng_wdp_req_context;
  wire  [7:0]   eng_wdp_req_id;
  wire  [1:0]   eng_wdp_req_fragment;
  logic         eng_wdp_data_valid;
  logic [255:0] eng_wdp_data;
  wire          eng_rdr_valid;
  logic         eng_rdr_ready;
  wire  [1:0]   eng_rdr_kind;
  wire  [4:0]   eng_rdr_context;
  wire  [7:0]   eng_rdr_id;
  wire  [1:0]   eng_rdr_fragment;
  wire          eng_rdr_last;
  wire  [255:0] eng_rdr_data;

  initial begin
    bus.reg_req     = 1'b0;
    bus.reg_write   = 1'b0;
    bus.reg_address = '0;
    bus.reg_wdata   = '0;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  hau dut (
    .clk_core             (bus.clk_core),
    .rst_core_n           (bus.rst_core_n),
    .eng_cmd_valid        (eng_cmd_valid),
    .eng_cmd_ready        (bus.eng_cmd_ready),
    .eng_cmd_write        (eng_cmd_write),
    .eng_cmd_context      (eng_cmd_context),
    .eng_cmd_id           (eng_cmd_id),
    .eng_cmd_address      (eng_cmd_address),
    .eng_cmd_lines        (eng_cmd_lines),
    .eng_rsm_valid        (eng_rsm_valid),
    .eng_rsm_ready        (bus.eng_rsm_ready),
    .eng_rsm_context      (eng_rsm_context),
    .eng_wdp_req_valid    (eng_wdp_req_valid),
    .eng_wdp_req_ready    (eng_wdp_req_ready),
    .eng_wdp_req_slot     (eng_wdp_req_slot),
    .eng_wdp_req_context  (eng_wdp_req_context),
    .eng_wdp_req_id       (eng_wdp_req_id),
    .eng_wdp_req_fragment (eng_wdp_req_fragment),
    .eng_wdp_data_valid   (eng_wdp_data_valid),
    .eng_wdp_data         (eng_wdp_data),
    .eng_rdr_valid        (eng_rdr_valid),
    .eng_rdr_ready        (eng_rdr_ready),
    .eng_rdr_kind         (eng_rdr_kind),
    .eng_rdr_context      (eng_rdr_context),
    .eng_rdr_id           (eng_rdr_id),
    .eng_rdr_fragment     (eng_rdr_fragment),
    .eng_rdr_last         (eng_rdr_last),
    .eng_rdr_data         (eng_rdr_data),
    .reg_req              (bus.reg_req),
    .reg_ack              (bus.reg_ack),
    .reg_write            (bus.reg_write),
    .reg_address          (bus.reg_address),
    .reg_wdata            (bus.reg_wdata),
    .reg_rdata            (bus.reg_rdata),
    .test_clk             (bus.test_clk),
    .test_mode            (bus.test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .rx_clk_0             (bus.rx_clk[0]),
    .rx_rst_n_0           (bus.rx_rst_n[0]),
    .rx_data_0            (rx_data[0]),
    .rx_valid_0           (rx_valid[0]),
    .rx_start_0           (rx_start[0]),
    .tx_clk_0             (bus.tx_clk[0]),
    .tx_rst_n_0           (bus.tx_rst_n[0]),
    .tx_fwd_clk_0         (tx_fwd_clk[0]),
    .tx_data_0            (tx_data[0]),
    .tx_valid_0           (tx_valid[0]),
    .tx_start_0           (tx_start[0]),
    .rx_clk_1             (bus.rx_clk[1]),
    .rx_rst_n_1           (bus.rx_rst_n[1]),
    .rx_data_1            (rx_data[1]),
    .rx_valid_1           (rx_valid[1]),
    .rx_start_1           (rx_start[1]),
    .tx_clk_1             (bus.tx_clk[1]),
    .tx_rst_n_1           (bus.tx_rst_n[1]),
    .tx_fwd_clk_1         (tx_fwd_clk[1]),
    .tx_data_1            (tx_data[1]),
    .tx_valid_1           (tx_valid[1]),
    .tx_start_1           (tx_start[1]),
    .rx_clk_2             (bus.rx_clk[2]),
    .rx_rst_n_2           (bus.rx_rst_n[2]),
    .rx_data_2            (rx_data[2]),
    .rx_valid_2           (rx_valid[2]),
    .rx_start_2           (rx_start[2]),
    .tx_clk_2             (bus.tx_clk[2]),
    .tx_rst_n_2           (bus.tx_rst_n[2]),
    .tx_fwd_clk_2         (tx_fwd_clk[2]),
    .tx_data_2            (tx_data[2]),
    .tx_valid_2           (tx_valid[2]),
    .tx_start_2           (tx_start[2]),
    .rx_clk_3             (bus.rx_clk[3]),
    .rx_rst_n_3           (bus.rx_rst_n[3]),
    .rx_data_3            (rx_data[3]),
    .rx_valid_3           (rx_valid[3]),
    .rx_start_3           (rx_start[3]),
    .tx_clk_3             (bus.tx_clk[3]),
    .tx_rst_n_3           (bus.tx_rst_n[3]),
    .tx_fwd_clk_3         (tx_fwd_clk[3]),
    .tx_data_3            (tx_data[3]),
    .tx_valid_3           (tx_valid[3]),
    .tx_start_3           (tx_start[3])
  );

  // ---------------------------------------------------------------------------
  // Host link and engine models
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_host
    hau_host_link #(
      .PORT (p)
    ) u_host (
      .rx_clk     (bus.rx_clk[p]),
      .rx_rst_n   (bus.rx_rst_n[p]),
      .rx_data    (rx_data[p]),
      .rx_valid   (rx_valid[p]),
      .rx_start   (rx_start[p]),
      .tx_clk     (bus.tx_clk[p]),
      .tx_rst_n   (bus.tx_rst_n[p]),
      .tx_fwd_clk (tx_fwd_clk[p]),
      .tx_data    (tx_data[p]),
      .tx_valid   (tx_valid[p]),
      .tx_start   (tx_start[p]),
      .rst_core_n (bus.rst_core_n)
    );
  end

  hau_engine_model u_engine (
    .clk_core             (bus.clk_core),
    .rst_core_n           (bus.rst_core_n),
    .eng_cmd_valid        (eng_cmd_valid),
    .eng_cmd_ready        (bus.eng_cmd_ready),
    .eng_cmd_write        (eng_cmd_write),
    .eng_cmd_context      (eng_cmd_context),
    .eng_cmd_id           (eng_cmd_id),
    .eng_cmd_address      (eng_cmd_address),
    .eng_cmd_lines        (eng_cmd_lines),
    .eng_rsm_valid        (eng_rsm_valid),
    .eng_rsm_ready        (bus.eng_rsm_ready),
    .eng_rsm_context      (eng_rsm_context),
    .eng_wdp_req_valid    (eng_wdp_req_valid),
    .eng_wdp_req_ready    (eng_wdp_req_ready),
    .eng_wdp_req_slot     (eng_wdp_req_slot),
    .eng_wdp_req_context  (eng_wdp_req_context),
    .eng_wdp_req_id       (eng_wdp_req_id),
    .eng_wdp_req_fragment (eng_wdp_req_fragment),
    .eng_wdp_data_valid   (eng_wdp_data_valid),
    .eng_wdp_data         (eng_wdp_data),
    .eng_rdr_valid        (eng_rdr_valid),
    .eng_rdr_ready        (eng_rdr_ready),
    .eng_rdr_kind         (eng_rdr_kind),
    .eng_rdr_context      (eng_rdr_context),
    .eng_rdr_id           (eng_rdr_id),
    .eng_rdr_fragment     (eng_rdr_fragment),
    .eng_rdr_last         (eng_rdr_last),
    .eng_rdr_data         (eng_rdr_data)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  bit reg_ack_before = 0;
  int reset_cycles   = 0;

  // reg_rdata is zero while reg_ack is low, and reg_ack rises only on a
  // request, once the first reset has acted
  always @(posedge bus.clk_core) begin
    if (checks_paused) begin
    end
    else if (reset_cycles < 10) begin
      if (!bus.rst_core_n)
        reset_cycles++;
    end
    else if (!bus.reg_ack && bus.reg_rdata != '0)
      tb_error($sformatf("reg_rdata %h while reg_ack is low", bus.reg_rdata));
    if (!checks_paused && reset_cycles >= 10 && bus.reg_ack && !reg_ack_before && !bus.reg_req)
      tb_error("reg_ack rises without a request");
    if (!checks_paused && reset_cycles >= 10 && bus.reg_ack && !bus.eng_rsm_ready)
      tb_error("reg_ack high during the core reset");
    reg_ack_before = bus.reg_ack;
  end

  // ---------------------------------------------------------------------------
  // Park point at the pins
  // ---------------------------------------------------------------------------

  int requests_seen = 0;

  initial
    foreach (park_fault[c]) begin
      park_fault[c]  = -1;
      resume_edge[c] = -1;
    end

  // The first fault since the context's last resume bounds its park
  function automatic void fault_beat(int port, int slot);
    fault_beat_t record;
    record.time_ns        = $realtime;
    record.cycle           = core_edges;
    record.port           = port;
    record.slot           = slot;
    record.context_number = -1;
    record.address        = '0;
    if (scoreboard.slot_lines.exists(slot)) begin
      record.context_number = scoreboard.slot_lines[slot].context_number;
      record.address        = scoreboard.slot_lines[slot].address;
    end
    fault_beats.push_back(record);
    trace($sformatf("monitor: page fault for slot %0d of context %0d, last beat on port %0d", slot,
                    record.context_number, port));
    if (park_check && record.context_number >= 0 && park_fault[record.context_number] < 0)
      park_fault[record.context_number] = fault_beats.size() - 1;
  endfunction

  // A page-fault response ends at the edge that samples its trailer
  for (genvar p = 0; p < PORTS; p++) begin : g_fault_beats
    bit         in_fault = 0;
    logic [7:0] fault_slot;

    always @(posedge bus.rx_clk[p]) begin
      if (rx_valid[p] && rx_start[p]) begin
        in_fault   = rx_data[p][63:60] == OP_FAULT;
        fault_slot = rx_data[p][53:46];
      end
      else if (rx_valid[p] && in_fault) begin
        in_fault = 0;
        fault_beat(p, int'(fault_slot));
      end
    end
  end

  // A command of a parked context accepted from cycle 16 after the fault's
  // last RX beat is held, and none of its lines leaves on a TX port before
  // a resume of the context is accepted
  always @(posedge bus.clk_core) begin
    core_edges++;

    // return stopped again after one chosen transfer
    if (return_stop_context >= 0 && eng_rdr_valid && eng_rdr_ready && int'(eng_rdr_kind) == return_stop_kind
        && int'(eng_rdr_context) == return_stop_context) begin
      rdr_stop            = 1;
      return_stop_context = -1;
    end

    if (!bus.rst_core_n || !bus.eng_rsm_ready) begin
      foreach (park_fault[c])
        park_fault[c] = -1;
      held_lines.delete();
    end
    else begin
      // requests on the TX pins
      if (request_log.size() < requests_seen)
        requests_seen = 0;
      while (requests_seen < request_log.size()) begin
        request_record_t record;
        record = request_log[requests_seen];
        requests_seen++;
        foreach (held_lines[i])
          if (held_lines[i].context_number == record.context_number && held_lines[i].address == record.address)
            tb_error($sformatf("port %0d: line %h of context %0d sent before a resume, its command accepted %0d cycles after the last RX beat of the page fault of slot %0d",
                               record.port, record.address, record.context_number,
                               held_lines[i].cycle - fault_beats[held_lines[i].fault].cycle,
                               fault_beats[held_lines[i].fault].slot));
      end

      // resumes
      if (eng_rsm_valid) begin
        resume_edge[eng_rsm_context] = core_edges;
        park_fault[eng_rsm_context]  = -1;
        for (int i = held_lines.size() - 1; i >= 0; i--)
          if (held_lines[i].context_number == int'(eng_rsm_context))
            held_lines.delete(i);
      end

      // commands
      if (eng_cmd_valid && bus.eng_cmd_ready && park_fault[eng_cmd_context] >= 0
          && core_edges - fault_beats[park_fault[eng_cmd_context]].cycle >= PARK_CYCLES)
        for (int i = 0; i <= int'(eng_cmd_lines); i++)
          held_lines.push_back('{core_edges, int'(eng_cmd_context), eng_cmd_address + 41'(i),
                                park_fault[eng_cmd_context]});
    end
  end

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    hau_test test;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose    = $test$plusargs("verbose");
    scoreboard = new();
    foreach (host_config[p])
      host_config[p] = default_host_config();
    foreach (manual_retry_grants[p]) begin
      manual_retry_grants[p]  = 0;
      manual_credit_grants[p] = 0;
      force_packet_time[p]    = 0.0;
      silent_until[p]         = 0.0;
      bad_link_packets[p]     = 0;
      odd_opcode[p]           = -1;
      odd_opcode_sent[p]      = 0.0;
    end
    foreach (notice_time[c]) begin
      notice_time[c] = 0.0;
      resume_time[c] = 0.0;
    end
    test = new(bus);
    test.run(test_name);
    if (error_count == 0 && scoreboard.outstanding() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // A failing run ends 2 us after its first error, which shows the errors
  // that follow from it without waiting for every time-out
  initial begin
    bit keep_going;
    keep_going = $test$plusargs("keep_going");
    wait (error_count > 0 && !keep_going);
    #2000.0;
    $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    realtime limit;
    limit = 25000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL watchdog at %t", $realtime);
    $finish;
  end

endmodule
