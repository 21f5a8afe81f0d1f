# =============================================================================
# nlsolver_common.toml : sign-off settings shared by every level
# =============================================================================

# Macros -----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Crossings --------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in scan test the tester drives both resets straight to the flops, around their synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_front.req_level", "u_cfg_back.ack_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "released core reset, shown in RSTAT on clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_front.u_hold.*", "u_cfg_back.u_rdata.*"]
reason = "holding registers change only while the other side's level is low, and are taken behind the synchronized level"

# Scan -------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# Power ------------------------------------------------------------------------

[power]
mode     = "func"
