# Scan flop swap

set previous_stage 2_grid
source flow/scripts/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# plain flop and its scan twin, which keeps the reset and adds SCD and SCE
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
source flow/scripts/clock_root.tcl

# scan enables: the guard's cells, core for clk and register port for reg_clk
# The core enable rises only in test mode after the engines are cleared, so the key never reaches a chain.
proc enable_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "scan: no scan enable cell $name"
    exit 1
  }
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "scan_enable_[string map {. _} [$inst getName]]"]
  }
  return [$output getNet]
}
set scan_enable(clk) [enable_net $env(SCAN_ENABLE_CORE)]
set scan_enable(reg_clk) [enable_net $env(SCAN_ENABLE_REGISTER)]

# swap every plain flop but the key flops, the TAP and the scan guard
# The chains are stitched later, so until then each scan input reads the flop's own D and the flop loads D in
# either mode. The flop keeps its name and its fence or guide.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set skip 0
  foreach pattern $env(SCAN_SKIP) {
    if {[string match $pattern $plain]} { set skip 1 }
  }
  if {$skip} { incr skipped; continue }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  set root [clock_root [dict get $nets CLK]]
  if {![info exists scan_enable($root)]} {
    puts "scan: $name is clocked from '$root', which has no scan enable"
    exit 1
  }
  [$twin findITerm SCE] connect $scan_enable($root)
  [$twin findITerm SCD] connect [dict get $nets D]
  if {$group ne "NULL"} { $group addInst $twin }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $skipped left plain (key and TAP)"

# open the inferred clock gates in shift as well
# Synthesis ties the test enable of the gates that it infers low; the scan enable must open them while the
# chains shift, each from the enable of its own clock. The gates of the TAP, on tck, stay shut: its flops are
# not scanned, and a scan enable would cross into tck.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$net eq "NULL" || ![info exists scan_enable($root)] || $net eq $scan_enable($root)} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable($root)
  incr opened
}
# drop the tie cells that fed nothing else
foreach driver [lsort -unique $ties] {
  if {![string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  set loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
  }
  if {$loads > 0} continue
  set nets [lmap iterm [$driver getITerms] {$iterm getNet}]
  odb::dbInst_destroy $driver
  foreach net $nets { if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net } }
}
puts "scan: $opened inferred clock gates opened by the scan enables"

# supply pins of the new cells
global_connect

# checkpoint
write_db $env(FLOW_DIR)/3_scan.odb
write_def $env(FLOW_DIR)/3_scan.def
