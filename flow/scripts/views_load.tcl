# Final layout at one corner

# technology, cells and macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}

# Liberty of the corner that VIEWS_CORNER names; the SRAM views name the fast corner at -55 C
if {[info exists env(VIEWS_CORNER)]} {
  set corner $env(VIEWS_CORNER)
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  foreach macro $env(MACRO_NAMES) {
    read_liberty $env(KIT_DIR)/sg13g2_sram/lib/${macro}_${suffix}.lib
  }
}

# layout
read_db $env(FLOW_DIR)/final/$env(DESIGN_NAME).odb
set views $env(VIEWS_DIR)
