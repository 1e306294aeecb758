# ============================================================================
# downham_nfc.toml : sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/downham_nfc.limits.toml", "signoff/downham_nfc_850mhz.toml", "signoff/downham_nfc_common.toml"]
design  = "design.json"

# The flow's build folder; a second build can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ldpc_res_tag"]
reason = "decode results are matched by order; the tag is for the codec's own checking"
