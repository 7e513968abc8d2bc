include = ["signoff/kf_top_lanes2.limits.toml", "signoff/updated_kit/kf_top.toml"]
design = "designs/kf_top_lp.json"
patience = 4

# Layouts of this build; the baseline names release 1.1's with -D layout=... -D engine=... -D engine_run=...
[vars]
layout = "build/kf_top_lp"
engine = "build/kf_engine_lp"
engine_run = "build/signoff/kf_engine_lp"

[files]
synth = "$layout/synth.v"
def = "$layout/11_final.def"
gds = "$layout/11_final.gds"

# Steady full-rate span of the workload case, after the fill and before the drain
[power]
from_ns = 7290
to_ns = 14430

# Engine of this build, from its own layout, views and sign-off run
[[macro]]
name = "kf_engine"
lef = "$engine/views/kf_engine.lef"
gds = "$engine/11_final.gds"
lib = { slow = "$engine/views/kf_engine_ss.lib", fast = "$engine/views/kf_engine_ff.lib", typical = "$engine/views/kf_engine_tt.lib" }
report = "$engine_run/report.json"
