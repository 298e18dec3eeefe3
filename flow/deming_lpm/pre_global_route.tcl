# ============================================================================
# pre_global_route.tcl : flop sizes and SRAM diodes before global route
# ============================================================================

# Spare groups are FIRM. With the repair margins of global route, a spare
# scan flop was upsized into its neighbour and legalization stopped, so from
# here on repair buffers a flop's load rather than resizing the flop.
set_dont_use [get_lib_cells */sg13g2_sdf*]

source [file join [file dirname [info script]] sram_diodes.tcl]
sram_diodes_insert
