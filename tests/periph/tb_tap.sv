// TAP bench

`timescale 1ns/1ps

module tb_tap
  import its_pkg::*;
;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_start_toggle;
  logic [17:0] bist_status = 18'h2_A5C3;
  int passed = 0;
  int failed = 0;
  int tdo_bad_edges = 0;

  its_tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status)
  );

  // TDO may move only just after a falling edge
  always @(tdo) begin
    if (tck !== 1'b0 && $time > 0) begin
      tdo_bad_edges++;
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // one TCK cycle: drive on the falling edge, sample TDO before the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #49;
    tdo_value = tdo;
    tck = 1'b1;
    #50;
    tck = 1'b0;
    #1;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // from Run-Test/Idle: shift an instruction and return to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // from Run-Test/Idle: shift a data register of the given length
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] data;
    logic toggle_before;

    #1;
    trst_n = 1'b0;
    #120;
    trst_n = 1'b1;
    #30;
    step(1'b0);

    $display("IDCODE after reset");
    shift_dr(32, 64'h0, data);
    check(data[31:0] == TAP_IDCODE, "IDCODE selected after TRST");
    shift_dr(40, 64'hA5, data);
    check(data[31:0] == TAP_IDCODE && data[39:32] == 8'hA5, "IDCODE is 32 bits long");

    $display("instruction capture and BYPASS");
    shift_ir(4'hF, captured);
    check(captured == 4'b0101, "Capture-IR loads 0101");
    shift_dr(9, 64'h1AB, data);
    check(data[8:0] == 9'h156, "BYPASS delays by one bit");
    shift_ir(4'h3, captured);
    shift_dr(9, 64'h0F3, data);
    check(data[8:0] == 9'h1E6, "unknown instruction selects BYPASS");

    $display("MBIST status");
    shift_ir(4'h9, captured);
    shift_dr(18, 64'h0, data);
    check(data[17:0] == 18'h2_A5C3, "status captured from the core");
    shift_dr(20, 64'hF_FFFF, data);
    check(data[17:0] == 18'h2_A5C3 && data[19:18] == 2'b11, "status register is 18 bits long");
    bist_status = 18'h1_0005;
    #300;
    shift_dr(18, 64'h0, data);
    check(data[17:0] == 18'h1_0005, "status follows the core");

    $display("MBIST start");
    shift_ir(4'h8, captured);
    toggle_before = bist_start_toggle;
    shift_dr(1, 64'h0, data);
    check(bist_start_toggle == toggle_before, "update with 0 starts nothing");
    shift_dr(1, 64'h1, data);
    check(bist_start_toggle != toggle_before, "update with 1 toggles the start");
    shift_dr(1, 64'h1, data);
    check(bist_start_toggle == toggle_before, "a second start toggles back");
    shift_dr(3, 64'h5, data);
    check(data[2:0] == 3'b010, "start register is one bit long");
    check(bist_start_toggle != toggle_before, "the last bit shifted in decides the start");

    $display("TMS reset and TRST");
    reset_by_tms();
    shift_dr(32, 64'h0, data);
    check(data[31:0] == TAP_IDCODE, "five TMS ones select IDCODE");
    check(bist_start_toggle == 1'b1, "a TMS reset keeps the start toggle");
    #20;
    trst_n = 1'b0;
    #5;
    check(bist_start_toggle == 1'b0 && tdo == 1'b0, "TRST clears the start toggle and TDO at once");
    #200;
    trst_n = 1'b1;
    #30;
    step(1'b0);
    shift_dr(32, 64'h0, data);
    check(data[31:0] == TAP_IDCODE, "IDCODE after TRST");

    check(tdo_bad_edges == 0, "TDO changes only after falling edges");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("TAP bench failed");
    end
    $finish;
  end

endmodule
