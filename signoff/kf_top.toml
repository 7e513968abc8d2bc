include = ["signoff/kf_top.limits.toml", "signoff/updated_kit/kf_top.toml"]
design = "designs/kf_top.json"
patience = 4

[files]
synth = "build/kf_top/synth.v"
def = "build/kf_top/11_final.def"
gds = "build/kf_top/11_final.gds"

# Engine, from its own layout, views and sign-off run
[[macro]]
name = "kf_engine"
lef = "build/kf_engine/views/kf_engine.lef"
gds = "build/kf_engine/11_final.gds"
lib = { slow = "build/kf_engine/views/kf_engine_ss.lib", fast = "build/kf_engine/views/kf_engine_ff.lib", typical = "build/kf_engine/views/kf_engine_tt.lib" }
report = "build/signoff/kf_engine/report.json"
