# Routed repair of the place and route tool

# Slew and capacitance keep ECO_SLEW_MARGIN percent of their limits in hand, because sign-off extracts the
# slow corner with larger wire values than the flow's rules.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
