// Register port crossing

module its_reg_bridge (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_rst_n_at_reg,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n_at_core,
  output logic request,
  output logic write,
  output logic [9:0] address,
  output logic [31:0] write_data,
  input  logic response,
  input  logic [31:0] read_data,
  input  logic error
);

  // register clock side
  logic request_toggle;
  logic busy;
  logic ack_q;
  logic err_q;
  logic [31:0] rdata_q;
  logic hold_write;
  logic [9:0] hold_address;
  logic [31:0] hold_write_data;
  logic ack_toggle_at_reg;
  logic take;
  logic start;
  logic refuse;
  logic finish;

  // core clock side
  logic ack_toggle;
  logic request_toggle_at_core;
  logic pending;
  logic cancelled;
  logic request_q;
  logic capture_write;
  logic [9:0] capture_address;
  logic [31:0] capture_write_data;
  logic [31:0] response_data;
  logic response_error;
  logic arrive;

  // A request is taken when no acknowledge is showing, since reg_req may still be high
  // from the transfer that the acknowledge completes.
  assign take = reg_req & ~ack_q & ~busy;
  assign start = take & core_rst_n_at_reg;
  assign refuse = (take | busy) & ~core_rst_n_at_reg;
  assign finish = busy & core_rst_n_at_reg & (ack_toggle_at_reg == request_toggle);

  its_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_toggle),
    .q(ack_toggle_at_reg)
  );

  // send the request and wait for its acknowledge
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      ack_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      ack_q <= finish | refuse;
      if (finish) begin
        err_q <= response_error;
      end else if (refuse) begin
        err_q <= 1'b1;
      end

      if (!core_rst_n_at_reg) begin
        request_toggle <= 1'b0;
        busy <= 1'b0;
      end else if (start) begin
        request_toggle <= ~request_toggle;
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // hold the request for the core and take the answer from it
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      hold_write <= 1'b0;
      hold_address <= 10'd0;
      hold_write_data <= 32'd0;
      rdata_q <= 32'd0;
    end else begin
      if (start) begin
        hold_write <= reg_we;
        hold_address <= reg_addr;
        hold_write_data <= reg_wdata;
      end
      if (finish) begin
        rdata_q <= response_data;
      end else if (refuse) begin
        rdata_q <= 32'd0;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_err = err_q;
  assign reg_rdata = rdata_q;

  its_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_toggle_at_core)
  );

  assign arrive = (request_toggle_at_core != ack_toggle) & ~pending & reg_rst_n_at_core;

  // Run one access at a time, and drop the acknowledge of one that a reset of
  // reg_clk interrupted, because an error log read can outlast that reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      pending <= 1'b0;
      cancelled <= 1'b0;
      request_q <= 1'b0;
    end else begin
      request_q <= arrive;
      if (arrive) begin
        pending <= 1'b1;
      end else if (response) begin
        pending <= 1'b0;
      end

      if (response) begin
        cancelled <= 1'b0;
      end else if (!reg_rst_n_at_core && pending) begin
        cancelled <= 1'b1;
      end

      if (!reg_rst_n_at_core) begin
        ack_toggle <= 1'b0;
      end else if (response && !cancelled) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // capture the held request and keep the answer for reg_clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      capture_address <= 10'd0;
      capture_write_data <= 32'd0;
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else begin
      if (arrive) begin
        capture_write <= hold_write;
        capture_address <= hold_address;
        capture_write_data <= hold_write_data;
      end
      if (response) begin
        response_data <= read_data;
        response_error <= error;
      end
    end
  end

  assign request = request_q;
  assign write = capture_write;
  assign address = capture_address;
  assign write_data = capture_write_data;

endmodule
