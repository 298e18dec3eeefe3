# ============================================================================
# supplies.tcl : supply pins of cells added since the grid
# ============================================================================

# Repair and legalization add buffers after the grid was built.
global_connect
