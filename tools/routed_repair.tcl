# Routed repair of the place and route tool

# The slow pass repairs setup, slew and capacitance; the fast pass repairs hold only. Each extracts with its
# corner's rules.
if {$::env(ECO_PASS) eq "hold"} {
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::eco_rules]
} else {
  # with area recovery, the first round gives slack well beyond the margin for area
  set recover [expr {[info exists ::env(ROUTED_RECOVERY)] && $::env(ROUTED_RECOVERY) ? {-recover} : {}}]
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold {*}$recover \
    -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
    -extract_args [list -ext_model_file $::eco_rules]
}
