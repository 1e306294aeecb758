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

# scan_en is held low in the functional modes and timed from the tester in
# scan shift, at 10 ns. Against a functional clock its setup is no real path:
# once the tree is built, its port delay counts from the registers' mean
# clock arrival, and the enable tree to 8,000 scan flops then misses the core
# period by 290 ps, which repair would chase. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
