# The compact derivative at lower power over its whole workload run, for the run record's
# comparison only: the variant's configuration without its power window, whose power check alone
# `make compact-lp-power-whole-run` runs into a folder of its own. It is no sign-off of its own.
include = ["signoff/demap_compact_lp.limits.toml", "signoff/demap_compact_lp_common.toml"]
