include = ["signoff/kf_engine_lanes2.limits.toml", "signoff/updated_kit/kf_engine.toml"]
design = "designs/kf_engine_lanes2.json"
patience = 3

[files]
synth = "build/kf_engine_lanes2/synth.v"
def = "build/kf_engine_lanes2/11_final.def"
gds = "build/kf_engine_lanes2/11_final.gds"
