# -----------------------------------------------------------------------------
# hist_quad.toml
# Sign-off configuration of the histogram partition
# -----------------------------------------------------------------------------

include = "signoff/hist_quad.limits.toml"
design  = "designs/hist_quad.json"

[files]
synth = "build/hist_quad/1_2_yosys.v"
odb   = "build/hist_quad/6_final.odb"
gds   = "build/hist_quad/6_final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/hist_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/hist_quad_shift.sdc"]

# ---- Port budgets -----------------------------------------------------------

# Every port but the clock and scan is registered beside its pin on both
# sides of the boundary, so each level takes half the period.

[[timing.port]]
name       = "clk_*"
driver     = "sg13g2_buf_8"
load_ff    = 50

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 10.0]
output_ns  = [0.0, 10.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after global placement"

# ---- Structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the GATE word (between and above the two 12-bit limits); every register that the bus writes is narrower"
