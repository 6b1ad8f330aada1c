// Single-port SRAM, 64 x 64

module its_sram_1p_64x64
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  bist_req_t bist,
  input  logic bist_sel,
  output logic [63:0] bist_data
);

  logic macro_men;
  logic macro_wen;
  logic macro_ren;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [63:0] macro_dout;
  logic read_pending;
  logic [63:0] read_register;

  // strobe the macro only in access cycles
  assign macro_men = enable;
  assign macro_wen = enable & write;
  assign macro_ren = enable & ~write;
  assign bist_men = bist.men & bist_sel;
  assign bist_wen = bist.wen & bist_sel;
  assign bist_ren = bist.ren & bist_sel;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(macro_wen),
    .A_REN(macro_ren),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist.en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist.addr[5:0]),
    .A_BIST_DIN(bist.din[63:0]),
    .A_BIST_BM({64{1'b1}})
  );

  // mark the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ren | (bist_men & bist_ren);
    end
  end

  // register the macro output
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
    bist_men |-> (bist_wen | bist_ren));
  a_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist.en) |-> !(macro_men | bist_men) && !$past(macro_men | bist_men));
  a_bist_only: assert property (@(posedge clk) disable iff (!rst_n)
    bist.en |-> !macro_men);

endmodule
