# ============================================================================
# scan_shift.tcl : layout netlist for the scan shift bench
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
