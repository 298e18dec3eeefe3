# ============================================================================
# deming_lpm_compact.toml : sign-off of the compact derivative
# ============================================================================

include = ["signoff/deming_lpm_compact.limits.toml", "signoff/deming_lpm_compact_power.toml"]
name    = "deming_lpm_compact"
design  = "design_a1.json"

[vars]
results = "build/compact/results/ihp-sg13g2/deming_lpm_compact/base"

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
