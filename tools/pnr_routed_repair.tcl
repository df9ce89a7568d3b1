# Setup, hold and the limits are repaired on extracted parasitics, each round routed and extracted again,
# and a round that loses is taken back.
repair_routed_timing -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]
