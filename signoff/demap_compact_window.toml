# The compact derivative's power over the power window of the compact derivative at lower power:
# its released configuration, unchanged, with the workload's data symbols as the window, from the
# falling edge before the edge that accepts the first data beat (352.933 ns) to the falling edge
# after the edge that writes the last LLR unit into the banks (2787.015 ns), as
# `make compact-lp-power-window` reads them from the workload run. For the run record's
# comparison only: `make compact-power-window-run` runs its power check alone, into a folder of its
# own. It is no sign-off of its own.
include = ["signoff/demap_compact.toml"]

[power]
from_ns = 352.489
to_ns = 2787.459
