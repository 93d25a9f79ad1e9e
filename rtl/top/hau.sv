// ----------------------------------------------------------------------------
// hau.sv  Ankobra-HAU top level
// ----------------------------------------------------------------------------

module hau (
  // Engine side, north edge
  input  logic         clk_core,
  input  logic         eng_cmd_valid,
  output logic         eng_cmd_ready,
  input  logic         eng_cmd_write,
  input  logic [4:0]   eng_cmd_context,
  input  logic [7:0]   eng_cmd_id,
  input  logic [40:0]  eng_cmd_address,
  input  logic [1:0]   eng_cmd_lines,
  input  logic         eng_rsm_valid,
  output logic         eng_rsm_ready,
  input  logic [4:0]   eng_rsm_context,
  output logic         eng_wdp_req_valid,
  input  logic         eng_wdp_req_ready,
  output logic [7:0]   eng_wdp_req_slot,
  output logic [4:0]   eng_wdp_req_context,
  output logic [7:0]   eng_wdp_req_id,
  output logic [1:0]   eng_wdp_req_fragment,
  input  logic         eng_wdp_data_valid,
  input  logic [255:0] eng_wdp_data,
  output logic         eng_rdr_valid,
  input  logic         eng_rdr_ready,
  output logic [1:0]   eng_rdr_kind,
  output logic [4:0]   eng_rdr_context,
  output logic [7:0]   eng_rdr_id,
  output logic [1:0]   eng_rdr_fragment,
  output logic         eng_rdr_last,
  output logic [255:0] eng_rdr_data,

  // Register port and test, west edge
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [77:0]  scan_in,
  output logic [77:0]  scan_out,
  input  logic         rst_core_n,

  // Link port 0
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [63:0]  rx_data_0,
  input  logic         rx_valid_0,
  input  logic         rx_start_0,
  input  logic         tx_clk_0,
  input  logic         tx_rst_n_0,
  output logic         tx_fwd_clk_0,
  output logic [63:0]  tx_data_0,
  output logic         tx_valid_0,
  output logic         tx_start_0,

  // Link port 1
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [63:0]  rx_data_1,
  input  logic         rx_valid_1,
  input  logic         rx_start_1,
  input  logic         tx_clk_1,
  input  logic         tx_rst_n_1,
  output logic         tx_fwd_clk_1,
  output logic [63:0]  tx_data_1,
  output logic         tx_valid_1,
  output logic         tx_start_1,

  // Link port 2
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [63:0]  rx_data_2,
  input  logic         rx_valid_2,
  input  logic         rx_start_2,
  input  logic         tx_clk_2,
  input  logic         tx_rst_n_2,
  output logic         tx_fwd_clk_2,
  output logic [63:0]  tx_data_2,
  output logic         tx_valid_2,
  output logic         tx_start_2,

  // Link port 3
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [63:0]  rx_data_3,
  input  logic         rx_valid_3,
  input  logic         rx_start_3,
  input  logic         tx_clk_3,
  input  logic         tx_rst_n_3,
  output logic         tx_fwd_clk_3,
  output logic [63:0]  tx_data_3,
  output logic         tx_valid_3,
  output logic         tx_start_3
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int UNITS = 9;

  logic                clk;
  logic [3:0]          partition_reset;
  logic [UNITS-1:0]    unit_reset;

  // Line requests
  logic [3:0]          lreq_valid;
  logic [3:0]          lreq_ready;
  logic [3:0][7:0]     lreq_slot;
  logic [3:0]          lreq_write;
  logic [3:0][4:0]     lreq_context;
  logic [3:0][7:0]     lreq_id;
  logic [3:0][1:0]     lreq_fragment;
  logic [3:0][40:0]    lreq_address;

  // Responses
  logic [3:0]          chunk_valid;
  logic [3:0][7:0]     chunk_slot;
  logic [3:0][2:0]     chunk_index;
  logic [3:0][127:0]   chunk_data;
  logic [3:0][7:0]     check_slot;
  logic [3:0]          chunk_accept;
  logic [3:0]          commit_valid;
  logic [3:0][7:0]     commit_slot;
  logic [3:0][1:0]     commit_status;
  logic [3:0]          retry_accepted;
  logic [1:0]          fault_valid;

  // Pulls
  logic [3:0]          wdp_req_valid;
  logic [3:0]          wdp_req_ready;
  logic [3:0][7:0]     wdp_req_slot;
  logic [3:0][4:0]     wdp_req_context;
  logic [3:0][7:0]     wdp_req_id;
  logic [3:0][1:0]     wdp_req_fragment;
  logic [3:0]          wdp_data_valid;
  logic [255:0]        wdp_data;

  // Link status
  logic [3:0]          link_up;
  logic [3:0]          retry_grant;
  logic [3:0]          crc_error;
  logic [3:0]          replay;
  logic [3:0][7:0]     request_credits;
  logic [3:0][7:0]     retry_credits;

  // Split and allocation
  logic [8:0]          free_slots;
  logic                line_valid;
  logic                line_take;
  logic [40:0]         line_address;
  logic [4:0]          line_context;
  logic [7:0]          line_id;
  logic [1:0]          line_fragment;
  logic                line_last;
  logic                line_write;
  logic [1:0]          line_port;
  logic                resume_valid;
  logic [4:0]          resume_context;
  logic                resume_counted;
  logic [255:0]        free_vector;
  logic                reserve_valid;
  logic [7:0]          reserve_slot;
  logic [3:0]          issue_room;
  logic                append_room;
  logic                alloc_valid;
  logic [7:0]          alloc_slot;
  logic [40:0]         alloc_address;
  logic [4:0]          alloc_context;
  logic [7:0]          alloc_id;
  logic [1:0]          alloc_fragment;
  logic                alloc_write;
  logic [1:0]          alloc_port;
  logic                alloc_chain_empty;
  logic                alloc_bypass;
  logic                alloc_held;

  // Issue
  logic [3:0]          walk_room;
  logic                walk_push;
  logic [1:0]          walk_push_port;
  logic                retry_credit;
  logic                retry_pick_valid;
  logic [7:0]          retry_pick_slot;
  logic                retry_take;
  logic                depart_valid;
  logic [7:0]          depart_slot;
  logic                depart_sent;
  logic                depart_retry;
  logic                sender_read_valid;
  logic [7:0]          sender_read_slot;
  logic                sender_read_grant;

  // Park and walker
  logic [31:0]         parked;
  logic                walk_active;
  logic                walk_requeue;
  logic [4:0]          walk_context;
  logic                walk_head_valid;
  logic [7:0]          walk_head_slot;
  logic                walk_read;
  logic [7:0]          walk_slot;
  logic                walk_read_grant;
  logic                walk_result_valid;
  logic                walk_result_last;
  logic [7:0]          walk_result_next;

  // Delivery
  logic [255:0]        ready_vector;
  logic [255:0]        early_vector;
  logic                take_valid;
  logic [7:0]          take_slot;
  logic                take_notice;
  logic                notice_block;
  logic                follow_valid;
  logic [7:0]          follow_slot;
  logic                restore_valid;
  logic [7:0]          restore_slot;
  logic                free_valid;
  logic [7:0]          free_slot;
  logic                head_set_valid;
  logic [7:0]          head_set_slot;
  logic                notice_valid;
  logic [4:0]          notice_context;
  logic [1:0]          deliver_busy;
  logic [1:0][4:0]     deliver_busy_context;
  logic                chain_read;
  logic [7:0]          chain_slot;
  logic                chain_resolve;
  logic [4:0]          chain_context;
  logic                line_done;

  // Memories
  logic [1:0]          tag_write_enable;
  logic [6:0]          tag_write_address;
  logic [63:0]         tag_write_data;
  logic [1:0]          tag_read_enable;
  logic [6:0]          tag_read_address;
  logic [1:0][63:0]    tag_read_data;
  logic [59:0]         tag_data;
  logic                bank_read_valid;
  logic [1:0]          bank_read_pair;
  logic [7:0]          bank_read_slot;
  logic [3:0]          bank_pair_free;
  logic [2:0][7:0]     bank_candidate_slot;
  logic [2:0]          bank_candidate_pending;
  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [7:0][7:0]     bank_address;
  logic [7:0][127:0]   bank_write_data;
  logic [7:0][127:0]   bank_read_data;
  logic                link_enable;
  logic                link_write;
  logic [7:0]          link_address;
  logic [7:0]          link_write_data;
  logic [7:0]          link_read_data;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  hau_clock_reset #(
    .UNITS (UNITS)
  ) u_clock_reset (
    .clk_core        (clk_core),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .clk             (clk),
    .partition_reset (partition_reset),
    .unit_reset      (unit_reset)
  );

  // Chains 0 to 13 are stitched through the top's own flops after placement.
  assign scan_out[13:0] = '0;

  // ---------------------------------------------------------------------------
  // Command split
  // ---------------------------------------------------------------------------

  hau_cmd_split u_cmd_split (
    .clk             (clk),
    .reset           (unit_reset[0]),
    .scan_en         (scan_en),
    .eng_cmd_valid   (eng_cmd_valid),
    .eng_cmd_ready   (eng_cmd_ready),
    .eng_cmd_write   (eng_cmd_write),
    .eng_cmd_context (eng_cmd_context),
    .eng_cmd_id      (eng_cmd_id),
    .eng_cmd_address (eng_cmd_address),
    .eng_cmd_lines   (eng_cmd_lines),
    .eng_rsm_valid   (eng_rsm_valid),
    .eng_rsm_ready   (eng_rsm_ready),
    .eng_rsm_context (eng_rsm_context),
    .free_slots      (free_slots),
    .line_valid      (line_valid),
    .line_take       (line_take),
    .line_address    (line_address),
    .line_context    (line_context),
    .line_id         (line_id),
    .line_fragment   (line_fragment),
    .line_last       (line_last),
    .line_write      (line_write),
    .line_port       (line_port),
    .resume_valid    (resume_valid),
    .resume_context  (resume_context)
  );

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  hau_line_alloc u_line_alloc (
    .clk               (clk),
    .reset             (unit_reset[1]),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_take         (line_take),
    .line_address      (line_address),
    .line_context      (line_context),
    .line_id           (line_id),
    .line_fragment     (line_fragment),
    .line_last         (line_last),
    .line_write        (line_write),
    .line_port         (line_port),
    .free_vector       (free_vector),
    .reserve_valid     (reserve_valid),
    .reserve_slot      (reserve_slot),
    .release_valid     (free_valid),
    .free_slots        (free_slots),
    .issue_room        (issue_room),
    .append_room       (append_room),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_address     (alloc_address),
    .alloc_context     (alloc_context),
    .alloc_id          (alloc_id),
    .alloc_fragment    (alloc_fragment),
    .alloc_write       (alloc_write),
    .alloc_port        (alloc_port),
    .tag_write_enable  (tag_write_enable),
    .tag_write_address (tag_write_address),
    .tag_write_data    (tag_write_data)
  );

  // ---------------------------------------------------------------------------
  // Context chains
  // ---------------------------------------------------------------------------

  hau_chain u_chain (
    .clk               (clk),
    .reset             (unit_reset[2]),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_context     (alloc_context),
    .alloc_chain_empty (alloc_chain_empty),
    .append_room       (append_room),
    .deliver_read      (chain_read),
    .deliver_slot      (chain_slot),
    .deliver_resolve   (chain_resolve),
    .deliver_context   (chain_context),
    .head_set_valid    (head_set_valid),
    .head_set_slot     (head_set_slot),
    .walk_context      (walk_context),
    .walk_head_valid   (walk_head_valid),
    .walk_head_slot    (walk_head_slot),
    .walk_read         (walk_read),
    .walk_slot         (walk_slot),
    .walk_read_grant   (walk_read_grant),
    .walk_result_valid (walk_result_valid),
    .walk_result_last  (walk_result_last),
    .walk_result_next  (walk_result_next),
    .link_enable       (link_enable),
    .link_write        (link_write),
    .link_address      (link_address),
    .link_write_data   (link_write_data),
    .link_read_data    (link_read_data)
  );

  // ---------------------------------------------------------------------------
  // Line states, retry queue and walker
  // ---------------------------------------------------------------------------

  hau_line_track u_line_track (
    .clk                  (clk),
    .reset                (unit_reset[3]),
    .scan_en              (scan_en),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_context        (alloc_context),
    .alloc_port           (alloc_port),
    .alloc_write          (alloc_write),
    .alloc_chain_empty    (alloc_chain_empty),
    .alloc_bypass         (alloc_bypass),
    .alloc_held           (alloc_held),
    .reserve_valid        (reserve_valid),
    .reserve_slot         (reserve_slot),
    .free_vector          (free_vector),
    .depart_valid         (depart_valid),
    .depart_slot          (depart_slot),
    .depart_sent          (depart_sent),
    .depart_retry         (depart_retry),
    .commit_valid         (commit_valid),
    .commit_slot          (commit_slot),
    .commit_status        (commit_status),
    .retry_accepted       (retry_accepted),
    .fault_valid          (fault_valid),
    .chunk_slot           (check_slot),
    .chunk_accept         (chunk_accept),
    .retry_credit         (retry_credit),
    .retry_pick_valid     (retry_pick_valid),
    .retry_pick_slot      (retry_pick_slot),
    .retry_take           (retry_take),
    .ready_vector         (ready_vector),
    .early_vector         (early_vector),
    .take_valid           (take_valid),
    .take_slot            (take_slot),
    .take_notice          (take_notice),
    .notice_block         (notice_block),
    .follow_valid         (follow_valid),
    .follow_slot          (follow_slot),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .head_valid           (head_set_valid),
    .head_slot            (head_set_slot),
    .restore_valid        (restore_valid),
    .restore_slot         (restore_slot),
    .deliver_busy         (deliver_busy),
    .deliver_busy_context (deliver_busy_context),
    .resume_valid         (resume_valid),
    .resume_context       (resume_context),
    .resume_counted       (resume_counted),
    .walk_context         (walk_context),
    .walk_head_valid      (walk_head_valid),
    .walk_head_slot       (walk_head_slot),
    .walk_read            (walk_read),
    .walk_slot            (walk_slot),
    .walk_read_grant      (walk_read_grant),
    .walk_result_valid    (walk_result_valid),
    .walk_result_last     (walk_result_last),
    .walk_result_next     (walk_result_next),
    .walk_room            (walk_room),
    .walk_push            (walk_push),
    .walk_push_port       (walk_push_port),
    .parked               (parked),
    .walk_active          (walk_active),
    .walk_requeue         (walk_requeue)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  hau_issue u_issue (
    .clk              (clk),
    .reset            (unit_reset[4]),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_port       (alloc_port),
    .alloc_write      (alloc_write),
    .alloc_context    (alloc_context),
    .alloc_id         (alloc_id),
    .alloc_fragment   (alloc_fragment),
    .alloc_address    (alloc_address),
    .alloc_held       (alloc_held),
    .alloc_bypass     (alloc_bypass),
    .issue_room       (issue_room),
    .walk_push        (walk_push),
    .walk_push_slot   (walk_slot),
    .walk_push_port   (walk_push_port),
    .walk_room        (walk_room),
    .retry_pick_valid (retry_pick_valid),
    .retry_pick_slot  (retry_pick_slot),
    .retry_take       (retry_take),
    .retry_credit     (retry_credit),
    .retry_grant      (retry_grant),
    .retry_credits    (retry_credits),
    .tag_read_valid   (sender_read_valid),
    .tag_read_slot    (sender_read_slot),
    .tag_read_grant   (sender_read_grant),
    .tag_read_data    (tag_data),
    .parked           (parked),
    .walk_requeue     (walk_requeue),
    .walk_context     (walk_context),
    .depart_valid     (depart_valid),
    .depart_slot      (depart_slot),
    .depart_sent      (depart_sent),
    .depart_retry     (depart_retry),
    .lreq_valid       (lreq_valid),
    .lreq_ready       (lreq_ready),
    .lreq_slot        (lreq_slot),
    .lreq_write       (lreq_write),
    .lreq_context     (lreq_context),
    .lreq_id          (lreq_id),
    .lreq_fragment    (lreq_fragment),
    .lreq_address     (lreq_address)
  );

  // ---------------------------------------------------------------------------
  // Write-data pull
  // ---------------------------------------------------------------------------

  hau_wdata_pull u_wdata_pull (
    .clk                  (clk),
    .reset                (unit_reset[5]),
    .scan_en              (scan_en),
    .wdp_req_valid        (wdp_req_valid),
    .wdp_req_ready        (wdp_req_ready),
    .wdp_req_slot         (wdp_req_slot),
    .wdp_req_context      (wdp_req_context),
    .wdp_req_id           (wdp_req_id),
    .wdp_req_fragment     (wdp_req_fragment),
    .wdp_data_valid       (wdp_data_valid),
    .wdp_data             (wdp_data),
    .eng_wdp_req_valid    (eng_wdp_req_valid),
    .eng_wdp_req_ready    (eng_wdp_req_ready),
    .eng_wdp_req_slot     (eng_wdp_req_slot),
    .eng_wdp_req_context  (eng_wdp_req_context),
    .eng_wdp_req_id       (eng_wdp_req_id),
    .eng_wdp_req_fragment (eng_wdp_req_fragment),
    .eng_wdp_data_valid   (eng_wdp_data_valid),
    .eng_wdp_data         (eng_wdp_data)
  );

  // ---------------------------------------------------------------------------
  // Response crossbar
  // ---------------------------------------------------------------------------

  hau_resp_xbar u_resp_xbar (
    .clk               (clk),
    .reset             (unit_reset[6]),
    .scan_en           (scan_en),
    .chunk_valid       (chunk_valid),
    .chunk_slot        (chunk_slot),
    .chunk_index       (chunk_index),
    .chunk_data        (chunk_data),
    .check_slot        (check_slot),
    .check_accept      (chunk_accept),
    .pair_free         (bank_pair_free),
    .candidate_slot    (bank_candidate_slot),
    .candidate_pending (bank_candidate_pending),
    .read_valid        (bank_read_valid),
    .read_pair         (bank_read_pair),
    .read_slot         (bank_read_slot),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data)
  );

  // ---------------------------------------------------------------------------
  // Delivery
  // ---------------------------------------------------------------------------

  hau_deliver u_deliver (
    .clk                    (clk),
    .reset                  (unit_reset[7]),
    .scan_en                (scan_en),
    .ready_vector           (ready_vector),
    .early_vector           (early_vector),
    .take_valid             (take_valid),
    .take_slot              (take_slot),
    .take_notice            (take_notice),
    .notice_block           (notice_block),
    .follow_valid           (follow_valid),
    .follow_slot            (follow_slot),
    .restore_valid          (restore_valid),
    .restore_slot           (restore_slot),
    .free_valid             (free_valid),
    .free_slot              (free_slot),
    .walk_active            (walk_active),
    .walk_context           (walk_context),
    .notice_valid           (notice_valid),
    .notice_context         (notice_context),
    .busy                   (deliver_busy),
    .busy_context           (deliver_busy_context),
    .chain_read             (chain_read),
    .chain_slot             (chain_slot),
    .chain_resolve          (chain_resolve),
    .chain_context          (chain_context),
    .sender_read_valid      (sender_read_valid),
    .sender_read_slot       (sender_read_slot),
    .sender_read_grant      (sender_read_grant),
    .tag_read_enable        (tag_read_enable),
    .tag_read_address       (tag_read_address),
    .tag_read_data          (tag_read_data),
    .tag_data               (tag_data),
    .bank_read_valid        (bank_read_valid),
    .bank_read_pair         (bank_read_pair),
    .bank_read_slot         (bank_read_slot),
    .bank_pair_free         (bank_pair_free),
    .bank_candidate_slot    (bank_candidate_slot),
    .bank_candidate_pending (bank_candidate_pending),
    .bank_read_data         (bank_read_data),
    .eng_rdr_valid          (eng_rdr_valid),
    .eng_rdr_ready          (eng_rdr_ready),
    .eng_rdr_kind           (eng_rdr_kind),
    .eng_rdr_context        (eng_rdr_context),
    .eng_rdr_id             (eng_rdr_id),
    .eng_rdr_fragment       (eng_rdr_fragment),
    .eng_rdr_last           (eng_rdr_last),
    .eng_rdr_data           (eng_rdr_data),
    .line_done              (line_done)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  hau_regs u_regs (
    .clk             (clk),
    .reset           (unit_reset[8]),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .link_up         (link_up),
    .free_slots      (free_slots),
    .parked          (parked),
    .request_credits (request_credits),
    .retry_credits   (retry_credits),
    .line_done       (line_done),
    .retry_accepted  (retry_accepted),
    .fault_accepted  (fault_valid),
    .resume_counted  (resume_counted),
    .crc_error       (crc_error),
    .replay          (replay)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Tag table, slot bit 7 selects the half
  for (genvar m = 0; m < 2; m++) begin : g_tag
    hau_tag_ram u_tag_ram (
      .clk           (clk),
      .write_enable  (tag_write_enable[m]),
      .write_address (tag_write_address),
      .write_data    (tag_write_data),
      .read_enable   (tag_read_enable[m]),
      .read_address  (tag_read_address),
      .read_data     (tag_read_data[m])
    );
  end

  // Response buffer, chunk k of slot s in row s of bank k
  for (genvar k = 0; k < 8; k++) begin : g_bank
    hau_sram_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (bank_write_data[k]),
      .read_data  (bank_read_data[k])
    );
  end

  hau_link_ram u_link_ram (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // ---------------------------------------------------------------------------
  // Link ports
  // ---------------------------------------------------------------------------

  hau_port u_port0 (
    .clk_core          (clk),
    .core_rst          (partition_reset[0]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:14]),
    .scan_out          (scan_out[29:14]),
    .lreq_valid        (lreq_valid[0]),
    .lreq_ready        (lreq_ready[0]),
    .lreq_slot         (lreq_slot[0]),
    .lreq_write        (lreq_write[0]),
    .lreq_context      (lreq_context[0]),
    .lreq_id           (lreq_id[0]),
    .lreq_fragment     (lreq_fragment[0]),
    .lreq_address      (lreq_address[0]),
    .rsp_chunk_valid   (chunk_valid[0]),
    .rsp_chunk_slot    (chunk_slot[0]),
    .rsp_chunk_index   (chunk_index[0]),
    .rsp_chunk_data    (chunk_data[0]),
    .rsp_commit_valid  (commit_valid[0]),
    .rsp_commit_slot   (commit_slot[0]),
    .rsp_commit_status (commit_status[0]),
    .wdp_req_valid     (wdp_req_valid[0]),
    .wdp_req_ready     (wdp_req_ready[0]),
    .wdp_req_slot      (wdp_req_slot[0]),
    .wdp_req_context   (wdp_req_context[0]),
    .wdp_req_id        (wdp_req_id[0]),
    .wdp_req_fragment  (wdp_req_fragment[0]),
    .wdp_data_valid    (wdp_data_valid[0]),
    .wdp_data          (wdp_data),
    .lnk_up            (link_up[0]),
    .lnk_retry_grant   (retry_grant[0]),
    .lnk_crc_error     (crc_error[0]),
    .lnk_replay        (replay[0]),
    .lnk_credits       (request_credits[0]),
    .rx_clk            (rx_clk_0),
    .rx_rst_n          (rx_rst_n_0),
    .rx_data           (rx_data_0),
    .rx_valid          (rx_valid_0),
    .rx_start          (rx_start_0),
    .tx_clk            (tx_clk_0),
    .tx_rst_n          (tx_rst_n_0),
    .tx_fwd_clk        (tx_fwd_clk_0),
    .tx_data           (tx_data_0),
    .tx_valid          (tx_valid_0),
    .tx_start          (tx_start_0)
  );

  hau_port u_port1 (
    .clk_core          (clk),
    .core_rst          (partition_reset[1]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[45:30]),
    .scan_out          (scan_out[45:30]),
    .lreq_valid        (lreq_valid[1]),
    .lreq_ready        (lreq_ready[1]),
    .lreq_slot         (lreq_slot[1]),
    .lreq_write        (lreq_write[1]),
    .lreq_context      (lreq_context[1]),
    .lreq_id           (lreq_id[1]),
    .lreq_fragment     (lreq_fragment[1]),
    .lreq_address      (lreq_address[1]),
    .rsp_chunk_valid   (chunk_valid[1]),
    .rsp_chunk_slot    (chunk_slot[1]),
    .rsp_chunk_index   (chunk_index[1]),
    .rsp_chunk_data    (chunk_data[1]),
    .rsp_commit_valid  (commit_valid[1]),
    .rsp_commit_slot   (commit_slot[1]),
    .rsp_commit_status (commit_status[1]),
    .wdp_req_valid     (wdp_req_valid[1]),
    .wdp_req_ready     (wdp_req_ready[1]),
    .wdp_req_slot      (wdp_req_slot[1]),
    .wdp_req_context   (wdp_req_context[1]),
    .wdp_req_id        (wdp_req_id[1]),
    .wdp_req_fragment  (wdp_req_fragment[1]),
    .wdp_data_valid    (wdp_data_valid[1]),
    .wdp_data          (wdp_data),
    .lnk_up            (link_up[1]),
    .lnk_retry_grant   (retry_grant[1]),
    .lnk_crc_error     (crc_error[1]),
    .lnk_replay        (replay[1]),
    .lnk_credits       (request_credits[1]),
    .rx_clk            (rx_clk_1),
    .rx_rst_n          (rx_rst_n_1),
    .rx_data           (rx_data_1),
    .rx_valid          (rx_valid_1),
    .rx_start          (rx_start_1),
    .tx_clk            (tx_clk_1),
    .tx_rst_n          (tx_rst_n_1),
    .tx_fwd_clk        (tx_fwd_clk_1),
    .tx_data           (tx_data_1),
    .tx_valid          (tx_valid_1),
    .tx_start          (tx_start_1)
  );

  hau_port u_port2 (
    .clk_core          (clk),
    .core_rst          (partition_reset[2]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[61:46]),
    .scan_out          (scan_out[61:46]),
    .lreq_valid        (lreq_valid[2]),
    .lreq_ready        (lreq_ready[2]),
    .lreq_slot         (lreq_slot[2]),
    .lreq_write        (lreq_write[2]),
    .lreq_context      (lreq_context[2]),
    .lreq_id           (lreq_id[2]),
    .lreq_fragment     (lreq_fragment[2]),
    .lreq_address      (lreq_address[2]),
    .rsp_chunk_valid   (chunk_valid[2]),
    .rsp_chunk_slot    (chunk_slot[2]),
    .rsp_chunk_index   (chunk_index[2]),
    .rsp_chunk_data    (chunk_data[2]),
    .rsp_commit_valid  (commit_valid[2]),
    .rsp_commit_slot   (commit_slot[2]),
    .rsp_commit_status (commit_status[2]),
    .wdp_req_valid     (wdp_req_valid[2]),
    .wdp_req_ready     (wdp_req_ready[2]),
    .wdp_req_slot      (wdp_req_slot[2]),
    .wdp_req_context   (wdp_req_context[2]),
    .wdp_req_id        (wdp_req_id[2]),
    .wdp_req_fragment  (wdp_req_fragment[2]),
    .wdp_data_valid    (wdp_data_valid[2]),
    .wdp_data          (wdp_data),
    .lnk_up            (link_up[2]),
    .lnk_retry_grant   (retry_grant[2]),
    .lnk_crc_error     (crc_error[2]),
    .lnk_replay        (replay[2]),
    .lnk_credits       (request_credits[2]),
    .rx_clk            (rx_clk_2),
    .rx_rst_n          (rx_rst_n_2),
    .rx_data           (rx_data_2),
    .rx_valid          (rx_valid_2),
    .rx_start          (rx_start_2),
    .tx_clk            (tx_clk_2),
    .tx_rst_n          (tx_rst_n_2),
    .tx_fwd_clk        (tx_fwd_clk_2),
    .tx_data           (tx_data_2),
    .tx_valid          (tx_valid_2),
    .tx_start          (tx_start_2)
  );

  hau_port u_port3 (
    .clk_core          (clk),
    .core_rst          (partition_reset[3]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[77:62]),
    .scan_out          (scan_out[77:62]),
    .lreq_valid        (lreq_valid[3]),
    .lreq_ready        (lreq_ready[3]),
    .lreq_slot         (lreq_slot[3]),
    .lreq_write        (lreq_write[3]),
    .lreq_context      (lreq_context[3]),
    .lreq_id           (lreq_id[3]),
    .lreq_fragment     (lreq_fragment[3]),
    .lreq_address      (lreq_address[3]),
    .rsp_chunk_valid   (chunk_valid[3]),
    .rsp_chunk_slot    (chunk_slot[3]),
    .rsp_chunk_index   (chunk_index[3]),
    .rsp_chunk_data    (chunk_data[3]),
    .rsp_commit_valid  (commit_valid[3]),
    .rsp_commit_slot   (commit_slot[3]),
    .rsp_commit_status (commit_status[3]),
    .wdp_req_valid     (wdp_req_valid[3]),
    .wdp_req_ready     (wdp_req_ready[3]),
    .wdp_req_slot      (wdp_req_slot[3]),
    .wdp_req_context   (wdp_req_context[3]),
    .wdp_req_id        (wdp_req_id[3]),
    .wdp_req_fragment  (wdp_req_fragment[3]),
    .wdp_data_valid    (wdp_data_valid[3]),
    .wdp_data          (wdp_data),
    .lnk_up            (link_up[3]),
    .lnk_retry_grant   (retry_grant[3]),
    .lnk_crc_error     (crc_error[3]),
    .lnk_replay        (replay[3]),
    .lnk_credits       (request_credits[3]),
    .rx_clk            (rx_clk_3),
    .rx_rst_n          (rx_rst_n_3),
    .rx_data           (rx_data_3),
    .rx_valid          (rx_valid_3),
    .rx_start          (rx_start_3),
    .tx_clk            (tx_clk_3),
    .tx_rst_n          (tx_rst_n_3),
    .tx_fwd_clk        (tx_fwd_clk_3),
    .tx_data           (tx_data_3),
    .tx_valid          (tx_valid_3),
    .tx_start          (tx_start_3)
  );
endmodule
