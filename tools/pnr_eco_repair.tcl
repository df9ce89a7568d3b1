# Setup and recovery repair of the ECO stage, on sign-off's parasitics. The clock tree stays as built
# (port budgets), and a crowded die is not placed again behind the tree, so that only the cells that the
# repair adds or resizes move; the ECO stage then legalizes those alone.
repair_timing -setup -skip_last_gasp -skip_placing_again -setup_margin $::eco_setup_margin
