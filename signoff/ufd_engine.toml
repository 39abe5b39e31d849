include = ["signoff/ufd_engine.limits.toml", "signoff/ufd_engine_common.toml", "signoff/ufd_engine_bumps.toml"]
design = "design.json"
# The whole run at 50,000 cells and 22 macros needs more than the default time-outs.
patience = 2

[files]
synth = "build/synth/ufd_engine.v"
def = "build/final/ufd_engine.def"
gds = "build/final/ufd_engine.gds"

