# ============================================================================
# rows.tcl : cell rows cut at the macro outlines
# ============================================================================

# No halo: the rows against unpinned macro edges hold spare groups, and the
# pin edges get their own keep-outs.
cut_rows -halo_width_x 0 -halo_width_y 0
