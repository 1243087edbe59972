`timescale 1ns / 1ps

// Every port of the slice, for the bench top and the bench class
interface llme_ports;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic taker_valid;
  logic [127:0] taker_data;
  logic taker_ready;
  logic quote_valid;
  logic [127:0] quote_data;
  logic quote_ready;
  logic lpr_valid;
  logic [63:0] lpr_data;
  logic lpr_ready;
  logic fill_valid;
  logic [127:0] fill_data;
  logic fill_ready;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic rpt_ready;
  logic vt_valid;
  logic [63:0] vt_time;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  event drive;
endinterface
