# Power of one workload

# typical corner, cells and macros
foreach lib $env(TYP_LIB_FILES) {
  read_liberty $lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# design, from the layout where wires are estimated, else from the netlist
if {$env(POWER_PARASITICS) eq "placement"} {
  read_lef $env(TECH_LEF)
  read_lef $env(SC_LEF)
  foreach macro $env(MACRO_NAMES) {
    read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
  }
  read_def $env(POWER_DEF)
} else {
  read_verilog $env(POWER_NETLIST)
  link_design $env(DESIGN_NAME)
}
read_sdc $env(POWER_SDC)

# parasitics and clock tree
switch $env(POWER_PARASITICS) {
  spef {
    read_spef $env(POWER_SPEF)
    set_propagated_clock [all_clocks]
  }
  placement {
    source $env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
  }
}
report_parasitic_annotation

# activity of the window
read_saif -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)
report_activity_annotation

# power by group, then by instance for the breakdown by unit
report_power -digits 6
report_power -format json -digits 6 > $env(POWER_REPORT)
report_power -instances [get_cells *] -format json -digits 6 > $env(POWER_INSTANCES)
