# ============================================================================
# picture.tcl : small layout picture of one stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

# Supply wires hide the cells at this scale, so only signals are drawn.
save_image -resolution 3.0 \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(PICTURE_FILE)
