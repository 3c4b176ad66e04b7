# The 1.25 GHz speed grade of revision B, functional mode.
# MODE
set scan_enable 0

# PERIODS
set demap_period 800.0
set dec_period 1000.0

# PORT BUDGETS
# Revision B's budgets in ps: the top's wires keep their delays when the
# clock rises, so the tone input budget is 56% of the period here.
set tone_input_budget 445.0
set tone_output_budget 356.0
set llr_input_budget 400.0
set llr_output_budget 520.0
set scan_budget_share 0.4

# CROSSINGS
# The maximum delay of every asynchronous path: one functional demap period.
set crossing_bound 800.0

source [file join [file dirname [info script]] demap_common.sdc]
