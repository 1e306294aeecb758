# Downham-NFC NAND flash channel controller, 1 GHz core grade: limits from the specification
kind = "block"
kit  = "asap7"

# The function of release 1.1 with the core clock at 1 GHz. Every other
# clock, port budget and target is the 850 MHz grade's, and the outline and
# pins are the same, so that the grade takes the same place on the chip.
#
# Planned size: about 50,000 placed cells at 16 dies per channel. The bar is
# set at twice that estimate because synthesis settings alone move the count
# by half; the size check allows 1.5 times this figure.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# IR analysis: power taken for each SRAM macro, in mW
[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28     = 1.0

# ---------------------------------------------------------------------------
# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk_core"]
modes          = ["full_rate", "compat_rate", "scan_shift"]
period_ns      = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_phy_fast"]
modes          = ["full_rate", "compat_rate", "scan_shift"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["clk_phy_slow"]
modes          = ["full_rate", "compat_rate", "scan_shift"]
period_ns      = 3.0
uncertainty_ns = [0.010, 0.090]

[[timing.clock]]
name           = ["clk_chan"]
modes          = ["full_rate"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["clk_chan"]
modes          = ["compat_rate"]
period_ns      = 3.0
uncertainty_ns = [0.010, 0.090]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["full_rate", "compat_rate", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the port registers
# ---------------------------------------------------------------------------
# Core-clock streams on the north edge
[[timing.port]]
name      = ["cmd_*", "cpl_*", "ldpc_*"]
modes     = ["full_rate", "compat_rate"]
input_ns  = [0.040, 0.590]
output_ns = [0.040, 0.590]

# PHY interface, full rate
[[timing.port]]
name      = ["phy_*"]
modes     = ["full_rate"]
input_ns  = [0.030, 0.440]
output_ns = [0.030, 0.440]

# PHY interface, compatibility rate
[[timing.port]]
name      = ["phy_*"]
modes     = ["compat_rate"]
input_ns  = [0.030, 1.05]
output_ns = [0.030, 1.05]

# Register port on the west edge
[[timing.port]]
name      = ["reg_*"]
modes     = ["full_rate", "compat_rate"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in the functional modes: 40% of the period of the clock that
# times them, the same share as in scan shift
[[timing.port]]
name       = ["scan_*"]
modes      = ["full_rate", "compat_rate"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift: the tester takes 40% of the 10 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One drive model for every port in every mode. Every input but ready/busy
# is driven by the neighbor's x4 buffer; ready/busy (phy_rb_n) takes a fixed
# 60 ps transition instead, which these limits cannot state, so it is left
# out of the driver entry and the project's own check holds it.
[[timing.port]]
name   = ["clk_*", "rst_*", "scan_*", "cmd_*", "cpl_*", "ldpc_*", "phy_dq_*", "reg_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
load_ff = 2.0

# ---------------------------------------------------------------------------
# Throughput: every data phase of the full-rate workload moves one 16-bit
# word in every channel cycle
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_bus_fill_pct"
min    = 100.0

# ---------------------------------------------------------------------------
# Outline of the 850 MHz grade: a 2:1 core at 54% starting utilization of
# its frozen netlist (187.92 x 93.96 um core, 191.16 x 97.20 um die)
# ---------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 18600.0
