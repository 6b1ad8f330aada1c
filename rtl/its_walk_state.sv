// Walk state

module its_walk_state
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic bist_active,
  input  logic access_soon,

  input  logic write_valid,
  input  logic [WALK_W-1:0] write_entry,
  input  logic [1:0] write_beat,
  input  logic [127:0] write_data,

  input  logic read_valid,
  output logic read_ready,
  input  logic [WALK_W-1:0] read_entry,
  input  logic [2:0] read_child,
  output logic read_done,
  output logic [COUNTER_W-1:0] read_counter,

  input  bist_req_t bist,
  input  logic [6:0] bist_sel,
  output logic [6:0][63:0] bist_data
);

  localparam int BANKS = 7;

  logic gate_enable_q;
  logic gate_enable_next;
  logic gated_clk;

  logic [BANKS-1:0] read_mask;
  logic [BANKS-1:0] write_mask;
  logic [BANKS-1:0] hold_mask;
  logic read_fire;
  logic displaced;
  logic write_direct;

  logic hold_valid_q;
  logic [WALK_W-1:0] hold_entry_q;
  logic [1:0] hold_beat_q;
  logic [127:0] hold_data_q;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][WALK_W-1:0] bank_addr;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [64*BANKS-1:0] row_data;

  logic [2:0] read_stage_q;
  logic [2:0] child_stage1_q;
  logic [2:0] child_stage2_q;
  logic [COUNTER_W-1:0] counter_q;

  // find the macros of a counter and of a beat
  function automatic logic [BANKS-1:0] counter_banks(input logic [2:0] child);
    logic [BANKS-1:0] mask;
    mask = '0;
    mask[(COUNTER_W * child) / 64] = 1'b1;
    mask[(COUNTER_W * child + COUNTER_W - 1) / 64] = 1'b1;
    return mask;
  endfunction

  function automatic logic [BANKS-1:0] beat_banks(input logic [1:0] beat);
    logic [BANKS-1:0] mask;
    mask = '0;
    if (beat == 2'd3) begin
      mask[6] = 1'b1;
    end else begin
      mask[2 * beat] = 1'b1;
      mask[2 * beat + 1] = 1'b1;
    end
    return mask;
  endfunction

  assign read_mask = counter_banks(read_child);
  assign write_mask = beat_banks(write_beat);
  assign hold_mask = beat_banks(hold_beat_q);

  // A parent read wins over a new copy beat, which then waits a cycle in the
  // holding register. The held beat always writes in the next cycle: a read that
  // would hit its macros waits instead, and the next beat writes other macros.
  assign read_ready = ~(hold_valid_q & |(read_mask & hold_mask));
  assign read_fire = read_valid & read_ready;
  assign displaced = write_valid & read_fire & |(read_mask & write_mask);
  assign write_direct = write_valid & ~displaced;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= displaced;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (displaced) begin
      hold_entry_q <= write_entry;
      hold_beat_q <= write_beat;
      hold_data_q <= write_data;
    end
  end

  // steer the read, the held beat and the new beat to their macros
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      if (read_fire & read_mask[k]) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b0;
        bank_addr[k] = read_entry;
        bank_write_data[k] = write_data[64 * (k % 2) +: 64];
      end else if (hold_valid_q & hold_mask[k]) begin
        bank_enable[k] = 1'b1;
        bank_write[k] = 1'b1;
        bank_addr[k] = hold_entry_q;
        bank_write_data[k] = hold_data_q[64 * (k % 2) +: 64];
      end else begin
        bank_enable[k] = write_direct & write_mask[k];
        bank_write[k] = 1'b1;
        bank_addr[k] = write_entry;
        bank_write_data[k] = write_data[64 * (k % 2) +: 64];
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    its_sram_1p_256x64 u_ram (
      .clk(gated_clk),
      .rst_n(rst_n),
      .enable(bank_enable[k]),
      .write(bank_write[k]),
      .addr(bank_addr[k]),
      .write_data(bank_write_data[k]),
      .read_data(bank_read_data[k]),
      .bist(bist),
      .bist_sel(bist_sel[k]),
      .bist_data(bist_data[k])
    );
  end

  // pick the counter out of the registered macro outputs
  assign row_data = bank_read_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= 3'b000;
    end else begin
      read_stage_q <= {read_stage_q[1:0], read_fire};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_fire) begin
      child_stage1_q <= read_child;
    end
    if (read_stage_q[0]) begin
      child_stage2_q <= child_stage1_q;
    end
    if (read_stage_q[1]) begin
      counter_q <= row_data[COUNTER_W * child_stage2_q +: COUNTER_W];
    end
  end

  assign read_done = read_stage_q[2];
  assign read_counter = counter_q;

  // Compute the gate enable a cycle ahead, because the gate sits near the clock
  // root. Keep the clock running one cycle past every access so that the
  // wrappers' read registers and this unit's stages settle, and through the
  // whole memory BIST, so that the macros see the quiet edges around BIST_EN.
  assign gate_enable_next = access_soon | read_valid | write_valid | displaced
                          | hold_valid_q | (|read_stage_q) | bist_active;

  // Run the clock during reset, so that the wrappers' checks have a sample
  // from before the first access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= gate_enable_next;
    end
  end

  its_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable_q),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // check that no counter copy is ever lost
  a_no_write_dropped: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid & hold_valid_q & |(write_mask & hold_mask)));
  a_hold_drains: assert property (@(posedge clk) disable iff (!rst_n)
    hold_valid_q |-> !(read_fire & |(read_mask & hold_mask)));
  a_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    (read_valid | write_valid | hold_valid_q | (|read_stage_q)) |-> gate_enable_q);

endmodule
