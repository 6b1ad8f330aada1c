// Memory BIST bench over all fifteen macros, started and read through the TAP

`timescale 1ns/1ps

module tb_mbist
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic trst_n_at_core;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_start_toggle;
  logic [17:0] bist_status;
  logic bist_hold;
  logic inflight_empty = 1'b0;
  logic reader_idle = 1'b0;
  logic bist_active;
  logic tables_init;
  bist_req_t bist;
  logic [14:0] bist_sel;
  logic [3:0][31:0] node_buffer_data;
  logic [6:0][63:0] walk_state_data;
  logic [1:0][31:0] epoch_data;
  logic [31:0] rewalk_data;
  logic [63:0] log_data;
  logic functional = 1'b0;
  int passed = 0;
  int failed = 0;

  always #4 clk = ~clk;

  its_reset_sync u_trst_sync (.clk(clk), .rst_n_in(trst_n), .rst_n_out(trst_n_at_core));

  its_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status)
  );

  its_mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .trst_n_at_core(trst_n_at_core),
    .test_enable(1'b0),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status),
    .bist_hold(bist_hold),
    .inflight_empty(inflight_empty),
    .reader_idle(reader_idle),
    .bist_active(bist_active),
    .tables_init(tables_init),
    .bist(bist),
    .bist_sel(bist_sel),
    .node_buffer_data(node_buffer_data),
    .walk_state_data(walk_state_data),
    .epoch_data(epoch_data),
    .rewalk_data(rewalk_data),
    .log_data(log_data)
  );

  // functional traffic: every macro is read and written in turn until BIST holds it
  logic [8:0] traffic_address = '0;
  logic [3:0] traffic_macro = '0;

  always @(posedge clk) begin
    if (functional) begin
      traffic_address <= traffic_address + 9'd7;
      traffic_macro <= (traffic_macro == 4'd14) ? 4'd0 : traffic_macro + 4'd1;
    end
  end

  function automatic logic traffic_on(input int macro);
    return functional && traffic_macro == 4'(macro);
  endfunction

  // the macros as the scrubber places them
  int write_count [15][512];
  int read_count [15][512];
  localparam int MAX_SEQUENCE = 10 * 512;
  logic [10:0] sequence_seen [15][MAX_SEQUENCE];
  int sequence_length [15];

  // record one BIST access of a macro as {write, value, address}
  function automatic void record(input int macro, input logic is_write);
    if (is_write) begin
      write_count[macro][bist.addr]++;
    end else begin
      read_count[macro][bist.addr]++;
    end
    if (sequence_length[macro] < MAX_SEQUENCE) begin
      sequence_seen[macro][sequence_length[macro]] = {is_write, is_write & bist.din[0], bist.addr};
    end
    sequence_length[macro]++;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_node_buffer
    its_sram_2p_256x32 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(traffic_on(k) & traffic_address[0]),
      .write_addr(traffic_address[8:1]),
      .write_data({23'd0, traffic_address}),
      .read_enable(traffic_on(k) & ~traffic_address[0]),
      .read_addr(traffic_address[8:1]),
      .read_data(),
      .bist(bist),
      .bist_sel(bist_sel[k]),
      .bist_data(node_buffer_data[k])
    );

    always @(posedge clk) begin
      if (bist.en && u_ram.bist_write) record(k, 1'b1);
      if (bist.en && u_ram.bist_read) record(k, 1'b0);
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_walk_state
    its_sram_1p_256x64 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .enable(traffic_on(4 + k)),
      .write(traffic_address[0]),
      .addr(traffic_address[7:0]),
      .write_data({55'd0, traffic_address}),
      .read_data(),
      .bist(bist),
      .bist_sel(bist_sel[4 + k]),
      .bist_data(walk_state_data[k])
    );

    always @(posedge clk) begin
      if (bist.en && u_ram.bist_men && u_ram.bist_wen) record(4 + k, 1'b1);
      if (bist.en && u_ram.bist_men && u_ram.bist_ren) record(4 + k, 1'b0);
    end
  end

  logic [2:0][31:0] deep_data;

  assign epoch_data = deep_data[1:0];
  assign rewalk_data = deep_data[2];

  for (genvar k = 0; k < 3; k++) begin : g_deep
    its_sram_1p_512x32 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .enable(traffic_on(11 + k) | tables_init),
      .write(traffic_address[0] | tables_init),
      .addr(traffic_address),
      .write_data({23'd0, traffic_address}),
      .read_data(),
      .bist(bist),
      .bist_sel(bist_sel[11 + k]),
      .bist_data(deep_data[k])
    );

    always @(posedge clk) begin
      if (bist.en && u_ram.bist_men && u_ram.bist_wen) record(11 + k, 1'b1);
      if (bist.en && u_ram.bist_men && u_ram.bist_ren) record(11 + k, 1'b0);
    end
  end

  its_sram_1p_64x64 u_error_log (
    .clk(clk),
    .rst_n(rst_n),
    .enable(traffic_on(14)),
    .write(traffic_address[0]),
    .addr(traffic_address[5:0]),
    .write_data({55'd0, traffic_address}),
    .read_data(),
    .bist(bist),
    .bist_sel(bist_sel[14]),
    .bist_data(log_data)
  );

  always @(posedge clk) begin
    if (bist.en && u_error_log.bist_men && u_error_log.bist_wen) record(14, 1'b1);
    if (bist.en && u_error_log.bist_men && u_error_log.bist_ren) record(14, 1'b0);
  end

  // Keep the traffic going until both drain flags are up, report them some cycles apart
  // in either order, and restart the traffic once the hold falls.
  int drain_delay = 20;
  bit reader_first = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (bist_hold && !(inflight_empty && reader_idle)) begin
        repeat (drain_delay) @(posedge clk);
        if (reader_first) reader_idle <= 1'b1;
        else inflight_empty <= 1'b1;
        repeat (6) @(posedge clk);
        inflight_empty <= 1'b1;
        reader_idle <= 1'b1;
        functional <= 1'b0;
      end else if (!bist_hold) begin
        inflight_empty <= 1'b0;
        reader_idle <= 1'b0;
      end
    end
  end

  // watch the sequence
  int init_pulses = 0;
  int enable_rises = 0;
  int en_before_drain = 0;
  logic en_last = 1'b0;

  always @(posedge clk) begin
    if (bist.men && bist.wen && bist.din != {64{bist.din[0]}}) begin
      failed++;
      $display("FAIL BIST write data is not a solid background at %0t", $time);
    end
    if (tables_init) init_pulses++;
    if (bist.en && !en_last) begin
      enable_rises++;
      if (!(inflight_empty && reader_idle)) en_before_drain++;
    end
    en_last = bist.en;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // JTAG: drive on the falling edge, sample before the rising edge
  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #49;
    tdo_value = tdo;
    tck = 1'b1;
    #50;
    tck = 1'b0;
    #1;
  endtask

  task automatic jtag_step(input logic tms_value);
    logic unused;
    jtag_clock(tms_value, 1'b0, unused);
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic unused;
    jtag_step(1'b1);
    jtag_step(1'b1);
    jtag_step(1'b0);
    jtag_step(1'b0);
    for (int i = 0; i < 4; i++) jtag_clock(i == 3, instruction[i], unused);
    jtag_step(1'b1);
    jtag_step(1'b0);
  endtask

  task automatic jtag_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    jtag_step(1'b1);
    jtag_step(1'b0);
    jtag_step(1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    jtag_step(1'b1);
    jtag_step(1'b0);
  endtask

  task automatic start_bist();
    logic [31:0] unused;
    jtag_ir(4'h8);
    jtag_dr(1, 32'h1, unused);
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [31:0] data;
    jtag_ir(4'h9);
    jtag_dr(18, 32'h0, data);
    status = data[17:0];
  endtask

  task automatic clear_counts();
    foreach (write_count[m, a]) begin
      write_count[m][a] = 0;
      read_count[m][a] = 0;
    end
    foreach (sequence_length[m]) begin
      sequence_length[m] = 0;
    end
  endtask

  // March C- over a macro of the given depth, as {write, value, address}
  function automatic void march(input int depth, ref logic [10:0] expected [$]);
    expected.delete();
    for (int a = 0; a < depth; a++) expected.push_back({2'b10, 9'(a)});
    for (int a = 0; a < depth; a++) begin
      expected.push_back({2'b00, 9'(a)});
      expected.push_back({2'b11, 9'(a)});
    end
    for (int a = 0; a < depth; a++) begin
      expected.push_back({2'b00, 9'(a)});
      expected.push_back({2'b10, 9'(a)});
    end
    for (int a = depth - 1; a >= 0; a--) begin
      expected.push_back({2'b00, 9'(a)});
      expected.push_back({2'b11, 9'(a)});
    end
    for (int a = depth - 1; a >= 0; a--) begin
      expected.push_back({2'b00, 9'(a)});
      expected.push_back({2'b10, 9'(a)});
    end
    for (int a = 0; a < depth; a++) expected.push_back({2'b00, 9'(a)});
  endfunction

  task automatic check_sequences();
    logic [10:0] expected [$];
    int depth;
    int wrong;
    for (int m = 0; m < 15; m++) begin
      depth = (m < 11) ? 256 : (m < 14 ? 512 : 64);
      march(depth, expected);
      wrong = 0;
      for (int i = 0; i < expected.size(); i++) begin
        if (sequence_seen[m][i] != expected[i]) wrong++;
      end
      check(sequence_length[m] == expected.size() && wrong == 0,
            $sformatf("macro %0d sees March C- in order (%0d accesses, %0d out of place)",
                      m, sequence_length[m], wrong));
    end
  endtask

  // every address of each macro takes five writes and five reads, none beyond its depth
  task automatic check_counts();
    int depth;
    int bad;
    for (int m = 0; m < 15; m++) begin
      depth = (m < 11) ? 256 : (m < 14 ? 512 : 64);
      bad = 0;
      for (int a = 0; a < 512; a++) begin
        if (a < depth ? (write_count[m][a] != 5 || read_count[m][a] != 5)
                      : (write_count[m][a] != 0 || read_count[m][a] != 0)) begin
          bad++;
        end
      end
      check(bad == 0, $sformatf("March C- access counts of macro %0d (%0d addresses wrong)", m, bad));
    end
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    @(posedge clk);
    while (bist_active && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(!bist_active, "sequence ends");
  endtask

  task automatic run_bist(output int cycles);
    start_bist();
    cycles = 0;
    while (!bist_active && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    check(bist_active && bist_hold, "start from the TAP raises the hold");
    cycles = 0;
    while (bist_active && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(!bist_active, "sequence ends");
  endtask

  initial begin
    logic [17:0] status;
    int cycles;
    int pulses_before;

    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #30;
    jtag_step(1'b0);
    functional = 1'b1;
    repeat (50) @(posedge clk);

    $display("idle after reset");
    read_status(status);
    check(status == 18'd0, "status clear after reset");
    check(!bist_hold && !bist_active && !bist.en, "no BIST after reset");

    $display("full run over all macros");
    clear_counts();
    run_bist(cycles);
    $display("  sequence took %0d cycles", cycles);
    read_status(status);
    check(status[0] && !status[1] && !status[2] && status[17:3] == 15'd0, $sformatf("done without failure, status %05h", status));
    check_counts();
    check_sequences();
    check(init_pulses == 1, "one table initialisation pulse");
    check(enable_rises == 1 && en_before_drain == 0, "BIST_EN rises once, only after the drain");

    $display("stuck bits in two macros, reader idle reported first");
    reader_first = 1'b1;
    functional = 1'b1;
    repeat (20) @(posedge clk);
    force g_node_buffer[2].u_ram.macro_dout[5] = 1'b1;
    force u_error_log.macro_dout[63] = 1'b0;
    run_bist(cycles);
    release g_node_buffer[2].u_ram.macro_dout[5];
    release u_error_log.macro_dout[63];
    read_status(status);
    check(status[0] && status[1] && status[17:3] == 15'h4004, $sformatf("failures in macros 2 and 14, status %05h", status));

    $display("a stuck bit in the rewalk queue");
    force g_deep[2].u_ram.macro_dout[31] = 1'b1;
    run_bist(cycles);
    release g_deep[2].u_ram.macro_dout[31];
    read_status(status);
    check(status[0] && status[1] && status[17:3] == 15'h2000, $sformatf("failure in macro 13, status %05h", status));

    $display("TRST in the middle of a run after a failure");
    functional = 1'b1;
    pulses_before = init_pulses;
    force g_walk_state[3].u_ram.macro_dout[0] = 1'b1;
    start_bist();
    wait (bist.men);
    repeat (1000) @(posedge clk);
    release g_walk_state[3].u_ram.macro_dout[0];
    check(bist_status[1] && bist_status[10], "failure seen before the abort");
    trst_n = 1'b0;
    #200;
    trst_n = 1'b1;
    #30;
    jtag_step(1'b0);
    wait_idle(100);
    check(!bist.en, "BIST_EN low after the abort");
    check(init_pulses == pulses_before + 1, "the abort reinitialises the tables");
    read_status(status);
    check(status == 18'd0, $sformatf("abort leaves done and fail clear, status %05h", status));

    $display("TRST while the core drains");
    functional = 1'b1;
    drain_delay = 400;
    pulses_before = init_pulses;
    start_bist();
    wait (bist_hold);
    repeat (20) @(posedge clk);
    trst_n = 1'b0;
    #200;
    trst_n = 1'b1;
    #30;
    jtag_step(1'b0);
    wait_idle(100);
    check(init_pulses == pulses_before, "an abort before BIST_EN leaves the tables alone");
    drain_delay = 20;
    repeat (500) @(posedge clk);

    $display("core reset with the start toggle standing at 1");
    clear_counts();
    run_bist(cycles);
    check_counts();
    check(bist_start_toggle == 1'b1, "toggle stands at 1");
    @(negedge clk);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    check(!bist_hold && !bist_active, "no start after a core reset");
    read_status(status);
    check(status == 18'd0, "core reset clears the status");

    check(enable_rises == 5, "five runs raised BIST_EN");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("BIST bench failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
