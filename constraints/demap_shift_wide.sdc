# The compact derivative with the wide channel store, shift mode: the base periods and budgets.
# MODE
set scan_enable 1

# PERIODS
set demap_period 10000.0
set dec_period 10000.0

# PORT BUDGETS
set tone_input_budget [expr {0.4 * $demap_period}]
set tone_output_budget [expr {0.4 * $demap_period}]
set llr_input_budget [expr {0.4 * $dec_period}]
set llr_output_budget [expr {0.4 * $dec_period}]
set scan_budget_share 0.4

# CROSSINGS
# The maximum delay of every asynchronous path: one functional demap period.
set crossing_bound 888.88

source [file join [file dirname [info script]] demap_common_wide.sdc]
