// SRAM wrapper bench

`timescale 1ns/1ps

module tb_sram
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bist_req_t bist;
  logic [3:0] bist_sel;
  int violation;
  int passed = 0;
  int failed = 0;

  always #4 clk = ~clk;

  // two-port 256 x 32
  logic tp_write_enable = 1'b0;
  logic [7:0] tp_write_addr = '0;
  logic [31:0] tp_write_data = '0;
  logic tp_read_enable = 1'b0;
  logic [7:0] tp_read_addr = '0;
  logic [31:0] tp_read_data;
  logic [31:0] tp_bist_data;

  // single-port macros, index 0: 256 x 64, 1: 512 x 32, 2: 64 x 64
  logic [2:0] sp_enable = '0;
  logic [2:0] sp_write = '0;
  logic [8:0] sp_addr = '0;
  logic [63:0] sp_write_data = '0;
  logic [63:0] sp_read_data [3];
  logic [63:0] sp_bist_data [3];
  logic [31:0] narrow_read_data;
  logic [31:0] narrow_bist_data;

  its_sram_2p_256x32 u_two_port (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(tp_write_enable),
    .write_addr(tp_write_addr),
    .write_data(tp_write_data),
    .read_enable(tp_read_enable),
    .read_addr(tp_read_addr),
    .read_data(tp_read_data),
    .bist(bist),
    .bist_sel(bist_sel[0]),
    .bist_data(tp_bist_data)
  );

  its_sram_1p_256x64 u_wide (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sp_enable[0]),
    .write(sp_write[0]),
    .addr(sp_addr[7:0]),
    .write_data(sp_write_data),
    .read_data(sp_read_data[0]),
    .bist(bist),
    .bist_sel(bist_sel[1]),
    .bist_data(sp_bist_data[0])
  );

  its_sram_1p_512x32 u_deep (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sp_enable[1]),
    .write(sp_write[1]),
    .addr(sp_addr),
    .write_data(sp_write_data[31:0]),
    .read_data(narrow_read_data),
    .bist(bist),
    .bist_sel(bist_sel[2]),
    .bist_data(narrow_bist_data)
  );

  assign sp_read_data[1] = {32'd0, narrow_read_data};
  assign sp_bist_data[1] = {32'd0, narrow_bist_data};

  its_sram_1p_64x64 u_small (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sp_enable[2]),
    .write(sp_write[2]),
    .addr(sp_addr[5:0]),
    .write_data(sp_write_data),
    .read_data(sp_read_data[2]),
    .bist(bist),
    .bist_sel(bist_sel[3]),
    .bist_data(sp_bist_data[2])
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  function automatic logic [63:0] pattern(input int macro, input int address);
    return {32'(address * 32'h9E37_79B9 + macro), 32'(~address ^ (macro << 20))};
  endfunction

  function automatic logic [63:0] width_mask(input int macro);
    return (macro == 1) ? 64'h0000_0000_FFFF_FFFF : '1;
  endfunction

  localparam int DEPTH [3] = '{256, 512, 64};

  initial begin
    bist = '0;
    bist_sel = '0;
    if (!$value$plusargs("violate=%d", violation)) begin
      violation = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // write every word of the two-port macro, then read each back
    $display("two-port functional port");
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      tp_write_enable = 1'b1;
      tp_write_addr = 8'(a);
      tp_write_data = pattern(4, a)[31:0];
    end
    @(negedge clk);
    tp_write_enable = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      tp_read_enable = 1'b1;
      tp_read_addr = 8'(a);
      // a write in the same cycle to another row must not disturb the read
      tp_write_enable = 1'b1;
      tp_write_addr = 8'(a + 128);
      tp_write_data = pattern(4, a + 128)[31:0];
      @(negedge clk);
      tp_read_enable = 1'b0;
      tp_write_enable = 1'b0;
      check(tp_read_data != pattern(4, a)[31:0] || a == 0, "two-port data not valid one cycle after the read");
      @(negedge clk);
      check(tp_read_data == pattern(4, a)[31:0], "two-port read two cycles after the request");
      repeat (2) @(negedge clk);
      check(tp_read_data == pattern(4, a)[31:0], "two-port read data holds until the next read");
      check(tp_bist_data == tp_read_data, "two-port BIST data is the read register");
    end

    // fill and check each single-port macro
    for (int m = 0; m < 3; m++) begin
      $display("single-port macro %0d functional port", m);
      for (int a = 0; a < DEPTH[m]; a++) begin
        @(negedge clk);
        sp_enable[m] = 1'b1;
        sp_write[m] = 1'b1;
        sp_addr = 9'(a);
        sp_write_data = pattern(m, a);
      end
      @(negedge clk);
      sp_enable[m] = 1'b0;
      sp_write[m] = 1'b0;
      for (int a = DEPTH[m] - 1; a >= 0; a--) begin
        @(negedge clk);
        sp_enable[m] = 1'b1;
        sp_addr = 9'(a);
        @(negedge clk);
        sp_enable[m] = 1'b0;
        @(negedge clk);
        check(sp_read_data[m] == (pattern(m, a) & width_mask(m)), $sformatf("macro %0d read %0d", m, a));
        // a write does not change the read register
        sp_enable[m] = 1'b1;
        sp_write[m] = 1'b1;
        sp_write_data = ~pattern(m, a);
        @(negedge clk);
        sp_enable[m] = 1'b0;
        sp_write[m] = 1'b0;
        @(negedge clk);
        check(sp_read_data[m] == (pattern(m, a) & width_mask(m)), $sformatf("macro %0d holds after a write", m));
      end
    end

    // enter BIST with a quiet cycle on each side of BIST_EN
    $display("BIST port");
    @(negedge clk);
    bist.en = 1'b1;
    @(negedge clk);
    for (int a = 0; a < 512; a++) begin
      bist.men = 1'b1;
      bist.wen = 1'b1;
      bist.addr = 9'(a);
      bist.din = pattern(7, a);
      bist_sel = {a < 64, 1'b1, a < 256, a < 256};
      @(negedge clk);
    end
    bist.men = 1'b0;
    bist.wen = 1'b0;

    // read back through the BIST port; deselected macros must keep their read register
    for (int a = 0; a < 512; a++) begin
      bist.men = 1'b1;
      bist.ren = 1'b1;
      bist.addr = 9'(a);
      bist_sel = {a < 64, 1'b1, a < 256, a < 256};
      @(negedge clk);
      bist.men = 1'b0;
      bist.ren = 1'b0;
      @(negedge clk);
      check(narrow_bist_data == pattern(7, a)[31:0], "512 x 32 BIST read");
      if (a < 256) begin
        check(tp_bist_data == pattern(7, a)[31:0], "two-port BIST read");
        check(sp_bist_data[0] == pattern(7, a), "256 x 64 BIST read");
      end else begin
        check(tp_bist_data == pattern(7, 255)[31:0], "deselected two-port keeps its data");
        check(sp_bist_data[0] == pattern(7, 255), "deselected 256 x 64 keeps its data");
      end
      if (a < 64) begin
        check(sp_bist_data[2] == pattern(7, a), "64 x 64 BIST read");
      end else begin
        check(sp_bist_data[2] == pattern(7, 63), "deselected 64 x 64 keeps its data");
      end
    end

    // a functional request while BIST_EN is high reaches no macro
    if (violation == 1) begin
      $display("driving a functional read while BIST_EN is high");
      sp_enable[0] = 1'b1;
      @(negedge clk);
      sp_enable[0] = 1'b0;
    end

    // leave BIST; the macros still hold the BIST data
    @(negedge clk);
    if (violation == 2) begin
      $display("driving a BIST read in the cycle before BIST_EN falls");
      bist.men = 1'b1;
      bist.ren = 1'b1;
      bist_sel = 4'hF;
    end
    @(negedge clk);
    bist.men = 1'b0;
    bist.ren = 1'b0;
    bist.en = 1'b0;
    @(negedge clk);
    if (violation == 3) begin
      $display("driving a BIST enable without a read or write");
      bist.men = 1'b1;
      @(negedge clk);
      bist.men = 1'b0;
    end
    @(negedge clk);
    sp_enable[0] = 1'b1;
    sp_addr = 9'd17;
    @(negedge clk);
    sp_enable[0] = 1'b0;
    @(negedge clk);
    check(sp_read_data[0] == pattern(7, 17), "functional read after BIST sees the BIST data");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("SRAM bench failed");
    end
    $finish;
  end

endmodule
