# Constraints of one mode

source flow/scripts/views_load.tcl

# The mode's file is read as sign-off reads it, on the extracted slow corner with the tree built, so the
# budgets' reference pins are resolved; write_sdc then gives one file without sources.
read_spef $views/$env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
read_sdc flow/constraints/$env(VIEWS_MODE).sdc
write_sdc $views/$env(DESIGN_NAME)_$env(VIEWS_MODE).sdc
