include = ["signoff/kf_engine.limits.toml", "signoff/updated_kit/kf_engine.toml"]
design = "designs/kf_engine.json"
patience = 3

[files]
synth = "build/kf_engine/synth.v"
def = "build/kf_engine/11_final.def"
gds = "build/kf_engine/11_final.gds"
