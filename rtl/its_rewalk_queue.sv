// Rewalk queue

module its_rewalk_queue
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init,
  input  logic bist_hold,
  input  logic stale_push_valid,
  input  node_id_t stale_push_node,
  input  logic notice_push_valid,
  input  node_id_t notice_push_node,
  output logic head_valid,
  output node_id_t head_node,
  input  logic pop,
  input  bist_req_t bist,
  input  logic bist_sel,
  output logic [31:0] bist_data
);

  localparam int STAGE_DEPTH = 8;
  localparam int NODE_W = 26;
  localparam logic [9:0] CAPACITY = 10'd512;
  localparam logic [3:0] STAGE_FULL = 4'd8;

  node_id_t stage_node [STAGE_DEPTH];
  node_id_t stage_next [STAGE_DEPTH];
  logic [3:0] stage_count;
  logic [3:0] stage_count_next;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] stored_count;
  logic [9:0] total_count;
  logic read_issued;
  logic read_landing;
  logic read_busy;
  logic head_present;
  node_id_t head_register;
  logic read_issue;
  logic bypass;
  logic write_issue;
  logic stage_pop;
  logic take_stale;
  logic take_notice;
  logic [9:0] total_after_stale;
  logic [3:0] stage_after_stale;
  logic ram_enable;
  logic ram_write;
  logic [8:0] ram_addr;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  // count everything the queue holds
  assign read_busy = read_issued | read_landing;
  assign total_count = stored_count + {6'd0, stage_count} + {9'd0, head_present} + {9'd0, read_busy};

  // accept pushes while below capacity, verdict first
  assign take_stale = stale_push_valid & (total_count < CAPACITY) & (stage_count < STAGE_FULL);
  assign total_after_stale = total_count + {9'd0, take_stale};
  assign stage_after_stale = stage_count + {3'd0, take_stale};
  assign take_notice = notice_push_valid & (total_after_stale < CAPACITY) & (stage_after_stale < STAGE_FULL);

  // choose the port use: refill the head first, else drain the stage
  assign read_issue = ~bist_hold & ~head_present & ~read_busy & (stored_count != 10'd0);
  assign bypass = ~head_present & ~read_busy & (stored_count == 10'd0) & (stage_count != 4'd0);
  assign write_issue = ~bist_hold & ~read_issue & ~bypass & (stage_count != 4'd0);
  assign stage_pop = bypass | write_issue;

  // shift the stage and append accepted pushes
  always_comb begin
    for (int k = 0; k < STAGE_DEPTH; k++) begin
      stage_next[k] = stage_node[k];
    end
    stage_count_next = stage_count;
    if (stage_pop) begin
      for (int k = 0; k < STAGE_DEPTH - 1; k++) begin
        stage_next[k] = stage_node[k + 1];
      end
      stage_count_next = stage_count - 4'd1;
    end
    if (take_stale) begin
      stage_next[stage_count_next[2:0]] = stale_push_node;
      stage_count_next = stage_count_next + 4'd1;
    end
    if (take_notice) begin
      stage_next[stage_count_next[2:0]] = notice_push_node;
      stage_count_next = stage_count_next + 4'd1;
    end
  end

  // hold the staged pushes
  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGE_DEPTH; k++) begin
      stage_node[k] <= stage_next[k];
    end
  end

  // track stage, pointers and reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      head_present <= 1'b0;
    end else if (init) begin
      stage_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      head_present <= 1'b0;
    end else begin
      stage_count <= stage_count_next;
      read_issued <= read_issue;
      read_landing <= read_issued;
      if (write_issue) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (write_issue & ~read_issue) begin
        stored_count <= stored_count + 10'd1;
      end else if (read_issue & ~write_issue) begin
        stored_count <= stored_count - 10'd1;
      end
      if (read_landing | bypass) begin
        head_present <= 1'b1;
      end else if (pop) begin
        head_present <= 1'b0;
      end
    end
  end

  // load the head from the macro or straight from the stage
  always_ff @(posedge clk) begin
    if (read_landing) begin
      head_register <= ram_read_data[NODE_W-1:0];
    end else if (bypass) begin
      head_register <= stage_node[0];
    end
  end

  assign head_valid = head_present;
  assign head_node = head_register;

  // drive the macro
  assign ram_enable = read_issue | write_issue;
  assign ram_write = write_issue;
  assign ram_addr = write_issue ? write_pointer : read_pointer;
  assign ram_write_data = {{(32 - NODE_W){1'b0}}, stage_node[0]};

  its_sram_1p_512x32 u_ram (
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

  // check the pop side
  a_pop_head: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_present);

endmodule
