# ============================================================================
# deming_lpm_a1.toml : sign-off configuration of stepping A1
# ============================================================================

include = ["signoff/deming_lpm.limits.toml", "signoff/deming_lpm_power.toml"]
name    = "deming_lpm-a1"
design  = "design_a1.json"

[vars]
start   = "build/flow/results/ihp-sg13g2/deming_lpm/base"
results = "build/flow/results/ihp-sg13g2/deming_lpm/a1"

# Flow results
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/deming_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/deming_lpm_shift.sdc"]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous inputs, released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.cmd_req"]
reason = "command request level from the APB side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_core.cmd_ack", "u_core_reset_sync.*"]
reason = "acknowledgement level and the core's reset state, seen by the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.cmd_*", "u_apb_if.table_data_*", "u_apb_if.reg_wdata*"]
reason = "command fields are held while the request is high and captured after it is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_core.cmd_rdata*"]
reason = "read data is held while the acknowledgement is high and taken after it is seen"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["key_data[2]", "key_data[3]", "key_data[4]", "key_data[5]", "key_data[6]", "key_data[7]",
          "key_data[8]", "key_data[9]", "key_data[10]", "key_data[11]", "key_data[12]", "key_data[13]",
          "key_data[14]", "key_data[15]", "key_data[16]", "key_data[17]", "key_data[18]", "key_data[19]"]
reason = "reserved key bits 19:2, which the slice ignores (Deming-LPM Interface Specification, section 2.1)"

# ============================================================================
# Metal-only respin
# ============================================================================
[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = [
    # Spare cells
    "spare_*_sg13g2_and4_1", "spare_*_sg13g2_and3_1", "spare_*_sg13g2_nor2b_1", "spare_*_sg13g2_sdfrbpq_1",
    # Loads of slot_leaf and slot_child, now driven by the forcing nor2b
    "u_walk*._674_", "u_walk*._681_", "u_walk*._686_", "u_walk*._696_", "u_walk*._702_", "u_walk*._703_",
    "u_walk*._806_", "u_walk2.place11866", "u_walk3.place11865",
    "u_walk6._512_", "u_walk6._519_", "u_walk6._523_", "u_walk6._532_", "u_walk6._538_", "u_walk6._539_",
    # Read data register of STATUS bit 16
    "u_cmd_core.cmd_rdata[16]$_DFF_P_",
    # APB read data bit 4, whose core read term now passes the stepping nor2b
    "u_apb_if._0899_",
]
reason = """in each walk level the spare and4, and3 and nor2b gates decode child_base 511 from the node word \
registers and drive slot_leaf and slot_child in place of the slot select, so every load of those nets, and \
the repair buffers on them, reads a spare output; one spare flop with spare gates holds STATUS bit 16 from \
the label parity error and the STATUS write strobe and drives the D pin of read data bit 16, through \
three spare repeaters around rows B and C; a spare antenna diode takes the antenna rule on one rerouted \
node word; three spare gates set ID bit 4, the stepping, on a local read of offset 0x000 through the core \
read term of APB read data bit 4 (Deming-LPM Specification, section 10)"""

# No instance is added, removed, moved or resized in a metal-only respin.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
