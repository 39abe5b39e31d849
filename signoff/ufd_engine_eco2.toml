include = ["signoff/ufd_engine_eco2.limits.toml", "signoff/ufd_engine_common.toml", "signoff/ufd_engine_bumps.toml"]
design = "build/eco2/src/design.json"
# The whole run at 50,000 cells and 22 macros needs more than the default time-outs.
patience = 2

# The kit update's Liberty and extraction rules, as for ufd_engine_eco, since the functional ECO
# is made on that level's database.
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

# The patched RTL, synthesized with the released script and constraints.
[files]
synth = "build/eco2/synth/ufd_engine.v"
def = "build/eco2/ufd_engine_eco2.def"
gds = "build/eco2/ufd_engine_eco2.gds"

# The functional ECO starts from the routed layout of ufd_engine_eco. Logic is not kept, since the
# error causes change it. Only the names below may leave the placement or join the clock tree.
[frozen]
start = "build/eco/ufd_engine_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new cause flops, which join the core_clk tree as sinks on existing leaf nets
  "u_core.u_window_ctrl.fill_cause*",
  "u_core.u_window_ctrl.queue_cause*",
  "u_defect_extract.pending_config*",
  "u_defect_extract.pending_cut*",
  "u_defect_extract.tok_cause*",
  # gates and buffers of the old inputs of clu_data[5:2] and skid_data[5:2] in cluster_out, which
  # nothing reads once the patched logic drives those flops (names from build/eco2/changes.txt)
  "_47108_", "_47110_", "_47111_", "_47112_", "_47113_", "_47114_",
  "_47115_", "_47116_", "_47117_", "_47118_", "_47119_", "_47120_",
  "_47121_", "_47122_", "_47123_", "_47379_", "_47380_", "_47381_",
  "_47382_", "rebuffer4223", "rebuffer4224", "rebuffer4225", "rebuffer6139", "rebuffer6140",
]
reason = "functional ECO for the error causes of WINDOW_END on the routed database of ufd_engine_eco: the new cause flops hang on existing core_clk leaf nets, and the gates of the old record bits are swept"
