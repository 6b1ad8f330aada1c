// Register file

module its_regs
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic request,
  input  logic write,
  input  logic [9:0] address,
  input  logic [31:0] write_data,
  output logic response,
  output logic [31:0] read_data,
  output logic error,
  output logic run,
  output logic [15:0] rate,
  output logic [3:0][39:0] region_base,
  output logic [3:0][2:0] region_depth,
  output logic [3:0] region_enable,
  output logic root_write,
  output logic [1:0] root_write_region,
  output logic [3:0] root_write_word,
  output logic [31:0] root_write_data,
  output logic root_read,
  output logic [1:0] root_read_region,
  output logic [3:0] root_read_word,
  input  logic root_read_valid,
  input  logic [31:0] root_read_data,
  input  logic [3:0] root_loaded,
  output logic log_read_request,
  output logic [5:0] log_read_slot,
  input  logic log_read_valid,
  input  logic [63:0] log_read_data,
  input  logic [6:0] log_count,
  input  logic [5:0] log_next,
  input  logic key_loaded,
  input  logic pass_active,
  input  logic init_busy,
  input  logic bist_active,
  input  logic inflight_empty,
  input  logic pass_done,
  input  logic node_record,
  input  logic fail_record,
  input  logic stale_record,
  input  logic bus_error_record,
  input  logic notice_accepted,
  input  logic rewalk_started
);

  localparam int N_COUNTERS = 7;

  logic run_q;
  logic [15:0] rate_q;
  logic [3:0][39:6] base_q;
  logic [3:0][2:0] depth_q;
  logic [3:0] enable_q;
  logic [N_COUNTERS-1:0][31:0] counter;
  logic [N_COUNTERS-1:0] counter_event;
  logic [N_COUNTERS-1:0] event_q;
  logic event_any_q;
  logic counter_clk;
  logic [N_COUNTERS-1:0][31:0] counter_next;

  logic [1:0] region;
  logic is_base_low;
  logic is_base_high;
  logic is_config;
  logic is_root;
  logic is_log;
  logic listed;
  logic writable;
  logic [31:0] read_value;
  logic region_locked;
  logic root_locked;
  logic depth_bad;
  logic depth_change;
  logic write_refused;
  logic do_write;
  logic read_wait;
  logic response_q;
  logic [31:0] read_data_q;
  logic error_q;
  logic root_write_q;
  logic log_read_request_q;
  logic root_read_q;

  // decode the word address
  assign region = address[3:2];
  assign is_base_low = (address[9:4] == 6'h01) && (address[1:0] == 2'd0);
  assign is_base_high = (address[9:4] == 6'h01) && (address[1:0] == 2'd1);
  assign is_config = (address[9:4] == 6'h01) && (address[1:0] == 2'd2);
  assign is_root = (address[9:6] == 4'h1) && (address[3:0] < 4'd14);
  assign is_log = (address[9:7] == 3'b010);

  // select the read value
  always_comb begin
    read_value = 32'd0;
    listed = 1'b1;
    writable = 1'b0;
    if (address[9:4] == 6'h00) begin
      case (address[3:0])
        4'h0: read_value = SCRUBBER_ID;
        4'h1: read_value = {12'd0, 9'(N_WALK), 7'(N_SLOTS), 4'(N_ENGINES)};
        4'h2: begin
          read_value = {31'd0, run_q};
          writable = 1'b1;
        end
        4'h3: begin
          read_value = {16'd0, rate_q};
          writable = 1'b1;
        end
        4'h4: read_value = {23'd0, inflight_empty, bist_active, init_busy, pass_active, root_loaded, key_loaded};
        4'h5: read_value = counter[0];
        4'h6: read_value = counter[1];
        4'h7: read_value = counter[2];
        4'h8: read_value = counter[3];
        4'h9: read_value = counter[4];
        4'hA: read_value = counter[5];
        4'hB: read_value = counter[6];
        4'hC: read_value = {18'd0, log_next, 1'b0, log_count};
        default: listed = 1'b0;
      endcase
    end else if (is_base_low) begin
      read_value = {base_q[region][31:6], 6'd0};
      writable = 1'b1;
    end else if (is_base_high) begin
      read_value = {24'd0, base_q[region][39:32]};
      writable = 1'b1;
    end else if (is_config) begin
      read_value = {23'd0, enable_q[region], 5'd0, depth_q[region]};
      writable = 1'b1;
    end else if (is_root) begin
      writable = 1'b1;
    end else if (!is_log) begin
      listed = 1'b0;
    end
  end

  // apply the write rules
  assign region_locked = enable_q[region];
  assign root_locked = enable_q[address[5:4]] & root_loaded[address[5:4]];
  assign depth_bad = (write_data[2:0] == 3'd0);
  assign depth_change = (write_data[2:0] != depth_q[region]);

  always_comb begin
    write_refused = !listed || !writable;
    // refuse a base change while any node is in flight, because the load path
    // computes each node's address from the base when the node arrives
    if ((is_base_low || is_base_high) && (region_locked || !inflight_empty)) begin
      write_refused = 1'b1;
    end
    if (is_config && (region_locked ? depth_change : depth_bad)) begin
      write_refused = 1'b1;
    end
    if (is_root && root_locked) begin
      write_refused = 1'b1;
    end
  end

  assign do_write = request & write & ~write_refused;

  // hold the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      rate_q <= 16'd0;
      base_q <= '0;
      depth_q <= '0;
      enable_q <= 4'd0;
    end else begin
      if (do_write && address == REG_CONTROL) begin
        run_q <= write_data[0];
      end
      if (do_write && address == REG_RATE) begin
        rate_q <= write_data[15:0];
      end
      if (do_write && is_base_low) begin
        base_q[region][31:6] <= write_data[31:6];
      end
      if (do_write && is_base_high) begin
        base_q[region][39:32] <= write_data[7:0];
      end

      // a locked region takes only the clearing of its enable, even from a refused write
      if (request && write && is_config) begin
        if (region_locked) begin
          enable_q[region] <= write_data[8];
        end else if (!depth_bad) begin
          depth_q[region] <= write_data[2:0];
          enable_q[region] <= write_data[8];
        end
      end
    end
  end

  // count the events
  assign counter_event = {rewalk_started, notice_accepted, bus_error_record, stale_record,
                          fail_record, node_record, pass_done};

  // Add the one in bytes, each byte's carry in an AND of the bits below, so
  // that no carry ripples through all 32 bits.
  always_comb begin
    for (int c = 0; c < N_COUNTERS; c++) begin
      for (int k = 0; k < 4; k++) begin
        logic carry;
        carry = 1'b1;
        for (int b = 0; b < 8 * k; b++) begin
          carry = carry & counter[c][b];
        end
        counter_next[c][8 * k +: 8] = counter[c][8 * k +: 8] + {7'd0, carry};
      end
    end
  end

  // Count each event a cycle late, behind a gate that opens only in the
  // cycle of the count. A read that the bridge passes on comes at least two
  // cycles after the event that it must include, so the delay is not seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
      event_any_q <= 1'b0;
    end else begin
      event_q <= counter_event;
      event_any_q <= |counter_event;
    end
  end

  its_clock_gate u_counter_gate (
    .clk(clk),
    .enable(event_any_q),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < N_COUNTERS; c++) begin
        if (event_q[c]) begin
          counter[c] <= counter_next[c];
        end
      end
    end
  end

  // answer the access, reading the error log and the roots through their own ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      log_read_request_q <= 1'b0;
      root_read_q <= 1'b0;
      root_write_q <= 1'b0;
      response_q <= 1'b0;
      read_data_q <= 32'd0;
      error_q <= 1'b0;
    end else begin
      log_read_request_q <= request & ~write & is_log;
      root_read_q <= request & ~write & is_root;
      root_write_q <= do_write & is_root;
      response_q <= 1'b0;
      if (request && !write && (is_log || is_root)) begin
        read_wait <= 1'b1;
      end else if (read_wait && is_log && log_read_valid) begin
        read_wait <= 1'b0;
        response_q <= 1'b1;
        read_data_q <= address[0] ? log_read_data[63:32] : log_read_data[31:0];
        error_q <= 1'b0;
      end else if (read_wait && is_root && root_read_valid) begin
        read_wait <= 1'b0;
        response_q <= 1'b1;
        read_data_q <= root_read_data;
        error_q <= 1'b0;
      end else if (request) begin
        response_q <= 1'b1;
        read_data_q <= write ? 32'd0 : read_value;
        error_q <= write ? write_refused : !listed;
      end
    end
  end

  assign response = response_q;
  assign read_data = read_data_q;
  assign error = error_q;

  assign run = run_q;
  assign rate = rate_q;
  assign region_depth = depth_q;
  assign region_enable = enable_q;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      region_base[r] = {base_q[r], 6'd0};
    end
  end

  assign root_write = root_write_q;
  assign root_write_region = address[5:4];
  assign root_write_word = address[3:0];
  assign root_write_data = write_data;
  assign root_read = root_read_q;
  assign root_read_region = address[5:4];
  assign root_read_word = address[3:0];
  assign log_read_request = log_read_request_q;
  assign log_read_slot = address[6:1];

endmodule
