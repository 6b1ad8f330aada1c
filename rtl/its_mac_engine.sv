// Keccak MAC engine

module its_mac_engine
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic clear,
  input  logic load_soon,
  input  logic load_valid,
  input  logic [1:0] load_beat,
  input  logic [127:0] load_data,
  input  logic [255:0] key,
  input  logic [63:0] node_addr,
  input  logic [55:0] parent_counter,
  output logic busy,
  output logic finishing,
  output logic done,
  output logic match
);

  localparam int LAST_ROUND = 23;

  // rho offsets by lane, lane index x + 5y
  localparam int ROTATION [25] = '{
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14
  };

  // message byte m sits at state bits 8m+7:8m
  localparam int NODE_OFFSET = 8 * 47;
  localparam int BEAT_BITS = 128;
  localparam int LAST_BEAT_BITS = 64;
  localparam int HEAD_BITS = NODE_OFFSET + BEAT_BITS;
  localparam int TAIL_OFFSET = NODE_OFFSET + BEAT_BITS * 3 + LAST_BEAT_BITS;

  logic [3:1] expect_beat;
  logic loading;
  logic rounds_active;
  logic done_cycle;
  logic [4:0] round;
  logic clock_enable;
  logic clock_enable_next;
  logic first_pending;
  logic gated_clk;

  logic take_first;
  logic [3:1] take_beat;
  logic last_round;

  logic [1599:0] state;
  logic [24:0][63:0] lanes;
  logic [63:0] tag;
  logic tag_equal;
  logic [HEAD_BITS - 1:0] first_head;
  logic [1599:TAIL_OFFSET] first_tail;
  logic [1599:0] round_bits;

  logic [4:0][63:0] column;
  logic [4:0][63:0] column_mix;
  logic [24:0][63:0] mixed;
  logic [24:0][63:0] permuted;
  logic [24:0][63:0] round_out;
  logic [63:0] round_constant;

  // gate the engine clock
  its_clock_gate u_root_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Take beat 0 on the registered load_soon, so that the select of nearly
  // every state bit comes from a flop and not from the late load bus. Later
  // beats come in order, so load_beat is only checked below.
  assign take_first = first_pending;

  for (genvar b = 1; b < 4; b++) begin : g_take
    assign take_beat[b] = load_valid && expect_beat[b];
  end

  assign loading = expect_beat != 3'b000;
  assign last_round = rounds_active && round == 5'(LAST_ROUND);

  // Sequence the phases one-hot (loading, rounds, done), so that every select
  // of the state comes straight from a flop.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_beat <= 3'b000;
      rounds_active <= 1'b0;
      done_cycle <= 1'b0;
      round <= 5'd0;
      tag_equal <= 1'b0;
    end else begin
      if (take_first) begin
        expect_beat <= 3'b001;
      end else if (take_beat[1] || take_beat[2] || take_beat[3]) begin
        expect_beat <= {expect_beat[2:1], 1'b0};
      end
      if (take_beat[3]) begin
        rounds_active <= 1'b1;
      end else if (last_round) begin
        rounds_active <= 1'b0;
      end
      done_cycle <= last_round;
      if (take_beat[3]) begin
        round <= 5'd0;
      end else if (rounds_active) begin
        round <= round + 5'd1;
      end
      if (clear) begin
        tag_equal <= 1'b0;
      end else if (last_round) begin
        tag_equal <= round_out[0] == tag;
      end
    end
  end

  // Compute the enable a cycle ahead, because the gate sits near the clock root
  // and sees its clock early. These flops run on the free clock.
  assign clock_enable_next = load_soon || take_first || loading || rounds_active || clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      clock_enable <= clock_enable_next;
      first_pending <= load_soon;
    end
  end

  // place key, address, parent counter, beat 0 and padding
  assign first_head = {load_data, parent_counter, node_addr, key};

  always_comb begin
    first_tail = '0;
    first_tail[8 * 103 +: 8] = 8'h06;
    first_tail[8 * 135 +: 8] = 8'h80;
  end

  assign lanes = state;

  // theta
  for (genvar x = 0; x < 5; x++) begin : g_column
    assign column[x] = lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20];
    assign column_mix[x] = column[(x + 4) % 5] ^ {column[(x + 1) % 5][62:0], column[(x + 1) % 5][63]};
  end

  // rho, pi and chi
  for (genvar i = 0; i < 25; i++) begin : g_lane
    localparam int X = i % 5;
    localparam int Y = i / 5;
    localparam int TARGET = Y + 5 * ((2 * X + 3 * Y) % 5);
    localparam int SHIFT = ROTATION[i];

    assign mixed[i] = lanes[i] ^ column_mix[X];

    if (SHIFT == 0) begin : g_straight
      assign permuted[TARGET] = mixed[i];
    end else begin : g_rotate
      assign permuted[TARGET] = {mixed[i][63 - SHIFT:0], mixed[i][63:64 - SHIFT]};
    end

    if (i == 0) begin : g_iota
      assign round_out[i] = permuted[i] ^ (~permuted[(X + 1) % 5 + 5 * Y] & permuted[(X + 2) % 5 + 5 * Y]) ^ round_constant;
    end else begin : g_chi
      assign round_out[i] = permuted[i] ^ (~permuted[(X + 1) % 5 + 5 * Y] & permuted[(X + 2) % 5 + 5 * Y]);
    end
  end

  // iota
  always_comb begin
    unique case (round)
      5'd0: round_constant = 64'h0000000000000001;
      5'd1: round_constant = 64'h0000000000008082;
      5'd2: round_constant = 64'h800000000000808A;
      5'd3: round_constant = 64'h8000000080008000;
      5'd4: round_constant = 64'h000000000000808B;
      5'd5: round_constant = 64'h0000000080000001;
      5'd6: round_constant = 64'h8000000080008081;
      5'd7: round_constant = 64'h8000000000008009;
      5'd8: round_constant = 64'h000000000000008A;
      5'd9: round_constant = 64'h0000000000000088;
      5'd10: round_constant = 64'h0000000080008009;
      5'd11: round_constant = 64'h000000008000000A;
      5'd12: round_constant = 64'h000000008000808B;
      5'd13: round_constant = 64'h800000000000008B;
      5'd14: round_constant = 64'h8000000000008089;
      5'd15: round_constant = 64'h8000000000008003;
      5'd16: round_constant = 64'h8000000000008002;
      5'd17: round_constant = 64'h8000000000000080;
      5'd18: round_constant = 64'h000000000000800A;
      5'd19: round_constant = 64'h800000008000000A;
      5'd20: round_constant = 64'h8000000080008081;
      5'd21: round_constant = 64'h8000000000008080;
      5'd22: round_constant = 64'h0000000080000001;
      5'd23: round_constant = 64'h8000000080008008;
      default: round_constant = 64'h0;
    endcase
  end

  assign round_bits = round_out;

  // State and tag need no reset, because done rises only after a full load.
  // Clear zeroes them before scan can shift them out, because the state holds
  // the key from beat 0 on and the permutation can be run backwards. The phase
  // flops run on, so that a load in progress still ends as the dispatch expects.
  // Load key, address, parent counter, beat 0 and padding on beat 0, and
  // advance them in the rounds.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      state[HEAD_BITS - 1:0] <= '0;
      state[1599:TAIL_OFFSET] <= '0;
    end else if (take_first) begin
      state[HEAD_BITS - 1:0] <= first_head;
      state[1599:TAIL_OFFSET] <= first_tail;
    end else if (rounds_active) begin
      state[HEAD_BITS - 1:0] <= round_bits[HEAD_BITS - 1:0];
      state[1599:TAIL_OFFSET] <= round_bits[1599:TAIL_OFFSET];
    end
  end

  // Write the bytes of beats 1 to 3 with the late load select as the last mux
  // in front of the flops but for the early clear, and clear them on beat 0, so
  // that each node starts from a zero state.
  for (genvar b = 1; b < 4; b++) begin : g_beat
    localparam int LOW = NODE_OFFSET + BEAT_BITS * b;
    localparam int BITS = b == 3 ? LAST_BEAT_BITS : BEAT_BITS;

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        state[LOW +: BITS] <= '0;
      end else if (take_beat[b]) begin
        state[LOW +: BITS] <= load_data[BITS - 1:0];
      end else if (rounds_active) begin
        state[LOW +: BITS] <= round_bits[LOW +: BITS];
      end else if (take_first) begin
        state[LOW +: BITS] <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      tag <= '0;
    end else if (take_beat[3]) begin
      tag <= load_data[127:64];
    end
  end

  // report the result
  assign busy = loading || rounds_active || done_cycle;
  assign finishing = last_round;
  assign done = done_cycle;
  assign match = done && tag_equal;

  // Check the load protocol. The checks have no disable clause, so that rst_n
  // serves only as an asynchronous reset. The load path is idle in reset.
  first_beat_as_announced: assert property (@(posedge clk)
    first_pending == (load_valid && load_beat == 2'd0));

  first_beat_when_free: assert property (@(posedge clk)
    first_pending |-> !loading && !rounds_active);

  later_beats_in_order: assert property (@(posedge clk)
    load_valid && load_beat != 2'd0 |-> expect_beat[load_beat]);

  // Check that a clear edge behind the open gate leaves nothing of the key, and
  // that the state is zero when scan opens at the end of a clear.
  cleared_behind_open_gate: assert property (@(posedge clk)
    clear && clock_enable |=> state == '0 && tag == '0 && !tag_equal);

  zero_when_scan_opens: assert property (@(posedge clk)
    $rose(test_enable) && $past(clear) |-> state == '0 && tag == '0 && !tag_equal);

endmodule
