{
 "top": "hau",
 "files": [
  "rtl/common/hau_pkg.sv",
  "rtl/common/hau_clock_gate.sv",
  "rtl/common/hau_clock_inv.sv",
  "rtl/common/hau_clock_mux.sv",
  "rtl/common/hau_link_ram.sv",
  "rtl/common/hau_reset_sync.sv",
  "rtl/common/hau_sram_bank.sv",
  "rtl/common/hau_sync.sv",
  "rtl/common/hau_tag_ram.sv",
  "rtl/port/hau_crc32.sv",
  "rtl/port/hau_port.sv",
  "rtl/port/hau_reset_bridge.sv",
  "rtl/port/hau_rx_capture.sv",
  "rtl/port/hau_rx_decode.sv",
  "rtl/port/hau_rx_fifo.sv",
  "rtl/port/hau_tx_build.sv",
  "rtl/port/hau_tx_fifo.sv",
  "rtl/port/hau_tx_launch.sv",
  "rtl/port/hau_tx_link.sv",
  "rtl/top/hau.sv",
  "rtl/top/hau_chain.sv",
  "rtl/top/hau_clock_reset.sv",
  "rtl/top/hau_cmd_split.sv",
  "rtl/top/hau_deliver.sv",
  "rtl/top/hau_issue.sv",
  "rtl/top/hau_line_alloc.sv",
  "rtl/top/hau_line_track.sv",
  "rtl/top/hau_regs.sv",
  "rtl/top/hau_resp_xbar.sv",
  "rtl/top/hau_slot_pick.sv",
  "rtl/top/hau_slot_table.sv",
  "rtl/top/hau_wdata_pull.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "rx_clk_0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk_1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk_2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk_3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk_0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk_1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk_2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk_3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "test_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst_n_3",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hau_tb",
  "files": [
   "tb/hau_tb_pkg.sv",
   "tb/hau_ref_model.sv",
   "tb/hau_tb_if.sv",
   "tb/hau_test.sv",
   "tb/hau_host_link.sv",
   "tb/hau_engine_model.sv",
   "tb/hau_tb.sv"
  ],
  "inc": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=link_errors",
   "+test=resets",
   "+test=review_a",
   "+test=review_b",
   "+test=cases_a",
   "+test=cases_b",
   "+test=notice_order",
   "+test=park_ready_low",
   "+test=refault",
   "+test=fault_burst"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/hau_ref_model.sv",
 "macros": [
  "hau_port",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hau/settings.tcl",
  "sdc": [
   "constraints/hau_func.sdc",
   "constraints/hau_shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
