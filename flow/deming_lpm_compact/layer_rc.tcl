# ============================================================================
# layer_rc.tcl : wire and via parasitics calibrated to the extraction
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's Metal5 capacitance leaves out the coupling of dense lanes
# and trunks, and on run-27's routed database the extraction read 2.7 times
# it. Each layer here is fitted to that extraction on nets over 200 um, by
# least squares on routed length with a via term, with sign-off's factors
# on top (1.12 slow, 0.88 fast), so that placement, tree and global route
# time what sign-off times. Metal2 stands 5% under its fit of 1.53E-04,
# which kept the walk and key groups within 0.07 ns of the routed figure.
# Vias take the technology's 20 ohm.
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {[sta::find_scene $corner] eq "NULL"} continue
    set scale [expr {$factor / 1.12}]
    set_layer_rc -corner $corner -layer Metal2 -resistance 4.40E-04 -capacitance [expr {1.45E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 4.40E-04 -capacitance [expr {1.98E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 4.40E-04 -capacitance [expr {1.90E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 4.40E-04 -capacitance [expr {2.30E-04 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 20.0E-03
    }
    set_wire_rc -corner $corner -signal -resistance 1.25E-03 -capacitance [expr {2.42E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 1.38E-03 -capacitance [expr {1.82E-04 * $scale}]
}
