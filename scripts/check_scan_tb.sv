// Scan shift bench

`timescale 1ns/1ps

module check_scan_tb;

  // chain patterns, key and wait, written by the script
  import check_scan_setup::*;

  // clocks: functional, and the shift period of both scan clocks
  localparam real CLK_HALF_NS = 4.0;
  localparam real REG_HALF_NS = 10.0;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam int CHAINS = 17;

  // design ports
  logic clk = 0;
  logic rst_n = 0;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  wire [3:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  logic m_axi_arready = 1;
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
  logic trst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = 0;
  wire [16:0] scan_out;

  its_scrubber dut (.*);

  // key and engine-state flops, read by name
  check_scan_probes probes();

  // functional clocks, which stop low when running falls
  bit running = 0;
  initial forever begin
    if (running) begin
      #CLK_HALF_NS clk = 1;
      #CLK_HALF_NS clk = 0;
    end else begin
      @(running);
    end
  end
  initial begin
    #1.3;
    forever begin
      if (running) begin
        #REG_HALF_NS reg_clk = 1;
        #REG_HALF_NS reg_clk = 0;
      end else begin
        @(running);
      end
    end
  end

  task automatic stop_clocks();
    running = 0;
    #100;
  endtask

  // One shift cycle at the tester's pace: scan_out is read just before the rising edge of both clocks.
  task automatic shift_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
    #(SHIFT_HALF_NS - 1.0);
    seen = scan_out;
    #1.0;
    clk = 1;
    reg_clk = 1;
    #SHIFT_HALF_NS;
    clk = 0;
    reg_clk = 0;
  endtask

  // shift a whole pass of the first or second pattern, or of zeros, and print scan_out cycle by cycle with
  // X and Z as they are
  task automatic shift_pass(input int pass, input int pattern);
    logic [CHAINS-1:0] seen;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      shift_cycle(pattern == 1 ? PATTERN_FIRST[t] : pattern == 2 ? PATTERN_SECOND[t] : '0, seen);
      $display("SO %0d %0d %b", pass, t, seen);
    end
  endtask

  // reset in functional mode with the clocks running, and release every reset before scan
  task automatic functional_reset();
    running = 1;
    #RESET_NS;
    @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    repeat (20) @(posedge clk);
  endtask

  // Raise test_mode with the clocks running, wait the edges of clk that scan needs, then stop them and
  // enable shift.
  task automatic enter_shift();
    @(negedge clk);
    test_mode = 1;
    repeat (SCAN_WAIT) @(posedge clk);
    stop_clocks();
    scan_en = 1;
    #10;
  endtask

  // one register write, held until reg_ack
  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    int cycles = 0;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 1;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      $display("check_scan: register write %h gave ack %b err %b", address, reg_ack, reg_err);
    end
    @(negedge reg_clk);
    reg_req = 0;
    reg_we = 0;
  endtask

  // the key words from the fuse bank, in reverse order
  task automatic load_key();
    int cycles = 0;
    while (key_req !== 1'b1 && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (key_req !== 1'b1) $display("check_scan: no key_req after reset");
    for (int w = 7; w >= 0; w--) begin
      @(negedge clk);
      key_valid = 1;
      key_addr = 3'(w);
      key_data = KEY[w];
    end
    @(negedge clk);
    key_valid = 0;
    repeat (4) @(posedge clk);
    $display("check_scan: key loaded, key_req %b", key_req);
  endtask

  // Walk one region of depth 1 and let the first node's first beat into an engine. The rest of the burst is
  // held back, so that the engine keeps the key, address and first beat unpermuted in its state.
  task automatic load_engine();
    int cycles = 0;
    reg_write(10'h012, 32'h0000_0001);
    for (int w = 0; w < 14; w++) reg_write(10'h040 + 10'(w), 32'h1000_0001 * (w + 1));
    reg_write(10'h012, 32'h0000_0101);
    reg_write(10'h002, 32'h0000_0001);
    while (!(m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 5000) begin
      $display("check_scan: ENGINE no read issued");
      return;
    end
    $display("check_scan: read issued at %h", m_axi_araddr);
    @(negedge clk);
    m_axi_rvalid = 1;
    m_axi_rdata = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (m_axi_rready !== 1'b1 && cycles < 5000);
    @(negedge clk);
    m_axi_rvalid = 0;
    if (cycles >= 5000) begin
      $display("check_scan: ENGINE first beat not taken");
      return;
    end
    repeat (40) @(posedge clk);
    $display("check_scan: ENGINE first beat taken");
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "shift";
    $display("check_scan: %s test, %0d shift cycles a pass", test, SHIFT_CYCLES);
    functional_reset();

    if (test == "shift") begin
      enter_shift();
      $display("check_scan: shifting the first pattern");
      shift_pass(1, 1);

      // one capture pulse on both clocks with scan_en low
      scan_en = 0;
      #10;
      clk = 1;
      reg_clk = 1;
      #CLK_HALF_NS;
      clk = 0;
      reg_clk = 0;
      #10;
      scan_en = 1;
      #10;
      $display("check_scan: captured, shifting the second pattern");
      shift_pass(2, 2);
    end else if (test == "key") begin
      load_key();
      load_engine();
      $display("KEYPROBE before %h", probes.key_probe);
      $display("STATEPROBE before %h", probes.state_probe);
      enter_shift();
      $display("KEYPROBE after %h", probes.key_probe);
      $display("check_scan: shifting every chain out");
      shift_pass(3, 0);
    end else begin
      load_key();
      load_engine();

      // scan_en alone, which must not shift while test_mode is low
      stop_clocks();
      scan_en = 1;
      #10;
      $display("check_scan: shifting with scan_en alone");
      shift_pass(4, 1);
    end
    $display("check_scan: DONE");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("check_scan: TIMEOUT");
    $finish;
  end

endmodule
