# ============================================================================
# layout_image.tcl : picture of a placed or routed database
# ============================================================================

read_db $::env(PLACED)

# IMAGE_WIDTH in pixels sets the scale, else 0.08 um a pixel.
set resolution 0.08
if {[info exists ::env(IMAGE_WIDTH)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(IMAGE_WIDTH)}]
}

# Supply straps would hide the cells and macros.
save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
