# Libraries and design

set_thread_count $env(NUM_CORES)

# technology, cells and macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}

# slow corner alone, or slow and fast from the clock tree on
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  # the SRAM views name the fast corner at -55 C
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty {*}$options $lib
  }
  foreach macro $env(MACRO_NAMES) {
    read_liberty {*}$options $env(KIT_DIR)/sg13g2_sram/lib/${macro}_${suffix}.lib
  }
}

# previous stage, or the netlist at the first
if {[info exists previous_stage]} {
  read_db $env(FLOW_DIR)/$previous_stage.odb
} else {
  read_verilog $env(SYNTH_NETLIST)
  link_design $env(DESIGN_NAME)
}
read_sdc $env(SDC_FILE)

# wire values of each corner
source flow/scripts/corners.tcl
set_corner_rc $corners

# the wires between the ports and their own buffers, clock ports left out
proc port_wires {} {
  set nets {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend nets [get_nets -of_objects $port]
  }
  return $nets
}
