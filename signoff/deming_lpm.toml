# ============================================================================
# deming_lpm.toml : sign-off configuration of stepping A0
# ============================================================================

include = "signoff/deming_lpm.limits.toml"
design  = "design.json"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
