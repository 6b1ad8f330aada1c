# Layout picture

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach macro $env(MACRO_NAMES) {
  read_lef $env(KIT_DIR)/sg13g2_sram/lef/$macro.lef
}
read_def $env(IMAGE_DEF)

# cells, macros and regions, without the supply grid
set options {}
foreach option {Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
save_image -width 1200 {*}$options $env(IMAGE_PNG)
