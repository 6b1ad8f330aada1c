# Scan shift and key check

proc say {text} { puts "check_scan: $text"; flush stdout }
set problems {}
proc problem {text} {
  lappend ::problems $text
  say "problem: $text"
}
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

# arguments: [-bad link|keyfile|plain] NETLIST CHAIN_LIST OUT_DIR; the simulator hook comes in GATESIM
set here [file dirname [file normalize [info script]]]
source [file join $here netlist.tcl]
set bad ""
if {[lindex $argv 0] eq "-bad"} {
  set bad [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
lassign $argv netlist chain_list out_dir
if {![info exists env(PDK_ROOT)]} { finish 0 "no PDK_ROOT" }
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/verilog
set rams $kit/sg13g2_sram/verilog
set start [clock seconds]

# rising edges of clk that the interface asks for between test_mode and the first shift
set scan_wait 5

# chains of the specification: 16 on clk, then one on reg_clk
set chain_count 17
set key_pattern {u_key_port.*key_word*}

# inputs
if {$netlist eq "" || $chain_list eq "" || $out_dir eq ""} {
  finish 0 "usage: check_scan.tcl \[-bad link|keyfile|plain\] NETLIST CHAIN_LIST OUT_DIR"
}
if {$bad ni {"" link keyfile plain}} { finish 0 "unknown bad-input case $bad" }
if {![info exists env(GATESIM)]} { finish 0 "no simulator hook (GATESIM)" }
foreach file [list $netlist $chain_list] {
  if {![file exists $file]} { finish 0 "no file $file" }
}
file mkdir $out_dir
say "netlist $netlist, chains $chain_list"

# read the chain list, one block a chain
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  set number -1
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> number clock length in out]} {
      dict set chains $number [dict create clock $clock length $length in $in out $out flops {}]
      continue
    }
    if {$number < 0 || [llength $line] != 1} {
      close $channel
      finish 0 "line $line_number of $path not understood: $line"
    }
    dict with chains $number { lappend flops $line }
  }
  close $channel
  return $chains
}
set chains [read_chains $chain_list]

# read the netlist
say "reading the netlist"
set outputs [read_cell_outputs $cells/sg13g2_stdcell.v]
read_netlist $netlist $outputs
# flops only: tie cells that layout names after the flop they feed match the same patterns
proc flops_named {pattern} {
  lmap inst [array names ::cell $pattern] {expr {[dict exists $::pins($inst) Q] ? $inst : [continue]}}
}
set key_flops [lsort -dictionary [flops_named $key_pattern]]
say "[array size ::cell] instances, [llength $key_flops] key flops"
if {[llength $key_flops] != 256} { problem "[llength $key_flops] key flops match $key_pattern, not 256" }

# Bad inputs: move one SCD link past a flop, or name a key flop in the chain list.
if {$bad eq "link"} {
  set flops [dict get $chains 1 flops]
  set middle [expr {[llength $flops] / 2}]
  set skipped [lindex $flops [expr {$middle - 1}]]
  set moved [lindex $flops $middle]
  set net [dict get $::pins($skipped) SCD]
  set copy $out_dir/link_moved.v
  if {[write_edited_netlist $netlist $copy [dict create $moved [dict create SCD [written_net $net]]]] != 1} {
    finish 0 "could not move the SCD link of $moved"
  }
  say "bad input: SCD of $moved now skips $skipped in $copy"
  set netlist $copy
  read_netlist $netlist $outputs
}
if {$bad eq "keyfile"} {
  set key_flop [lindex $key_flops 0]
  dict with chains 0 {
    set flops [linsert $flops 10 $key_flop]
    incr length
  }
  say "bad input: $key_flop named in chain 0 of the list"
}

# A scan flop off the chains whose scan enable is tied low works as a plain flop in every mode, as the reset
# synchronizers do. Release 1.5's reset stages of the BIST fail bits are such flops on spare cells.
proc tied_low_enable {inst} {
  lassign [trace_driver [dict get $::pins($inst) SCE]] driver pin flips
  expr {$driver ni {port none} && [string match sg13g2_tielo* $::cell($driver)] && $flips % 2 == 0}
}

# Bad input: give the first such flop outside the spare groups its own data as scan enable.
if {$bad eq "plain"} {
  set loosened ""
  foreach inst [lsort [array names ::cell]] {
    if {[dict exists $::pins($inst) SCD] && ![string match spare_* $inst] && [tied_low_enable $inst]} {
      set loosened $inst
      break
    }
  }
  if {$loosened eq ""} { finish 0 "no scan flop with its scan enable tied low to loosen" }
  set copy $out_dir/enable_loosened.v
  set data [dict get $::pins($loosened) D]
  if {[write_edited_netlist $netlist $copy [dict create $loosened [dict create SCE [written_net $data]]]] != 1} {
    finish 0 "could not move the scan enable of $loosened"
  }
  say "bad input: SCE of $loosened now on its data net in $copy"
  set netlist $copy
  read_netlist $netlist $outputs
}

# the list against the specification
if {[dict size $chains] != $chain_count} { problem "[dict size $chains] chains listed, not $chain_count" }
dict for {number chain} $chains {
  set expected_clock [expr {$number == $chain_count - 1 ? "reg_clk" : "clk"}]
  if {[dict get $chain clock] ne $expected_clock} { problem "chain $number is on [dict get $chain clock], not $expected_clock" }
  if {[dict get $chain in] ne "scan_in\[$number\]" || [dict get $chain out] ne "scan_out\[$number\]"} {
    problem "chain $number runs from [dict get $chain in] to [dict get $chain out]"
  }
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    problem "chain $number lists [llength [dict get $chain flops]] flops for length [dict get $chain length]"
  }
  foreach flop [dict get $chain flops] {
    if {[string match $key_pattern $flop]} { problem "key flop $flop is listed on chain $number" }
  }
}

# Follow each chain in the netlist from scan_out back to scan_in through the SCD pins, over buffers, delay
# cells and inverters, and compare it with the list.
proc is_scan_flop {inst} { expr {[info exists ::cell($inst)] && [dict exists $::pins($inst) SCD]} }
set on_chain [dict create]
set traced_total 0
dict for {number chain} $chains {
  set out [dict get $chain out]
  if {![info exists ::port_dir($out)]} {
    problem "chain $number is listed but the netlist has no port $out"
    continue
  }
  set traced {}
  set inversions 0
  set net $out
  set reason ""
  while 1 {
    lassign [trace_driver $net] inst pin flips
    incr inversions $flips
    if {$inst eq "port"} {
      if {$pin ne [dict get $chain in]} { set reason "reaches port $pin" }
      break
    }
    if {$inst eq "none" || ![is_scan_flop $inst] || $pin ne "Q"} {
      set reason "is driven by [expr {$inst eq "none" ? "nothing" : "$::cell($inst) $inst pin $pin"}]"
      break
    }
    if {[dict exists $on_chain $inst]} {
      set reason "runs into $inst a second time"
      break
    }
    dict set on_chain $inst $number
    lappend traced $inst
    set net [dict get $::pins($inst) SCD]
  }
  set traced [lreverse $traced]
  incr traced_total [llength $traced]
  if {$reason ne ""} { problem "chain $number breaks [llength $traced] flops back from $out, where net $net $reason" }
  if {$inversions % 2} { problem "chain $number inverts its data" }
  foreach inst $traced {
    if {[string match $key_pattern $inst]} { problem "key flop $inst is on chain $number in the netlist" }
  }
  set listed [dict get $chain flops]
  if {$traced ne $listed} {
    for {set i 0} {$i < min([llength $traced], [llength $listed])} {incr i} {
      if {[lindex $traced $i] ne [lindex $listed $i]} break
    }
    problem "chain $number has [llength $traced] flops in the netlist and [llength $listed] in the list, first apart at\
      position $i ([lindex $traced $i] against [lindex $listed $i])"
  }
  say "chain $number on [dict get $chain clock]: [llength $listed] flops listed, [llength $traced] traced in the netlist"
}

# Spare flops stay off the chains: their reset is tied active, so they hold 0 in shift and capture.
foreach text [find_spares $outputs [read_cell_pins $cells/sg13g2_stdcell.v input]] { problem $text }
lassign [held_spare_flops] spare_flops held_problems
foreach text $held_problems { problem $text }
say "[array size ::spare] spare cells with their ties, [llength $spare_flops] flops among them on no chain, held in reset in shift\
  and capture"
set scan_flops [lmap inst [array names ::cell] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set spare_set [dict create]
foreach inst $spare_flops { dict set spare_set $inst 1 }
set plain_flops {}
foreach inst [lsort $scan_flops] {
  if {[dict exists $on_chain $inst] || [dict exists $spare_set $inst]} continue
  if {[tied_low_enable $inst]} { lappend plain_flops $inst }
}
if {[llength $plain_flops] > 0} {
  say "[llength $plain_flops] scan flops off the chains with their scan enable tied low: [join $plain_flops {, }]"
}
set loose [expr {[llength $scan_flops] - [dict size $on_chain] - [llength $spare_flops] - [llength $plain_flops]}]
say "[llength $scan_flops] scan flops, $traced_total on the traced chains, [llength $spare_flops] spares and\
  [llength $plain_flops] tied-low flops apart"
if {$loose > 0} { problem "$loose scan flops are on no chain" }
foreach inst $key_flops {
  if {[is_scan_flop $inst]} { problem "key flop $inst is a scan flop" }
}

# scan_en must act only in test mode, so no scan or gate test enable may take it straight from the pin
set direct 0
foreach inst [array names ::cell] {
  if {![dict exists $::pins($inst) SCE]} continue
  lassign [trace_driver [dict get $::pins($inst) SCE]] source source_pin
  if {$source eq "port" && $source_pin eq "scan_en"} { incr direct }
}
if {$direct} { problem "$direct scan enables of flops and clock gates come straight from the scan_en pin, so scan_en acts\
  while test_mode is low" }

# pseudo-random bits, one stream a chain and pass, seeded with the chain number
proc pattern {chain pass count} {
  set x [expr {(0x9e3779b9 ^ (($chain + 1) * 0x01000193) ^ ($pass << 24)) & 0xffffffff}]
  set bits {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {($x ^ ($x << 13)) & 0xffffffff}]
    set x [expr {$x ^ ($x >> 17)}]
    set x [expr {($x ^ ($x << 5)) & 0xffffffff}]
    lappend bits [expr {$x & 1}]
  }
  return $bits
}
set longest 0
dict for {number chain} $chains { set longest [expr {max($longest, [dict get $chain length])}] }
set cycles [expr {$longest + 64}]
foreach pass {1 2} {
  dict for {number chain} $chains { set bits($number,$pass) [pattern $number $pass $cycles] }
}

# a key with no pattern in its words
set key {}
set x 0x2545f491
for {set w 0} {$w < 8} {incr w} {
  set x [expr {($x * 1103515245 + 12345) & 0xffffffff}]
  set y [expr {($x * 2654435761) & 0xffffffff}]
  lappend key [format %08x [expr {$x ^ ($y >> 7)}]]
}

# patterns, key and wait for the bench, and the probes of key and engine-state flops by name
proc vector {pass t} {
  set word ""
  for {set n [expr {$::chain_count - 1}]} {$n >= 0} {incr n -1} {
    append word [expr {[info exists ::bits($n,$pass)] ? [lindex $::bits($n,$pass) $t] : 0}]
  }
  return "17'b$word"
}
set state_flops [lsort -dictionary [flops_named {*mac_engine.state\[*}]]
if {![llength $state_flops]} { problem "no engine-state flops found" }
set setup $out_dir/setup.sv
set channel [open $setup w]
puts $channel "// Scan check setup, written by scripts/check_scan.tcl\n"
puts $channel "package check_scan_setup;"
puts $channel "  localparam int SHIFT_CYCLES = $cycles;"
puts $channel "  localparam int SCAN_WAIT = $scan_wait;"
puts $channel "  localparam logic \[31:0\] KEY \[8\] = '{[join [lmap word $key {string cat 32'h $word}] {, }]};"
foreach pass {1 2} name {PATTERN_FIRST PATTERN_SECOND} {
  set words {}
  for {set t 0} {$t < $cycles} {incr t} { lappend words [vector $pass $t] }
  puts $channel "  localparam logic \[16:0\] $name \[$cycles\] = '{[join $words {, }]};"
}
puts $channel "endpackage\n"
puts $channel "module check_scan_probes;"
puts $channel "  wire \[[expr {max(1, [llength $key_flops]) - 1}]:0\] key_probe;"
puts $channel "  wire \[[expr {max(1, [llength $state_flops]) - 1}]:0\] state_probe;"
foreach group {key_probe state_probe} flops [list $key_flops $state_flops] {
  set i 0
  foreach flop $flops {
    puts $channel "  assign $group\[$i\] = check_scan_tb.dut.\\$flop .Q;"
    incr i
  }
}
puts $channel "endmodule"
close $channel

set list $out_dir/files.f
set channel [open $list w]
puts $channel [join [list $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $rams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $rams/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $rams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $rams/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  [file normalize $netlist] [file normalize $setup] $here/check_scan_tb.sv] \n]
close $channel

# run one test of the bench, keep its scan_out streams and probes, and echo its progress
proc simulate {test} {
  set log $::out_dir/$test.log
  say "simulating the $test test, log in $log"
  set output [open $log w]
  set pipe [open "|timeout 1800 $::env(GATESIM) check_scan_tb $::out_dir/files.f +test=$test 2>@1" r]
  set done 0
  while {[gets $pipe line] >= 0} {
    puts $output $line
    if {[regexp {^SO (\d+) (\d+) ([01xzXZ]+)$} $line -> pass t word]} {
      for {set n 0} {$n < $::chain_count} {incr n} {
        lappend ::stream($n,$pass) [string tolower [string index $word [expr {$::chain_count - 1 - $n}]]]
      }
      continue
    }
    if {[regexp {^(KEYPROBE|STATEPROBE) (\S+) (\S+)$} $line -> probe when value]} {
      set ::probe($probe,$when) [string tolower $value]
      continue
    }
    if {[string match "check_scan: DONE" $line]} { set done 1 }
    if {[string match "check_scan: *" $line]} {
      puts $line
      flush stdout
      if {[regexp {ENGINE (no|first beat not)} $line]} { problem "the engine was not loaded: $line" }
    }
  }
  close $output
  if {[catch {close $pipe}] || !$done} { finish 0 "the $test test did not run to its end, see $log" }
}

simulate shift
simulate key
simulate alone

# every pass must have given a whole stream on every scan_out
proc full_stream {number pass} {
  if {[info exists ::stream($number,$pass)] && [llength $::stream($number,$pass)] == $::cycles} { return 1 }
  problem "chain $number: no full scan_out stream in pass $pass"
  return 0
}
dict for {number chain} $chains {
  foreach pass {3 4} { full_stream $number $pass }
}

# streams of both passes: after exactly its length each chain must give back what went in
set captured_changed 0
set captured_unknown 0
dict for {number chain} $chains {
  set length [dict get $chain length]
  foreach pass {1 2} {
    if {![full_stream $number $pass]} continue
    set seen $stream($number,$pass)
    set sent $bits($number,$pass)
    set unknown 0
    set wrong 0
    for {set t $length} {$t < $cycles} {incr t} {
      set value [lindex $seen $t]
      if {$value ni {0 1}} { incr unknown } elseif {$value != [lindex $sent [expr {$t - $length}]]} { incr wrong }
    }
    if {$unknown || $wrong} {
      set found ""
      for {set delay 0} {$delay < $cycles - 32} {incr delay} {
        set ok 1
        for {set t $delay} {$t < $cycles} {incr t} {
          if {[lindex $seen $t] ne [lindex $sent [expr {$t - $delay}]]} { set ok 0; break }
        }
        if {$ok} { set found $delay; break }
      }
      set what [expr {$pass == 1 ? "shift" : "shift after capture"}]
      if {$found ne ""} {
        problem "chain $number: $what gives the pattern back after $found cycles, not $length"
      } else {
        problem "chain $number: $what differs in $wrong bits and has $unknown unknown bits after $length cycles"
      }
    }
  }

  # capture: what came out first in pass 2 against what pass 1 had loaded
  if {[info exists stream($number,2)]} {
    for {set t 0} {$t < $length} {incr t} {
      set value [lindex $stream($number,2) $t]
      set loaded [lindex $bits($number,1) [expr {$cycles - $length + $t}]]
      if {$value ni {0 1}} { incr captured_unknown } elseif {$value != $loaded} { incr captured_changed }
    }
  }
}
say "capture changed $captured_changed flops and left $captured_unknown unknown"
if {$captured_changed == 0} { problem "the capture cycle changed no flop" }

# key: loaded before test_mode, zero after it, and in no engine state or stream afterwards
proc hex_bits {hex width} {
  set bits {}
  foreach digit [lreverse [split $hex ""]] {
    if {[string is xdigit $digit]} {
      scan $digit %x value
      foreach shift {0 1 2 3} { lappend bits [expr {($value >> $shift) & 1}] }
    } else {
      lappend bits x x x x
    }
  }
  return [lrange $bits 0 $width-1]
}
set key_bits {}
foreach word $key {
  scan $word %x value
  for {set b 0} {$b < 32} {incr b} { lappend key_bits [expr {($value >> $b) & 1}] }
}

# key words in a list of bits, least significant bit first, at any offset and in both directions
proc find_key {bits} {
  set text [join $bits ""]
  set hits {}
  for {set w 0} {$w < 8} {incr w} {
    set word [join [lrange $::key_bits [expr {32 * $w}] [expr {32 * $w + 31}]] ""]
    foreach form [list $word [string reverse $word]] {
      if {[string first $form $text] >= 0} { lappend hits $w }
    }
  }
  return [lsort -unique $hits]
}

# values of named flops, grouped into registers by the name before their last index
proc registers {values} {
  set groups [dict create]
  dict for {flop value} $values {
    if {[regexp {^(.*)\[(\d+)\](\$.*)?$} $flop -> base index]} { dict set groups $base $index $value }
  }
  set vectors [dict create]
  dict for {base bits} $groups {
    set vector {}
    foreach index [lsort -integer [dict keys $bits]] { lappend vector [dict get $bits $index] }
    dict set vectors $base $vector
  }
  return $vectors
}

foreach name {KEYPROBE,before KEYPROBE,after STATEPROBE,before} {
  if {![info exists probe($name)]} { finish 0 "the key test printed no $name" }
}
set key_order [lsort -dictionary $key_flops]
set key_before [hex_bits $probe(KEYPROBE,before) [llength $key_flops]]
set key_after [hex_bits $probe(KEYPROBE,after) [llength $key_flops]]
set held [dict create]
foreach flop $key_order value $key_before { dict set held $flop $value }
if {[dict get [registers $held] u_key_port.key_word] ne $key_bits} { problem "the key flops did not hold the key before test_mode" }
if {[lsearch -not -exact $key_after 0] >= 0} { problem "the key flops are not all zero after test_mode: $probe(KEYPROBE,after)" }

set state_before [dict create]
foreach flop $state_flops value [hex_bits $probe(STATEPROBE,before) [llength $state_flops]] { dict set state_before $flop $value }
set exposed {}
dict for {base vector} [registers $state_before] {
  if {[llength [find_key $vector]]} { lappend exposed $base }
}
say "[llength $exposed] engine states held key words before test_mode"
if {![llength $exposed]} { problem "no engine held the key before test_mode, so the shift could not show it" }

# values of the flops as a pass shifted them out, by name, and the key words seen on each scan_out
proc shifted_out {pass} {
  set values [dict create]
  dict for {number chain} $::chains {
    if {![info exists ::stream($number,$pass)]} continue
    set seen $::stream($number,$pass)
    set flops [dict get $chain flops]
    set length [llength $flops]
    for {set t 0} {$t < min($length, [llength $seen])} {incr t} {
      dict set values [lindex $flops [expr {$length - 1 - $t}]] [lindex $seen $t]
    }
    foreach w [find_key $seen] { problem "key word $w on scan_out\[$number\] in pass $pass" }
  }
  return $values
}

# scan_en alone: no chain may shift, and no key word may come out
dict for {number chain} $chains {
  if {![info exists stream($number,4)]} continue
  set length [dict get $chain length]
  set shifting 1
  for {set t $length} {$t < $cycles} {incr t} {
    if {[lindex $stream($number,4) $t] ne [lindex $bits($number,1) [expr {$t - $length}]]} {
      set shifting 0
      break
    }
  }
  if {$shifting} { problem "chain $number shifts with scan_en while test_mode is low" }
}
dict for {base vector} [registers [shifted_out 4]] {
  foreach w [find_key $vector] { problem "key word $w shifted out of $base with scan_en alone" }
}

# test mode after the wait
set shifted [shifted_out 3]
set after [registers $shifted]
dict for {base vector} $after {
  foreach w [find_key $vector] { problem "key word $w shifted out of $base" }
}

# Count the flops of those states that held a key bit of 1 and still read 1 when shifted out. A cleared state
# reads 0 in all of them, and a broken chain can hide a whole word but not every bit.
set held_ones 0
set kept_ones 0
dict for {base vector} [registers $state_before] {
  if {$base ni $exposed || ![dict exists $after $base]} continue
  set text [join $vector ""]
  set out [dict get $after $base]
  for {set w 0} {$w < 8} {incr w} {
    set word [lrange $key_bits [expr {32 * $w}] [expr {32 * $w + 31}]]
    for {set offset [string first [join $word ""] $text]} {$offset >= 0} {set offset [string first [join $word ""] $text [expr {$offset + 1}]]} {
      foreach bit $word value [lrange $out $offset [expr {$offset + 31}]] {
        if {$bit == 1} {
          incr held_ones
          if {$value eq "1"} { incr kept_ones }
        }
      }
    }
  }
}
say "key bits of 1 in the engine states before test_mode: $held_ones, still 1 when shifted out: $kept_ones"
if {$kept_ones > 0} { problem "$kept_ones key bits of the engine states reached scan_out" }
set seconds [expr {[clock seconds] - $start}]

# verdict
if {[llength $problems]} { finish 0 "[llength $problems] problems, first: [lindex $problems 0] ($seconds s)" }
set lengths [lmap number [dict keys $chains] {dict get $chains $number length}]
finish 1 "[dict size $chains] chains of $traced_total flops (lengths [join $lengths ,]) shift the pattern in exactly\
  their length, capture changed $captured_changed flops, no key word in [dict size $shifted] shifted flops,\
  key flops zero after test_mode, [llength $spare_flops] spare flops held in reset on no chain ($seconds s)"
