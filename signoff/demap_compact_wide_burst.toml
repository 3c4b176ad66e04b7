# The compact derivative with the wide channel store under burst, for the bound on the static drop
# that the run record states beside the judged figure: the variant's configuration with the window
# of the bank writes of the second half of the workload's middle data symbol (data symbol 7 of 15,
# beats 1658 to 1841, written at edges 1788 to 1879, where all 8 banks write in 91 of 92 cycles),
# read by `make compact-wide-power-window`. `make compact-wide-burst-run` runs its power and drop
# checks alone into a folder of its own. It is no sign-off of its own.
include = ["signoff/demap_compact_wide.limits.toml", "signoff/demap_compact_wide_common.toml"]

[power]
from_ns = 1589.088
to_ns = 1670.875
