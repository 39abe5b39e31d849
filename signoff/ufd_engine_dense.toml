include = ["signoff/ufd_engine_dense.limits.toml", "signoff/ufd_engine_common.toml", "signoff/ufd_engine_dense_bumps.toml"]
design = "build/eco2/src/design.json"
# The whole run at 50,000 cells and 22 macros needs more than the default time-outs.
patience = 2

# The derivative is laid out on the kit update's views, so it is timed with the update's Liberty and
# extraction rules at every corner.
[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

# The patched RTL of release 1.1, synthesized with the released script and constraints.
[files]
synth = "build/eco2/synth/ufd_engine.v"
def = "build/dense/final/ufd_engine_dense.def"
gds = "build/dense/final/ufd_engine_dense.gds"
