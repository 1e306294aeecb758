# ============================================================================
# layout_image.tcl : picture of a placed database
# ============================================================================

read_db $::env(PLACED)

# Supply straps would hide the cells and macros.
save_image -resolution 0.08 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
