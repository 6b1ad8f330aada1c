// AXI4 read manager

module its_axi_reader
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init,

  input  logic ar_request,
  input  logic [ADDR_W-1:0] ar_address,
  output logic ar_grant,

  output logic [3:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [3:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  output logic beat_valid,
  output logic [SLOT_W-1:0] beat_slot,
  output logic [1:0] beat_number,
  output logic [127:0] beat_data,
  output logic burst_done,
  output logic [SLOT_W-1:0] burst_slot,
  output logic [3:0] burst_error,

  input  logic accept_next_node,
  output logic idle
);

  typedef enum logic [1:0] {
    MODE_RECEIVE,
    MODE_PAD,
    MODE_DROP
  } mode_t;

  logic issue;
  logic arvalid_q;
  logic [ADDR_W-1:0] araddr_q;
  logic [SLOT_W:0] outstanding_q;

  mode_t mode_q;
  logic [1:0] expected_beat_q;
  logic handshake;
  logic take;
  logic pad;
  logic emit;
  logic last_wrong;

  logic r_valid_q;
  logic [1:0] r_beat_q;
  logic [127:0] r_data_q;
  logic [SLOT_W-1:0] slot_q;
  logic [1:0] error_resp_q;
  logic error_last_q;
  logic error_id_q;
  logic [1:0] beat_resp;
  logic [1:0] worst_resp;

  // hold the address channel in its output register
  assign ar_grant = ~arvalid_q;
  assign issue = ar_request & ar_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (issue) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      araddr_q <= ar_address;
    end
  end

  assign m_axi_arid = 4'd0;
  assign m_axi_araddr = araddr_q;
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arvalid = arvalid_q;

  // Take a node's first beat only when the load path has an engine for it, so
  // that no node that has arrived ever waits. Later beats are always taken.
  assign m_axi_rready = (mode_q == MODE_DROP)
                      | ((mode_q == MODE_RECEIVE) & ((expected_beat_q != 2'd0) | accept_next_node));

  assign handshake = m_axi_rvalid & m_axi_rready;
  assign take = handshake & (mode_q == MODE_RECEIVE);
  assign pad = mode_q == MODE_PAD;
  assign emit = take | pad;
  assign last_wrong = (expected_beat_q == 2'd3) ? ~m_axi_rlast : m_axi_rlast;

  // number the beats, pad a short burst and drop the tail of a long one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_RECEIVE;
      expected_beat_q <= 2'd0;
    end else begin
      unique case (mode_q)
        MODE_RECEIVE: begin
          if (take) begin
            expected_beat_q <= expected_beat_q + 2'd1;
            if (expected_beat_q == 2'd3) begin
              mode_q <= m_axi_rlast ? MODE_RECEIVE : MODE_DROP;
            end else if (m_axi_rlast) begin
              mode_q <= MODE_PAD;
            end
          end
        end
        MODE_PAD: begin
          expected_beat_q <= expected_beat_q + 2'd1;
          if (expected_beat_q == 2'd3) begin
            mode_q <= MODE_RECEIVE;
          end
        end
        MODE_DROP: begin
          if (handshake & m_axi_rlast) begin
            mode_q <= MODE_RECEIVE;
          end
        end
        default: begin
          mode_q <= MODE_RECEIVE;
        end
      endcase
    end
  end

  // capture the beat in the R input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_beat_q <= 2'd0;
    end else begin
      r_valid_q <= emit;
      if (emit) begin
        r_beat_q <= expected_beat_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      r_data_q <= pad ? '0 : m_axi_rdata;
    end
  end

  // collect the burst's errors beat by beat
  assign beat_resp = take ? m_axi_rresp : 2'd0;
  assign worst_resp = (expected_beat_q == 2'd0 || beat_resp > error_resp_q) ? beat_resp : error_resp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_resp_q <= 2'd0;
      error_last_q <= 1'b0;
      error_id_q <= 1'b0;
    end else if (emit) begin
      error_resp_q <= worst_resp;
      error_last_q <= (take & last_wrong) | (error_last_q & (expected_beat_q != 2'd0));
      error_id_q <= (take & (m_axi_rid != 4'd0)) | (error_id_q & (expected_beat_q != 2'd0));
    end
  end

  // count slots in arrival order, from 0 again when the in-flight table restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (init) begin
      slot_q <= '0;
    end else if (burst_done) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  assign beat_valid = r_valid_q;
  assign beat_slot = slot_q;
  assign beat_number = r_beat_q;
  assign beat_data = r_data_q;
  assign burst_done = r_valid_q & (r_beat_q == 2'd3);
  assign burst_slot = slot_q;
  assign burst_error = {error_id_q, error_last_q, error_resp_q};

  // count the reads outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (issue != burst_done) begin
      outstanding_q <= issue ? outstanding_q + 1'b1 : outstanding_q - 1'b1;
    end
  end

  assign idle = outstanding_q == '0;

  // check the burst bookkeeping
  a_no_data_unasked: assert property (@(posedge clk) disable iff (!rst_n)
    (take & (expected_beat_q == 2'd0)) |-> (outstanding_q != '0));
  a_idle_at_init: assert property (@(posedge clk) disable iff (!rst_n)
    init |-> idle && !r_valid_q && mode_q == MODE_RECEIVE && expected_beat_q == 2'd0);
  a_slots_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> (outstanding_q < (SLOT_W + 1)'(N_SLOTS)));

endmodule
