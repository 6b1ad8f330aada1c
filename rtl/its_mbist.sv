// Memory BIST controller

module its_mbist
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic trst_n_at_core,
  input  logic test_enable,
  input  logic bist_start_toggle,
  input  logic tables_busy,
  output logic [17:0] bist_status,
  output logic bist_hold,
  input  logic inflight_empty,
  input  logic reader_idle,
  output logic bist_active,
  output logic tables_init,
  output bist_req_t bist,
  output logic [14:0] bist_sel,
  input  logic [3:0][31:0] node_buffer_data,
  input  logic [6:0][63:0] walk_state_data,
  input  logic [1:0][31:0] epoch_data,
  input  logic [31:0] rewalk_data,
  input  logic [63:0] log_data
);

  typedef enum logic [3:0] {
    IDLE   = 4'd0,
    DRAIN  = 4'd1,
    QUIET  = 4'd2,
    ENABLE = 4'd3,
    RUN    = 4'd4,
    EXIT1  = 4'd5,
    EXIT2  = 4'd6,
    INIT   = 4'd7,
    FINISH = 4'd8
  } bist_state_t;

  logic start_sync;
  logic start_seen;
  logic start_request;
  logic start_deferred;
  logic [2:0] start_armed;
  logic start;
  logic abort;
  logic gate_enable;
  logic gated_clk;

  bist_state_t state;
  bist_state_t state_next;
  logic [2:0] element;
  logic phase;
  logic [8:0] address;
  logic descending;
  logic last_address;
  logic last_op;
  logic op_write;
  logic op_expect;
  logic select_256;
  logic select_64;
  logic bist_en_q;
  logic run_q;

  logic [1:0] compare_read;
  logic [1:0] compare_expect;
  logic [1:0] compare_256;
  logic [1:0] compare_64;
  logic [14:0] mismatch;
  logic [14:0] fail_mask;
  logic done_q;
  logic fail_q;
  logic active_q;
  logic tables_init_q;

  // detect a start request from the TAP
  its_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_start_toggle),
    .q(start_sync)
  );

  // Compare toggles only once the synchronizer holds real samples, because either
  // reset leaves it at 0 while the TAP toggle may stand at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 3'b000;
      start_seen <= 1'b0;
    end else begin
      start_armed <= trst_n_at_core ? {start_armed[1:0], 1'b1} : 3'b000;
      if (!start_deferred) begin
        start_seen <= start_sync;
      end
    end
  end

  // A start that comes while the tables initialise after a reset waits for the end of the initialisation,
  // because the initialisation writes the same macros that the test would take over.
  assign start_request = start_armed[2] & (start_sync != start_seen);
  assign start_deferred = start_request & tables_busy & (state == IDLE);
  assign start = start_request & ~start_deferred;
  assign abort = ~trst_n_at_core;

  // stop the controller clock while idle
  assign gate_enable = start | (state != IDLE);

  its_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // sequence entry, March C- and exit
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_op = (element == 3'd0) || (element == 3'd5) || phase;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abort) begin
          state_next = IDLE;
        end else if (inflight_empty && reader_idle) begin
          state_next = QUIET;
        end
      end
      QUIET: state_next = abort ? IDLE : ENABLE;
      ENABLE: state_next = abort ? EXIT1 : RUN;
      RUN: begin
        if (abort || (element == 3'd5 && last_address)) begin
          state_next = EXIT1;
        end
      end
      EXIT1: state_next = EXIT2;
      EXIT2: state_next = INIT;
      INIT: state_next = FINISH;
      default: state_next = IDLE;
    endcase
  end

  // The hold stays up for a cycle after the table initialisation pulse, so that it
  // overlaps the busy flags that the pulse raises a cycle later.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en_q <= 1'b0;
      run_q <= 1'b0;
      active_q <= 1'b0;
      tables_init_q <= 1'b0;
    end else begin
      state <= state_next;
      bist_en_q <= (state_next == ENABLE) || (state_next == RUN) || (state_next == EXIT1);
      run_q <= (state_next == RUN);
      active_q <= (state_next != IDLE);
      tables_init_q <= (state_next == INIT);
    end
  end

  // walk the addresses: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
    end else if (state_next != RUN) begin
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
    end else if (state == RUN) begin
      if (!last_op) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // decode the operation on the bus
  assign op_write = (element == 3'd0) || phase;
  assign op_expect = ~element[0] & (element[2] | element[1]);
  assign select_256 = ~address[8];
  assign select_64 = ~|address[8:6];

  assign bist.en = bist_en_q;
  assign bist.men = run_q;
  assign bist.wen = run_q & op_write;
  assign bist.ren = run_q & ~op_write;
  assign bist.addr = address;
  assign bist.din = {64{element[0]}};

  // bits 0-3 node buffer, 4-10 walk state, 11-12 epoch tracker, 13 rewalk queue, 14 error log
  assign bist_sel = {select_64, 3'b111, {11{select_256}}};

  // follow each read to its registered data two cycles later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= 2'b00;
      compare_expect <= 2'b00;
      compare_256 <= 2'b00;
      compare_64 <= 2'b00;
    end else begin
      compare_read <= {compare_read[0], run_q & ~op_write};
      compare_expect <= {compare_expect[0], op_expect};
      compare_256 <= {compare_256[0], select_256};
      compare_64 <= {compare_64[0], select_64};
    end
  end

  // compare every selected macro against the expected background
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = compare_256[1] &
        (compare_expect[1] ? ~&node_buffer_data[m] : |node_buffer_data[m]);
    end
    for (int m = 0; m < 7; m++) begin
      mismatch[4 + m] = compare_256[1] &
        (compare_expect[1] ? ~&walk_state_data[m] : |walk_state_data[m]);
    end
    for (int m = 0; m < 2; m++) begin
      mismatch[11 + m] = compare_expect[1] ? ~&epoch_data[m] : |epoch_data[m];
    end
    mismatch[13] = compare_expect[1] ? ~&rewalk_data : |rewalk_data;
    mismatch[14] = compare_64[1] & (compare_expect[1] ? ~&log_data : |log_data);
  end

  // Keep the result until the next start. TRST outlasts the exit sequence, so an
  // aborted run never reaches the done flag.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= 15'd0;
      fail_q <= 1'b0;
      done_q <= 1'b0;
    end else if (state == IDLE) begin
      if (start) begin
        fail_mask <= 15'd0;
        fail_q <= 1'b0;
        done_q <= 1'b0;
      end
    end else if (abort) begin
      fail_mask <= 15'd0;
      fail_q <= 1'b0;
    end else begin
      if (compare_read[1]) begin
        fail_mask <= fail_mask | mismatch;
        fail_q <= fail_q | (|mismatch);
      end
      if (state == FINISH) begin
        done_q <= 1'b1;
      end
    end
  end

  assign bist_status = {fail_mask, active_q, fail_q, done_q};
  assign bist_hold = active_q;
  assign bist_active = active_q;
  assign tables_init = tables_init_q;

endmodule
