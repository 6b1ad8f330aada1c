// Node buffer

module its_node_buffer
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic write_enable,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [1:0] write_beat,
  input  logic [127:0] write_data,

  input  logic read_enable,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic [1:0] read_beat,
  output logic [127:0] read_data,

  input  bist_req_t bist,
  input  logic [3:0] bist_sel,
  output logic [3:0][31:0] bist_data
);

  logic [7:0] write_row;
  logic [7:0] read_row;

  // place slot s, beat b at row 4s + b
  assign write_row = {write_slot, write_beat};
  assign read_row = {read_slot, read_beat};

  // split each beat over the four macros, 32 bits apiece
  for (genvar k = 0; k < 4; k++) begin : g_bank
    its_sram_2p_256x32 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(write_enable),
      .write_addr(write_row),
      .write_data(write_data[32 * k +: 32]),
      .read_enable(read_enable),
      .read_addr(read_row),
      .read_data(read_data[32 * k +: 32]),
      .bist(bist),
      .bist_sel(bist_sel[k]),
      .bist_data(bist_data[k])
    );
  end

  // The macro has no bypass, so a row must never be read in the cycle it is written.
  a_no_read_during_write: assert property (@(posedge clk) disable iff (!rst_n)
    (write_enable & read_enable) |-> (write_row != read_row));

endmodule
