// Error log

module its_error_log
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic init,
  output logic init_busy,
  input  logic bist_active,

  input  logic log_write,
  input  logic [63:0] log_data,

  input  logic read_request,
  input  logic [5:0] read_slot,
  output logic read_valid,
  output logic [63:0] read_data,

  output logic [6:0] log_count,
  output logic [5:0] log_next,

  input  bist_req_t bist,
  input  logic bist_sel,
  output logic [63:0] bist_data
);

  logic [6:0] count_q;
  logic [5:0] next_q;
  logic clearing_q;
  logic [5:0] clear_slot_q;
  logic read_pending_q;
  logic [5:0] read_slot_q;
  logic [1:0] read_stage_q;
  logic blank_q;

  logic record;
  logic clear;
  logic read;
  logic blank;

  logic ram_enable;
  logic ram_write;
  logic [5:0] ram_addr;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // The log is cleared at the end of memory BIST, so a record that arrives while
  // BIST runs is dropped and a read meanwhile returns zero without a macro access.
  assign record = log_write & ~bist_active;
  assign clear = clearing_q & ~bist_active & ~record;
  assign read = read_pending_q & ~bist_active & ~record & ~clearing_q;
  assign blank = read_pending_q & bist_active;

  // share the port: records first, then the clearing sweep, then reads
  assign ram_enable = record | clear | read;
  assign ram_write = record | clear;
  assign ram_addr = record ? next_q : (clear ? clear_slot_q : read_slot_q);
  assign ram_write_data = record ? log_data : 64'd0;

  its_sram_1p_64x64 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .write_data(ram_write_data),
    .read_data(ram_read_data),
    .bist(bist),
    .bist_sel(bist_sel),
    .bist_data(bist_data)
  );

  // advance the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 7'd0;
      next_q <= 6'd0;
    end else if (init) begin
      count_q <= 7'd0;
      next_q <= 6'd0;
    end else if (record) begin
      next_q <= next_q + 6'd1;
      if (count_q != 7'd64) begin
        count_q <= count_q + 7'd1;
      end
    end
  end

  // Clear from the top slot down, so that the sweep stops where records that
  // came in meanwhile begin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      clear_slot_q <= 6'd0;
    end else if (init) begin
      clearing_q <= 1'b1;
      clear_slot_q <= 6'd63;
    end else if (clearing_q && clear_slot_q < next_q) begin
      clearing_q <= 1'b0;
    end else if (clear) begin
      clear_slot_q <= clear_slot_q - 6'd1;
      if (clear_slot_q == 6'd0) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // hold a register read until the port is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else if (read_request) begin
      read_pending_q <= 1'b1;
    end else if (read | blank) begin
      read_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_slot_q <= read_slot;
    end
  end

  // return the registered macro output two cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= 2'b00;
      blank_q <= 1'b0;
    end else begin
      read_stage_q <= {read_stage_q[0], read | blank};
      if (read | blank) begin
        blank_q <= blank;
      end
    end
  end

  assign read_valid = read_stage_q[1];
  assign read_data = blank_q ? 64'd0 : ram_read_data;
  assign init_busy = init | clearing_q;
  assign log_count = count_q;
  assign log_next = next_q;

  // check that a read request never overtakes the one before it
  a_one_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_request |-> !read_pending_q);
  a_no_record_at_init: assert property (@(posedge clk) disable iff (!rst_n)
    init |-> !log_write);

endmodule
