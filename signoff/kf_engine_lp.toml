include = ["signoff/kf_engine_lanes2.limits.toml", "signoff/updated_kit/kf_engine.toml"]
design = "designs/kf_engine_lp.json"
patience = 3

# Layout of this build; the baseline names release 1.1's with -D layout=...
[vars]
layout = "build/kf_engine_lp"

[files]
synth = "$layout/synth.v"
def = "$layout/11_final.def"
gds = "$layout/11_final.gds"

# Steady full-rate span of the workload case, after the fill and before the drain
[power]
from_ns = 510
to_ns = 3160
