# Libraries and a saved database, for the stages of ECO 1

set_thread_count $env(NUM_CORES)

# technology, cells and macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}

# one corner, or several with their names
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty {*}$options $lib
  }
  foreach macro $env(MACRO_NAMES) {
    read_liberty {*}$options $env(KIT_DIR)/sg13g2_sram/lib/${macro}_${suffix}.lib
  }
}

# the database, then the constraints with the clocks propagated
read_db $eco_database
read_sdc $env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/scripts/corners.tcl
set_corner_rc $corners
