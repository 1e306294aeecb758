# ============================================================================
# flow_scan_free.sdc : scan inputs released for placement and repair
# ============================================================================

# The flow appends this file to the functional modes. With scan_en free the
# shift paths are timed on the functional clocks as well, so that they get
# hold repair in the same pass as the functional paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# scan_mode is static in every mode. Released, it would start paths through
# the reset bypass muxes into every domain that no clock relation bounds, and
# repair would chase them.
set_false_path -from [get_ports scan_mode]
