// ----------------------------------------------------------------------------
// hau_tb_if.sv  Clocks, resets and register port seen by the scenarios
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

interface hau_tb_if;

  logic        clk_core;
  logic        rst_core_n;
  logic        eng_cmd_ready;
  logic        eng_rsm_ready;
  logic [3:0]  rx_clk;
  logic [3:0]  rx_rst_n;
  logic [3:0]  tx_clk;
  logic [3:0]  tx_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        test_clk;
  logic        test_mode;

endinterface
