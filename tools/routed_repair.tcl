# Routed repair of the place and route tool

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
