# Four-state reset check

proc say {text} { puts "check_reset: $text"; flush stdout }
proc finish {ok text} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $text"
  exit [expr {$ok ? 0 : 1}]
}

# Run the rest under a catch, so that a script error still ends in one FAIL line.
if {![info exists inside]} {
  set inside 1
  if {[catch {source [info script]} message]} { finish 0 "stopped by an error: $message" }
  exit 0
}

# arguments: [-bad] NETLIST OUT_DIR; the simulator hook comes in GATESIM
set here [file dirname [file normalize [info script]]]
source [file join $here netlist.tcl]
set bad 0
if {[lindex $argv 0] eq "-bad"} {
  set bad 1
  set argv [lrange $argv 1 end]
}
lassign $argv netlist out_dir
if {![info exists env(PDK_ROOT)]} { finish 0 "no PDK_ROOT" }
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/verilog
set rams $kit/sg13g2_sram/verilog
set start [clock seconds]

# inputs
if {$netlist eq "" || $out_dir eq ""} { finish 0 "usage: check_reset.tcl \[-bad\] NETLIST OUT_DIR" }
if {![info exists env(GATESIM)]} { finish 0 "no simulator hook (GATESIM)" }
if {![file exists $netlist]} { finish 0 "no netlist $netlist" }
file mkdir $out_dir
say "netlist $netlist"

# read the netlist
say "reading the netlist"
set outputs [read_cell_outputs $cells/sg13g2_stdcell.v]
read_netlist $netlist $outputs

# spare flops, whose reset is tied active
set spare_problems [find_spares $outputs [read_cell_pins $cells/sg13g2_stdcell.v input]]
lassign [held_spare_flops] spare_flops held_problems
lappend spare_problems {*}$held_problems
say "[array size ::spare] spare cells with their ties, [llength $spare_flops] flops among them held in reset"

# Break the reset of the flop behind m_axi_arvalid for the bad-input case. Its load enable keeps the
# unknown start value, so the output must stay X after the release.
if {$bad} {
  lassign [trace_driver m_axi_arvalid] flop pin
  if {$flop in {port none} || ![dict exists $::pins($flop) RESET_B]} { finish 0 "no flop with a reset drives m_axi_arvalid" }
  set copy $out_dir/no_reset.v
  if {[write_edited_netlist $netlist $copy [dict create $flop [dict create RESET_B 1'b1]]] != 1} {
    finish 0 "could not tie the reset of $flop"
  }
  say "bad input: reset of $flop tied off in $copy"
  set netlist $copy
}

# Watch the spare flops from the start, at every edge that the bench samples on: a held reset keeps them at
# 0 from power-up, before any reset input is asserted. The watcher is bound into the bench.
set watcher {}
if {[llength $spare_flops]} {
  set watcher $out_dir/spares.sv
  set channel [open $watcher w]
  puts $channel "// Spare flops of the reset check, written by scripts/check_reset.tcl\n"
  puts $channel "`timescale 1ns/1ps\n"
  puts $channel "module check_reset_spares;"
  puts $channel "  wire \[[expr {[llength $spare_flops] - 1}]:0\] spare_q;"
  set i 0
  foreach flop $spare_flops {
    puts $channel "  assign spare_q\[$i\] = check_reset_tb.dut.\\$flop .Q;"
    incr i
  }
  puts $channel "  int samples = 0;"
  puts $channel "  int off = 0;"
  puts $channel "  always @(check_reset_tb.clk or check_reset_tb.reg_clk or check_reset_tb.tck) #0.01 begin"
  puts $channel "    samples++;"
  puts $channel "    if (spare_q !== '0) off++;"
  puts $channel "  end"
  puts $channel "  final \$display(\"check_reset: SPARES flops [llength $spare_flops] samples %0d off %0d\", samples, off);"
  puts $channel "endmodule\n"
  puts $channel "bind check_reset_tb check_reset_spares spares();"
  close $channel
}

# files: kit cells, SRAM models, netlist, bench
set list $out_dir/files.f
set channel [open $list w]
puts $channel [join [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $rams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $rams/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $rams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $rams/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  [file normalize $netlist] $here/check_reset_tb.sv {*}$watcher] \n]
close $channel

# run the bench, echoing its own lines as they come
set log $out_dir/sim.log
say "simulating, log in $log"
set output [open $log w]
set pipe [open "|timeout 1200 $env(GATESIM) check_reset_tb $list 2>@1" r]
set result ""
set spare_result ""
set unknown_outputs {}
set wrong {}
set before ""
while {[gets $pipe line] >= 0} {
  puts $output $line
  if {![string match "check_reset: *" $line]} continue
  puts $line
  flush stdout
  if {[regexp {RESULT (.*)$} $line -> result]} continue
  if {[regexp {SPARES (.*)$} $line -> spare_result]} continue
  if {[regexp {^check_reset: X (\S+) } $line -> name]} { lappend unknown_outputs $name }
  if {[regexp {^check_reset: (WRONG|no reg_ack|key_req|ntc_ready)} $line]} { lappend wrong $line }
  if {[regexp {before reset: (\d+) of (\d+) control outputs unknown} $line -> before]} continue
}
close $output
set status [catch {close $pipe} message]
set seconds [expr {[clock seconds] - $start}]

# verdict: the run must end, start from X, and see no X after any release
if {$status} { finish 0 "simulation ended with an error after $seconds s, see $log" }
if {![regexp {^unknowns (\d+) failures (\d+) samples (\d+)$} $result -> unknowns failures samples]} {
  finish 0 "no result from the bench ($result) after $seconds s, see $log"
}
if {$before eq "" || $before == 0} { finish 0 "the control outputs were known before any reset, so the run did not start from X" }
if {$unknowns > 0} {
  finish 0 "$unknowns samples with X on [join [lsort -unique $unknown_outputs] {, }], $samples samples, $seconds s"
}
if {$failures > 0} { finish 0 "$failures wrong values after reset, $seconds s" }

# spare flops: each a real spare, held at 0 in every sample
if {[llength $spare_problems]} {
  finish 0 "[llength $spare_problems] problems with spare cells, first: [lindex $spare_problems 0]"
}
set held_text ""
if {[llength $spare_flops]} {
  if {![regexp {^flops (\d+) samples (\d+) off (\d+)$} $spare_result -> watched spare_samples off] || !$spare_samples} {
    finish 0 "no result for the spare flops from the bench ($spare_result), see $log"
  }
  if {$off > 0} { finish 0 "a spare flop was not 0 in $off of $spare_samples samples, $seconds s" }
  set held_text ", $watched spare flops held at 0 in all $spare_samples samples"
}
finish 1 "no X on 12 control outputs in $samples samples after each reset, $before unknown before reset$held_text, $seconds s"
