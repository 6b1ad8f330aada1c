// Two-port SRAM, 256 x 32

module its_sram_2p_256x32
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] read_data,
  input  bist_req_t bist,
  input  logic bist_sel,
  output logic [31:0] bist_data
);

  logic bist_write;
  logic bist_read;
  logic [31:0] macro_dout;
  logic read_pending;
  logic [31:0] read_register;

  // port A writes and port B reads, in BIST too
  assign bist_write = bist.men & bist.wen & bist_sel;
  assign bist_read = bist.men & bist.ren & bist_sel;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist.en),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist.addr[7:0]),
    .A_BIST_DIN(bist.din[31:0]),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_addr),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist.en),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist.addr[7:0]),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b1}})
  );

  // mark the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable | bist_read;
    end
  end

  // register the port B output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else if (read_pending) begin
      read_register <= macro_dout;
    end
  end

  assign read_data = read_register;
  assign bist_data = read_register;

  // check the kit's access rules
  a_bist_strobe: assert property (@(posedge clk) disable iff (!rst_n)
    (bist.men & bist_sel) |-> (bist.wen | bist.ren));
  a_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist.en) |-> !(write_enable | read_enable | bist_write | bist_read)
      && !$past(write_enable | read_enable | bist_write | bist_read));
  a_bist_only: assert property (@(posedge clk) disable iff (!rst_n)
    bist.en |-> !(write_enable | read_enable));

endmodule
