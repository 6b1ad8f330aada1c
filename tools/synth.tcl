# Scrubber synthesis

# output folder, then the RTL files; run from the project root, where the constraints find their parts
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
file mkdir $out_dir

set_thread_count 8

# slow corner, standard cells first for the units, then the macros
# The cells come from the same copy of the library as in layout and sign-off.
read_liberty $env(SLOW_LIB_FILES)
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires of the process, cells and macros
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# The kit bars lgcp_1, sighold and dfrbp_2. Its slgcp_1 stays free because it is the clock gate
# (a barred gate is an error), and the scan flops are barred so that the scan step finds only plain flops.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1}

# Keep every register of the RTL under its own name and polarity, so that the sign-off check of the netlist
# against the RTL can pair them; constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates with the test enable cell
set_clock_gating -cells sg13g2_slgcp_1
set_reset_inputs {rst_n reg_rst_n trst_n}

# Keep each MAC engine whole, so that every cell of an engine carries its instance name for the
# placement guides; elsewhere only registers keep names. The borders stay as written (-ports): logic shared
# across them was chained through several engines, which the guides then pulled apart.
set_keep_hierarchy -ports its_mac_engine
read_rtl -top its_scrubber {*}$rtl_files
read_sdc -read_dir /opt/signoff flow/constraints/its_scrubber.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/its_scrubber.results.txt
report_cell_usage > $out_dir/its_scrubber.cells.txt
report_estimate > $out_dir/its_scrubber.estimate.txt
write_netlist -flat -paths $out_dir/its_scrubber.synth.v
