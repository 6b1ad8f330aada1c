# Libraries and design

set_thread_count $env(NUM_CORES)

# technology, cells and macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}

# slow corner
foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# previous stage, or the netlist at the first
if {[info exists previous_stage]} {
  read_db $env(FLOW_DIR)/$previous_stage.odb
} else {
  read_verilog $env(SYNTH_NETLIST)
  link_design $env(DESIGN_NAME)
}
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
