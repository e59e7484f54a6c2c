# ============================================================================
# maribor_hdc_bumps.toml : static drop with one feed point a bump
# ============================================================================

# The sign-off configuration feeds each rail over a 16 um pad a bump. This
# one feeds the same layout at the centre of each bump alone, the plainer
# feed that an SoC grid without pads would give. Only power and ir are run
# from it (make ir-one-point).

include  = "signoff/maribor_hdc.limits.toml"
name     = "maribor_hdc-bumps"
design   = "design.json"
patience = 4

[files]
synth = "build/maribor_hdc/1_synth.v"
odb   = "build/maribor_hdc/final.odb"
gds   = "build/maribor_hdc/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/maribor_hdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maribor_hdc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/maribor_hdc_capture.sdc"]

[[mode]]
name = "capture_adp"
sdc  = ["constraints/maribor_hdc_capture_adp.sdc"]

[[timing.port]]
name    = ["adc_*", "cor_*", "h*", "scan_*", "test_*", "dp_rst_n", "adp_rst_n", "dp_clk", "adp_clk"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, test_occ_dp = 0, test_occ_adp = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# Bump centres: VDD at 31.16 and 81.16 um up, VSS at 6.16, 56.16 and
# 106.16 um, each rail every 43.2 um across, on the M9 strap under the bump.
[power]
workload = "test=workload"
from_ns  = 20000
to_ns    = 30000
mode     = "func"
sources.VDD = [["M9",  35.48,  31.16], ["M9",  78.68,  31.16], ["M9", 121.88,  31.16], ["M9", 165.08,  31.16],
               ["M9",  35.48,  81.16], ["M9",  78.68,  81.16], ["M9", 121.88,  81.16], ["M9", 165.08,  81.16]]
sources.VSS = [["M9",  10.28,   6.16], ["M9",  53.48,   6.16], ["M9",  96.68,   6.16], ["M9", 139.88,   6.16],
               ["M9",  10.28,  56.16], ["M9",  53.48,  56.16], ["M9",  96.68,  56.16], ["M9", 139.88,  56.16],
               ["M9",  10.28, 106.16], ["M9",  53.48, 106.16], ["M9",  96.68, 106.16], ["M9", 139.88, 106.16]]
