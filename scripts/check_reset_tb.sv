// Reset check bench

`timescale 1ns/1ps

module check_reset_tb;

  // clocks and minimum reset lengths
  localparam real CLK_HALF_NS = 4.0;
  localparam real REG_HALF_NS = 10.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real REG_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 200.0;

  // cycles watched after a release
  localparam int CORE_WINDOW = 1400;
  localparam int REG_WINDOW = 40;
  localparam int TAP_WINDOW = 12;

  // expected register and TAP values
  localparam logic [31:0] ID_VALUE = 32'h4954_5301;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A5C_31D3;

  // design ports
  logic clk = 0;
  logic rst_n = 1;
  logic reg_clk = 0;
  logic reg_rst_n = 1;
  wire [3:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  logic m_axi_arready = 0;
  logic [3:0] m_axi_rid = 0;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0] m_axi_rresp = 0;
  logic m_axi_rlast = 0;
  logic m_axi_rvalid = 0;
  wire m_axi_rready;
  logic ntc_valid = 0;
  wire ntc_ready;
  logic [47:0] ntc_data = 0;
  wire vrd_valid;
  wire [63:0] vrd_data;
  wire key_req;
  logic key_valid = 0;
  logic [2:0] key_addr = 0;
  logic [31:0] key_data = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  logic trst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;

  its_scrubber dut (.*);

  // free-running clocks, started apart so that no two edges meet
  initial begin
    #1.3;
    forever #CLK_HALF_NS clk = ~clk;
  end
  initial begin
    #2.9;
    forever #REG_HALF_NS reg_clk = ~reg_clk;
  end
  initial begin
    #6.1;
    forever #TCK_HALF_NS tck = ~tck;
  end

  // control outputs by domain: handshakes, requests, acknowledges, errors and the constant AR fields
  localparam int CORE = 0;
  localparam int REG = 1;
  localparam int TAP = 2;
  localparam int N_OUTPUTS = 12;
  wire [N_OUTPUTS-1:0][7:0] control = {
    8'(m_axi_arvalid), 8'(m_axi_rready), 8'(m_axi_arid), 8'(m_axi_arlen), 8'(m_axi_arsize),
    8'(m_axi_arburst), 8'(ntc_ready), 8'(vrd_valid), 8'(key_req), 8'(reg_ack), 8'(reg_err), 8'(tdo)
  };
  string names[N_OUTPUTS] = '{"m_axi_arvalid", "m_axi_rready", "m_axi_arid", "m_axi_arlen", "m_axi_arsize",
    "m_axi_arburst", "ntc_ready", "vrd_valid", "key_req", "reg_ack", "reg_err", "tdo"};
  int domains[N_OUTPUTS] = '{CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, REG, REG, TAP};

  // which domains are watched, the phase, and the unknowns found
  bit [2:0] watch = 0;
  string phase = "start";
  int unknowns = 0;
  int samples = 0;
  int failures = 0;
  bit reported[string];

  // Sample every control output just after each clock edge, because nothing else changes them.
  task automatic sample();
    samples++;
    for (int i = 0; i < N_OUTPUTS; i++) begin
      if (watch[domains[i]] && $isunknown(control[N_OUTPUTS-1-i])) begin
        unknowns++;
        if (!reported.exists({phase, names[i]})) begin
          reported[{phase, names[i]}] = 1;
          $display("check_reset: X %s %b during %s at %0.1f ns", names[i], control[N_OUTPUTS-1-i], phase,
                   $realtime);
        end
      end
    end
  endtask
  always @(clk) #0.01 sample();
  always @(reg_clk) #0.01 sample();
  always @(tck) #0.01 sample();

  // a value check that is not about unknowns
  task automatic expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      failures++;
      $display("check_reset: WRONG %s %h, expected %h, during %s", what, seen, wanted, phase);
    end
  endtask

  // one register read, at reg_clk's falling edge
  task automatic reg_read(input logic [9:0] address, output logic [31:0] data, output logic error);
    int cycles = 0;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = address;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    data = reg_rdata;
    error = reg_err;
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("check_reset: no reg_ack in %0d reg_clk cycles during %s", cycles, phase);
    end
    @(negedge reg_clk);
    reg_req = 0;
  endtask

  // one TAP step at tck's falling edge, reading tdo before the next rising edge
  task automatic tap_step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS / 2);
    out = tdo;
  endtask

  // shift IDCODE out from Test-Logic-Reset, and return there
  task automatic tap_idcode(output logic [31:0] code);
    logic out;
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, out);
      code[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
  endtask

  task automatic wait_cycles(input int domain, input int count);
    repeat (count) begin
      case (domain)
        CORE: @(posedge clk);
        REG: @(posedge reg_clk);
        default: @(posedge tck);
      endcase
    end
  endtask

  // reset pulses of the minimum length, each released off the clock edges
  task automatic pulse_core();
    #1.7 rst_n = 0;
    #CORE_RESET_NS rst_n = 1;
  endtask
  task automatic pulse_reg();
    #3.1 reg_rst_n = 0;
    #REG_RESET_NS reg_rst_n = 1;
  endtask
  task automatic pulse_tap();
    #7.3 trst_n = 0;
    #TAP_RESET_NS trst_n = 1;
  endtask

  logic [31:0] value;
  logic error;

  initial begin
    $display("check_reset: every input known, clocks running, design from X");
    wait_cycles(REG, 8);
    begin
      int count = 0;
      for (int i = 0; i < N_OUTPUTS; i++) count += $isunknown(control[i]);
      $display("check_reset: before reset: %0d of %0d control outputs unknown", count, N_OUTPUTS);
    end

    // assert the three resets together from X, and watch each domain from its release
    phase = "power-up";
    $display("check_reset: %s, every reset asserted at its minimum length", phase);
    fork
      begin
        pulse_core();
        watch[CORE] = 1;
      end
      begin
        pulse_reg();
        watch[REG] = 1;
      end
      begin
        pulse_tap();
        watch[TAP] = 1;
      end
    join
    wait_cycles(CORE, CORE_WINDOW);
    if (key_req !== 1'b1) begin
      failures++;
      $display("check_reset: key_req %b after %s, expected 1", key_req, phase);
    end
    if (ntc_ready !== 1'b1) begin
      failures++;
      $display("check_reset: ntc_ready %b %0d cycles after %s, expected 1", ntc_ready, CORE_WINDOW, phase);
    end
    reg_read(10'h000, value, error);
    expect_value("ID", value, ID_VALUE);
    expect_value("ID reg_err", 32'(error), 0);
    tap_idcode(value);
    expect_value("IDCODE", value, IDCODE_VALUE);

    // each reset alone, with every control output watched throughout
    phase = "rst_n alone";
    $display("check_reset: %s", phase);
    fork
      pulse_core();
      begin
        #20;
        reg_read(10'h000, value, error);
        expect_value("reg_err while clk is in reset", 32'(error), 1);
      end
    join
    wait_cycles(CORE, CORE_WINDOW);
    reg_read(10'h000, value, error);
    expect_value("ID", value, ID_VALUE);

    phase = "reg_rst_n alone";
    $display("check_reset: %s", phase);
    pulse_reg();
    reg_read(10'h000, value, error);
    expect_value("ID", value, ID_VALUE);
    wait_cycles(REG, REG_WINDOW);

    phase = "trst_n alone";
    $display("check_reset: %s", phase);
    pulse_tap();
    wait_cycles(TAP, TAP_WINDOW);
    tap_idcode(value);
    expect_value("IDCODE", value, IDCODE_VALUE);

    // all three again, from a known state
    phase = "together";
    $display("check_reset: %s", phase);
    fork
      pulse_core();
      pulse_reg();
      pulse_tap();
    join
    wait_cycles(CORE, CORE_WINDOW);

    $display("check_reset: RESULT unknowns %0d failures %0d samples %0d", unknowns, failures, samples);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("check_reset: RESULT timeout");
    $finish;
  end

endmodule
