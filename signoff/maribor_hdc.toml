# ============================================================================
# maribor_hdc.toml : sign-off configuration of the maribor_hdc block
# ============================================================================

include = "signoff/maribor_hdc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/maribor_hdc/1_synth.v"
odb   = "build/maribor_hdc/final.odb"
gds   = "build/maribor_hdc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/maribor_hdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maribor_hdc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/maribor_hdc_capture.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["adc_*", "cor_*", "h*", "scan_*", "test_*", "dp_rst_n", "adp_rst_n", "dp_clk", "adp_clk"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_occ_dp = 0, test_occ_adp = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
