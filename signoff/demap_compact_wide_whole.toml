# The compact derivative with the wide channel store over its whole workload run, for the run
# record's comparison only: the variant's configuration without its power window, whose power check
# alone `make compact-wide-power-whole-run` runs into a folder of its own. It is no sign-off of its own.
include = ["signoff/demap_compact_wide.limits.toml", "signoff/demap_compact_wide_common.toml"]
