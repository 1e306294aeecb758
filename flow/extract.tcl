# ============================================================================
# extract.tcl : parasitics of a routed database, one file per corner
# ============================================================================

source flow/load.tcl

read_db $::env(ROUTED)

# The extraction rules hold no via resistance, so the cuts take the kit's
# values (ohms a cut, as in the platform's RC settings).
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# The kit has one set of rules, so both timing corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $::env(SPEF_DIR)
foreach corner {SS FF} {
    write_spef $::env(SPEF_DIR)/downham_nfc_$corner.spef
}
