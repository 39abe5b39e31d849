include = ["signoff/ufd_engine_eco.limits.toml", "signoff/ufd_engine_common.toml", "signoff/ufd_engine_bumps.toml"]
design = "design.json"
# The whole run at 50,000 cells and 22 macros needs more than the default time-outs.
patience = 2

# The kit update's Liberty, with the banned cells marked dont_use, and its extraction rules with
# M1 to M5 capacitance raised 10%, written by make kit-update. The files are the ones the flow
# reads; the kit's later SIMPLE_RVT_FF view (250407) would define its cells twice.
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

[files]
synth = "build/synth/ufd_engine.v"
def = "build/eco/ufd_engine_eco.def"
gds = "build/eco/ufd_engine_eco.gds"

# The ECO starts from the signed-off layout of ufd_engine.
[frozen]
start = "build/final/ufd_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update is taken as an ECO on the signed-off database: cells swap or resize, the rest stays"
