// Scan guard

module its_scan_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic core_scan_enable,
  output logic register_scan_enable,
  output logic clear
);

  // An engine needs two edges of clear, one to load its registered gate enable
  // and one to zero its state behind the open gate. Two more edges cover the
  // rise of test_mode, which is not timed to clk.
  localparam int CLEAR_CYCLES = 4;
  localparam int COUNT_W = $clog2(CLEAR_CYCLES);

  logic guard_rst_n;
  logic [COUNT_W-1:0] clear_count_q;
  logic cleared_q;

  // hold the guard at its start in reset and outside test mode
  assign guard_rst_n = rst_n & test_mode;

  // count the clear cycles after test mode rises
  always_ff @(posedge clk or negedge guard_rst_n) begin
    if (!guard_rst_n) begin
      clear_count_q <= '0;
      cleared_q <= 1'b0;
    end else if (!cleared_q) begin
      clear_count_q <= clear_count_q + COUNT_W'(1);
      cleared_q <= clear_count_q == COUNT_W'(CLEAR_CYCLES - 1);
    end
  end

  assign clear = test_mode & ~cleared_q;

  // Drive each scan enable from one kit cell of fixed name, because the scan
  // step connects the scan flops to that cell's output. The register-port chain
  // holds no key, so its enable waits for no clear and needs no clk flop.
  (* keep *)
  sg13g2_and3_1 u_core_scan_cell (
    .A(scan_en),
    .B(test_mode),
    .C(cleared_q),
    .X(core_scan_enable)
  );

  (* keep *)
  sg13g2_and2_1 u_register_scan_cell (
    .A(scan_en),
    .B(test_mode),
    .X(register_scan_enable)
  );

  // check that scan acts only after the clear
  scan_only_when_cleared: assert property (@(posedge clk)
    core_scan_enable |-> cleared_q);

endmodule
