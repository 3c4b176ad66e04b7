include = ["signoff/demap_compact_lp.limits.toml", "signoff/demap_compact_lp_common.toml"]

[power]
# The judged power is that under sustained traffic: the workload's data symbols, from the falling
# edge before the rising edge that accepts the first data beat (edge 397, 352.933 ns) to the
# falling edge after the edge that writes the last LLR unit into the banks (edge 3135,
# 2787.015 ns; a unit of beat 3097). Reset, the configuration and channel beats before it and the
# drain and quiet cycles after it are left out, since the gates save far more there than under
# traffic. Read from the workload run by `make compact-lp-power-window`.
from_ns = 352.489
to_ns = 2787.459
