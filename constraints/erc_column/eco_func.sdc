# erc_column functional mode, next stepping

# Base constraints
source constraints/erc_column/func.sdc

# Hold uncertainty and data transition limit of the next stepping
# Correlation on a sibling part raised the hold uncertainty from 6 to 10 ps and lowered the
# limit on data nets from 150 to 110 ps. Clock nets keep their 80 ps, and clocks, budgets and
# exceptions stay as the base constraints set them.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
