# Setup, hold and the limits are repaired on extracted parasitics, each round routed and extracted again,
# and a round that loses is taken back.
# The clock tree stays as built, for the port budgets, and setup keeps 0.2 ns in hand, since sign-off
# extracts the slow corner with 12 % more capacitance than these rules.
repair_routed_timing -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules] \
    -repair_args {-skip_last_gasp} -setup_margin 0.2
