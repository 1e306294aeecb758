# ============================================================================
# downham_nfc_1ghz.toml : sign-off configuration of the 1 GHz grade
# ============================================================================

include = ["signoff/downham_nfc_1ghz.limits.toml", "signoff/downham_nfc_common.toml"]
design  = "$design"

# The staged sources of the grade and its own build. Another build or design
# file can be judged with -D flow=FOLDER or -D design=FILE.
[vars]
design = "build/1ghz/design.json"
source = "build/1ghz/src"
flow   = "build/1ghz/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The grade's constraints, staged beside the released files they source
[[mode]]
name = "full_rate"
sdc  = ["$source/constraints/full_rate.sdc"]

[[mode]]
name = "compat_rate"
sdc  = ["$source/constraints/compat_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["$source/constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossing FIFO pointers
# ----------------------------------------------------------------------------
# Synthesis merges the top bit of a binary pointer with the Gray pointer's
# where both clear alike. In the grade's netlist the merged top bit of the
# descriptor FIFO's read pointer keeps the Gray name, so no binary pointer
# is listed. A name that matches no crossing fails the check.
[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.write_gray_q", "u_desc_fifo.read_gray_q",
          "u_desc_fifo.write_request_q", "u_desc_fifo.write_acknowledge_q",
          "u_desc_fifo.read_request_q", "u_desc_fifo.read_acknowledge_q",
          "u_result_fifo.write_gray_q", "u_result_fifo.read_gray_q",
          "u_result_fifo.write_request_q", "u_result_fifo.write_acknowledge_q",
          "u_result_fifo.read_request_q", "u_result_fifo.read_acknowledge_q"]
reason = "Gray pointers and the unit reset request and acknowledge of the two crossings; synthesis merges the top bit of the descriptor read pointer into the Gray pointer's top bit"


# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------
# The grade takes the place of release 1.0 on the chip, so its ports, pin
# shapes, pin order and outline are those of the release 1.0 floorplan as
# make rebuilds it from the released sources.
[frozen]
start  = "build/flow/2_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade drops into the place of release 1.0"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ldpc_res_tag[0]", "ldpc_res_tag[1]", "ldpc_res_tag[2]", "ldpc_res_tag[3]"]
reason = "tag bits 3:0 name the sector within its page, which the decode result check leaves out"
