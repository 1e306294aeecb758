# ============================================================================
# downham_nfc_eco.toml : sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/downham_nfc.limits.toml", "signoff/downham_nfc_850mhz.toml", "signoff/downham_nfc_common.toml"]
name    = "downham_nfc-eco"
design  = "build/eco/design.json"

# The patched RTL synthesized by the release's settings, and the ECO layout
[files]
synth = "build/eco/synth/1_synth.v"
odb   = "build/eco/flow/final.odb"
gds   = "build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the routed database of release 1.0 as make rebuilds it
# from the released sources. The cells excepted from placement are the released cells that fed only the
# changed registers' inputs. The ECO leaves them without a load and removes
# them; eco/apply.tcl writes the same list to build/eco/flow/removed_cells.txt.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 replaces the input cones of the changed registers, so their released cells are removed"
except = [
          "_44546_", "_44548_", "_44549_", "_44550_", "_44551_", "_44552_", "_44554_", "_44555_",
          "_44556_", "_44557_", "_44558_", "_44559_", "_44560_", "_44565_", "_44566_", "_44567_",
          "_44568_", "_44569_", "_44571_", "_44572_", "_44573_", "_44575_", "_44576_", "_44577_",
          "_44578_", "_44579_", "_44580_", "_44581_", "_44582_", "_44583_", "_44584_", "_44586_",
          "_44587_", "_44588_", "_44589_", "_44590_", "_44591_", "_44592_", "_44593_", "_44594_",
          "_44596_", "_44597_", "_44598_", "_44599_", "_44601_", "_44602_", "_44603_", "_44604_",
          "_44605_", "_44606_", "_44607_", "_44608_", "_44609_", "_54334_", "_54335_", "_54336_",
          "_54337_", "_54338_", "_54339_", "_54341_", "_54342_", "_54343_", "_54345_", "_54346_",
          "_54348_", "_54349_", "_54351_", "_54352_", "_54353_", "_54354_", "_54355_", "_61109_",
          "_61110_", "_61111_", "_63281_", "_63282_"]

# ----------------------------------------------------------------------------
# Goals of the ECO plan (specification, section 13.2)
# ----------------------------------------------------------------------------
# No released cell moves. Cells added, cells removed and nets rerouted stay
# within twice the plan's 450, 76 and 750.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_removed"
max    = 152

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ldpc_res_tag[0]", "ldpc_res_tag[1]", "ldpc_res_tag[2]", "ldpc_res_tag[3]"]
reason = "tag bits 3:0 name the sector within its page, which the decode result check leaves out"
