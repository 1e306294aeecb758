# ============================================================================
# layout_image.tcl : picture of a placed database
# ============================================================================

read_db $::env(PLACED)
save_image -resolution 0.08 $::env(IMAGE)
