include = ["signoff/demap_compact_wide.limits.toml", "signoff/demap_compact_wide_common.toml"]

[power]
# The judged power is that under sustained traffic, by the compact derivative at lower power's rule:
# the workload's data symbols, from the falling edge before the rising edge that accepts the first
# data beat (edge 397, 352.933 ns) to the falling edge after the edge that writes the last LLR unit
# into the banks (edge 3135, 2787.015 ns; a unit of beat 3097). Read from the variant's own workload
# run by `make compact-wide-power-window`: the same edges as the compact derivative at lower power's,
# since the function and latency are unchanged.
from_ns = 352.489
to_ns = 2787.459
