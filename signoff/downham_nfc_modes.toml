# ============================================================================
# downham_nfc_modes.toml : timing modes of the 850 MHz releases
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "full_rate"
sdc  = ["constraints/full_rate.sdc"]

[[mode]]
name = "compat_rate"
sdc  = ["constraints/compat_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]
