# Timing model of one corner

source flow/scripts/views_load.tcl

# parasitics first, since the port budgets count from the clock arrival that they give
read_spef $views/$env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
read_sdc $env(VIEWS_MODEL_SDC)

write_timing_model -library_name $env(DESIGN_NAME)_$corner $views/$env(DESIGN_NAME)_$corner.lib
