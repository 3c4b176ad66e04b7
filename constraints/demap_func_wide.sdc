# The compact derivative with the wide channel store, functional mode: revision B's periods and budgets.
# MODE
set scan_enable 0

# PERIODS
set demap_period 888.88
set dec_period 1000.0

# PORT BUDGETS
# Revision B raises the tone input and LLR output delays. llr_ready keeps its
# 400 ps in both revisions.
set tone_input_budget 445.0
set tone_output_budget [expr {0.4 * $demap_period}]
set llr_input_budget 400.0
set llr_output_budget 520.0
set scan_budget_share 0.4

# CROSSINGS
# The maximum delay of every asynchronous path: one functional demap period.
set crossing_bound 888.88

source [file join [file dirname [info script]] demap_common_wide.sdc]
