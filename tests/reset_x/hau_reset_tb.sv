// ----------------------------------------------------------------------------
// hau_reset_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module hau_reset_tb;

  localparam int  PORTS          = 4;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real LINK_PERIOD_NS = 1.0;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 32;
  localparam int  CHECK_CYCLES   = 600;

  localparam real RX_PHASE [PORTS] = '{0.137, 0.389, 0.613, 0.871};
  localparam real TX_PHASE [PORTS] = '{0.211, 0.457, 0.733, 0.059};

  // ---------------------------------------------------------------------------
  // Stimulus: every input known, every engine and link input idle
  // ---------------------------------------------------------------------------

  logic         clk_core        = 1'b0;
  logic         test_clk        = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         eng_cmd_valid   = 1'b0;
  logic         eng_cmd_write   = 1'b0;
  logic [4:0]   eng_cmd_context = '0;
  logic [7:0]   eng_cmd_id      = '0;
  logic [40:0]  eng_cmd_address = '0;
  logic [1:0]   eng_cmd_lines   = '0;
  logic         eng_rsm_valid   = 1'b0;
  logic [4:0]   eng_rsm_context = '0;
  logic         eng_wdp_req_ready  = 1'b1;
  logic         eng_wdp_data_valid = 1'b0;
  logic [255:0] eng_wdp_data       = '0;
  logic         eng_rdr_ready      = 1'b1;
  logic         reg_req         = 1'b0;
  logic         reg_write       = 1'b0;
  logic [15:0]  reg_address     = '0;
  logic [31:0]  reg_wdata       = '0;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [77:0]  scan_in         = '0;

  logic [PORTS-1:0]       rx_clk   = '0;
  logic [PORTS-1:0]       rx_rst_n = '0;
  logic [PORTS-1:0][63:0] rx_data  = '0;
  logic [PORTS-1:0]       rx_valid = '0;
  logic [PORTS-1:0]       rx_start = '0;
  logic [PORTS-1:0]       tx_clk   = '0;
  logic [PORTS-1:0]       tx_rst_n = '0;

  wire                    eng_cmd_ready;
  wire                    eng_rsm_ready;
  wire                    eng_wdp_req_valid;
  wire  [7:0]             eng_wdp_req_slot;
  wire  [4:0]             eng_wdp_req_context;
  wire  [7:0]             eng_wdp_req_id;
  wire  [1:0]             eng_wdp_req_fragment;
  wire                    eng_rdr_valid;
  wire  [1:0]             eng_rdr_kind;
  wire  [4:0]             eng_rdr_context;
  wire  [7:0]             eng_rdr_id;
  wire  [1:0]             eng_rdr_fragment;
  wire                    eng_rdr_last;
  wire  [255:0]           eng_rdr_data;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  wire  [77:0]            scan_out;
  wire  [PORTS-1:0]       tx_fwd_clk;
  wire  [PORTS-1:0][63:0] tx_data;
  wire  [PORTS-1:0]       tx_valid;
  wire  [PORTS-1:0]       tx_start;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_link_clocks
    initial begin
      #(RX_PHASE[p]);
      forever #(LINK_PERIOD_NS / 2.0) rx_clk[p] = ~rx_clk[p];
    end
    initial begin
      #(TX_PHASE[p]);
      forever #(LINK_PERIOD_NS / 2.0) tx_clk[p] = ~tx_clk[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  hau dut (
    .clk_core             (clk_core),
    .eng_cmd_valid        (eng_cmd_valid),
    .eng_cmd_ready        (eng_cmd_ready),
    .eng_cmd_write        (eng_cmd_write),
    .eng_cmd_context      (eng_cmd_context),
    .eng_cmd_id           (eng_cmd_id),
    .eng_cmd_address      (eng_cmd_address),
    .eng_cmd_lines        (eng_cmd_lines),
    .eng_rsm_valid        (eng_rsm_valid),
    .eng_rsm_ready        (eng_rsm_ready),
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
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .test_clk             (test_clk),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .rst_core_n           (rst_core_n),
    .rx_clk_0             (rx_clk[0]),
    .rx_rst_n_0           (rx_rst_n[0]),
    .rx_data_0            (rx_data[0]),
    .rx_valid_0           (rx_valid[0]),
    .rx_start_0           (rx_start[0]),
    .tx_clk_0             (tx_clk[0]),
    .tx_rst_n_0           (tx_rst_n[0]),
    .tx_fwd_clk_0         (tx_fwd_clk[0]),
    .tx_data_0            (tx_data[0]),
    .tx_valid_0           (tx_valid[0]),
    .tx_start_0           (tx_start[0]),
    .rx_clk_1             (rx_clk[1]),
    .rx_rst_n_1           (rx_rst_n[1]),
    .rx_data_1            (rx_data[1]),
    .rx_valid_1           (rx_valid[1]),
    .rx_start_1           (rx_start[1]),
    .tx_clk_1             (tx_clk[1]),
    .tx_rst_n_1           (tx_rst_n[1]),
    .tx_fwd_clk_1         (tx_fwd_clk[1]),
    .tx_data_1            (tx_data[1]),
    .tx_valid_1           (tx_valid[1]),
    .tx_start_1           (tx_start[1]),
    .rx_clk_2             (rx_clk[2]),
    .rx_rst_n_2           (rx_rst_n[2]),
    .rx_data_2            (rx_data[2]),
    .rx_valid_2           (rx_valid[2]),
    .rx_start_2           (rx_start[2]),
    .tx_clk_2             (tx_clk[2]),
    .tx_rst_n_2           (tx_rst_n[2]),
    .tx_fwd_clk_2         (tx_fwd_clk[2]),
    .tx_data_2            (tx_data[2]),
    .tx_valid_2           (tx_valid[2]),
    .tx_start_2           (tx_start[2]),
    .rx_clk_3             (rx_clk[3]),
    .rx_rst_n_3           (rx_rst_n[3]),
    .rx_data_3            (rx_data[3]),
    .rx_valid_3           (rx_valid[3]),
    .rx_start_3           (rx_start[3]),
    .tx_clk_3             (tx_clk[3]),
    .tx_rst_n_3           (tx_rst_n[3]),
    .tx_fwd_clk_3         (tx_fwd_clk[3]),
    .tx_data_3            (tx_data[3]),
    .tx_valid_3           (tx_valid[3]),
    .tx_start_3           (tx_start[3])
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Top ports, then each partition's control outputs toward the top
  localparam int SIGNALS = 10 + 9 * PORTS;

  string       names  [SIGNALS];
  logic [77:0] values [SIGNALS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port_names
    initial begin
      names[10 + 9 * p + 0] = $sformatf("u_port%0d.lreq_ready", p);
      names[10 + 9 * p + 1] = $sformatf("u_port%0d.rsp_chunk_valid", p);
      names[10 + 9 * p + 2] = $sformatf("u_port%0d.rsp_commit_valid", p);
      names[10 + 9 * p + 3] = $sformatf("u_port%0d.wdp_req_valid", p);
      names[10 + 9 * p + 4] = $sformatf("u_port%0d.lnk_up", p);
      names[10 + 9 * p + 5] = $sformatf("u_port%0d.lnk_retry_grant", p);
      names[10 + 9 * p + 6] = $sformatf("u_port%0d.lnk_crc_error", p);
      names[10 + 9 * p + 7] = $sformatf("u_port%0d.lnk_replay", p);
      names[10 + 9 * p + 8] = $sformatf("u_port%0d.lnk_credits", p);
    end
  end

  initial begin
    names[0] = "eng_cmd_ready";
    names[1] = "eng_rsm_ready";
    names[2] = "eng_wdp_req_valid";
    names[3] = "eng_rdr_valid";
    names[4] = "eng_rdr_kind";
    names[5] = "eng_rdr_last";
    names[6] = "reg_ack";
    names[7] = "tx_valid";
    names[8] = "tx_start";
    names[9] = "scan_out";
  end

  always_comb begin
    values[0] = eng_cmd_ready;
    values[1] = eng_rsm_ready;
    values[2] = eng_wdp_req_valid;
    values[3] = eng_rdr_valid;
    values[4] = eng_rdr_kind;
    values[5] = eng_rdr_last;
    values[6] = reg_ack;
    values[7] = tx_valid;
    values[8] = tx_start;
    values[9] = scan_out;
    values[10 + 0] = dut.u_port0.lreq_ready;
    values[10 + 1] = dut.u_port0.rsp_chunk_valid;
    values[10 + 2] = dut.u_port0.rsp_commit_valid;
    values[10 + 3] = dut.u_port0.wdp_req_valid;
    values[10 + 4] = dut.u_port0.lnk_up;
    values[10 + 5] = dut.u_port0.lnk_retry_grant;
    values[10 + 6] = dut.u_port0.lnk_crc_error;
    values[10 + 7] = dut.u_port0.lnk_replay;
    values[10 + 8] = dut.u_port0.lnk_credits;
    values[19 + 0] = dut.u_port1.lreq_ready;
    values[19 + 1] = dut.u_port1.rsp_chunk_valid;
    values[19 + 2] = dut.u_port1.rsp_commit_valid;
    values[19 + 3] = dut.u_port1.wdp_req_valid;
    values[19 + 4] = dut.u_port1.lnk_up;
    values[19 + 5] = dut.u_port1.lnk_retry_grant;
    values[19 + 6] = dut.u_port1.lnk_crc_error;
    values[19 + 7] = dut.u_port1.lnk_replay;
    values[19 + 8] = dut.u_port1.lnk_credits;
    values[28 + 0] = dut.u_port2.lreq_ready;
    values[28 + 1] = dut.u_port2.rsp_chunk_valid;
    values[28 + 2] = dut.u_port2.rsp_commit_valid;
    values[28 + 3] = dut.u_port2.wdp_req_valid;
    values[28 + 4] = dut.u_port2.lnk_up;
    values[28 + 5] = dut.u_port2.lnk_retry_grant;
    values[28 + 6] = dut.u_port2.lnk_crc_error;
    values[28 + 7] = dut.u_port2.lnk_replay;
    values[28 + 8] = dut.u_port2.lnk_credits;
    values[37 + 0] = dut.u_port3.lreq_ready;
    values[37 + 1] = dut.u_port3.rsp_chunk_valid;
    values[37 + 2] = dut.u_port3.rsp_commit_valid;
    values[37 + 3] = dut.u_port3.wdp_req_valid;
    values[37 + 4] = dut.u_port3.lnk_up;
    values[37 + 5] = dut.u_port3.lnk_retry_grant;
    values[37 + 6] = dut.u_port3.lnk_crc_error;
    values[37 + 7] = dut.u_port3.lnk_replay;
    values[37 + 8] = dut.u_port3.lnk_credits;
  end

  // ---------------------------------------------------------------------------
  // Reset and check
  // ---------------------------------------------------------------------------

  // +check_before_reset starts the check at time zero, and +x_input=NAME
  // drives that input unknown once reset is released. Either must fail.
  // Cycles count from the release, so those read in reset are negative.
  int    unknown_cycles [SIGNALS];
  int    first_unknown  [SIGNALS];
  int    checked;
  bit    check_before_reset;
  string x_input;

  task automatic sample(int cycle);
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown_cycles[i] == 0) begin
          first_unknown[i] = cycle;
        end
        unknown_cycles[i]++;
      end
    end
    checked++;
  endtask

  task automatic drive_unknown(string name);
    case (name)
      "eng_cmd_valid": eng_cmd_valid = 1'bx;
      "eng_rsm_valid": eng_rsm_valid = 1'bx;
      "reg_req":       reg_req       = 1'bx;
      default:         $fatal(1, "no input %s to drive unknown", name);
    endcase
  endtask

  initial begin
    check_before_reset = $test$plusargs("check_before_reset");
    x_input = "";
    void'($value$plusargs("x_input=%s", x_input));
    checked = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = 0;
    end

    // Reset of every domain together, then release
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (check_before_reset) begin
        sample(cycle - RESET_CYCLES);
      end
    end
    rst_core_n = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;
    if (x_input != "") begin
      drive_unknown(x_input);
    end

    // Values are read on the falling edge of clk_core, between the edges
    // that change them
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      sample(cycle);
    end

    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    $display("reset check: %0d cycles in reset, %0d cycles read%s%s", RESET_CYCLES, checked,
             check_before_reset ? ", from time zero" : "",
             x_input != "" ? {", ", x_input, " unknown"} : "");
    $display("%28s %15s %14s", "output", "unknown_cycles", "first_unknown");
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("%28s %15d %14d", names[i], unknown_cycles[i], first_unknown[i]);
        failed++;
      end else begin
        $display("%28s %15d %14s", names[i], 0, "-");
      end
    end
    if (failed != 0 || checked < CHECK_CYCLES) begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown", failed, SIGNALS);
    end else begin
      $display("RESET X PASS: %0d control outputs known for %0d core cycles", SIGNALS, checked);
    end
    $finish;
  endtask

endmodule
