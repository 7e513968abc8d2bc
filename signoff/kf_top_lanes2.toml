include = ["signoff/kf_top_lanes2.limits.toml", "signoff/updated_kit/kf_top.toml"]
design = "designs/kf_top_lanes2.json"
patience = 4

[files]
synth = "build/kf_top_lanes2/synth.v"
def = "build/kf_top_lanes2/11_final.def"
gds = "build/kf_top_lanes2/11_final.gds"

# Two-lane engine, from its own layout, views and sign-off run
[[macro]]
name = "kf_engine"
lef = "build/kf_engine_lanes2/views/kf_engine.lef"
gds = "build/kf_engine_lanes2/11_final.gds"
lib = { slow = "build/kf_engine_lanes2/views/kf_engine_ss.lib", fast = "build/kf_engine_lanes2/views/kf_engine_ff.lib", typical = "build/kf_engine_lanes2/views/kf_engine_tt.lib" }
report = "build/signoff/kf_engine_lanes2/report.json"

