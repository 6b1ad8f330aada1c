// Scrubber ports without function, for building the testbench alone

module its_scrubber (
  input logic clk,
  input logic rst_n,
  input logic reg_clk,
  input logic reg_rst_n,
  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input logic m_axi_arready,
  input logic [3:0] m_axi_rid,
  input logic [127:0] m_axi_rdata,
  input logic [1:0] m_axi_rresp,
  input logic m_axi_rlast,
  input logic m_axi_rvalid,
  output logic m_axi_rready,
  input logic ntc_valid,
  output logic ntc_ready,
  input logic [47:0] ntc_data,
  output logic vrd_valid,
  output logic [63:0] vrd_data,
  output logic key_req,
  input logic key_valid,
  input logic [2:0] key_addr,
  input logic [31:0] key_data,
  input logic reg_req,
  input logic reg_we,
  input logic [9:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  input logic tck,
  input logic tms,
  input logic tdi,
  output logic tdo,
  input logic trst_n,
  input logic scan_en,
  input logic test_mode,
  input logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready = 1'b0;
  assign ntc_ready = 1'b0;
  assign vrd_valid = 1'b0;
  assign vrd_data = '0;
  assign key_req = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign reg_err = 1'b0;
  assign tdo = 1'b0;
  assign scan_out = '0;

endmodule
