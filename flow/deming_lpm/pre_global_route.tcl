# ============================================================================
# flop_sizes.tcl : flops keep their size from global route on
# ============================================================================

# Spare groups are FIRM. With the repair margins of global route, a spare
# scan flop was upsized into its neighbour and legalization stopped, so from
# here on repair buffers a flop's load rather than resizing the flop.
set_dont_use [get_lib_cells */sg13g2_sdf*]
