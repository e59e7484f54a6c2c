# ============================================================================
# maribor_hdc.toml : sign-off configuration of the maribor_hdc block
# ============================================================================

include = ["signoff/maribor_hdc.limits.toml", "signoff/hdc_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/maribor_hdc/1_synth.v"
odb   = "build/maribor_hdc/final.odb"
gds   = "build/maribor_hdc/final.gds"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["scan_out[23]", "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]",
          "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[32]",
          "scan_out[33]", "scan_out[34]", "scan_out[35]"]
reason = "spare scan pairs without a chain have their outputs tied low"

[[allow]]
what   = "unread_input"
names  = ["scan_in[23]", "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]",
          "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]", "scan_in[32]",
          "scan_in[33]", "scan_in[34]", "scan_in[35]"]
reason = "spare scan pairs without a chain"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "hdc_rls_seq"
text   = ["default: begin"]
reason = "state_t has seven codes in three bits, and neither the reset nor any transition gives state the eighth"

[[coverage.exclude]]
module = "hdc_rls"
text   = ["if (fix < 0) begin", "end else if (fix > 12'sd63) begin"]
reason = "fix = 12 - (W_p - E_p) stays in [11, 38], because n_p lies in [-1, 26] and the start values and every row keep E12 >= floor((E11 + E22 + 1) / 2), so W_p - E_p lies in [-26, 1] for every partition"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Sustained window inside the workload run's first adaptation block, which
# ends near 35 us, with the data path and the RLS engine running. The block's
# capture has ended and the filter still holds the zero coefficients of reset.
# Each bump has a 16 um pad over one M9 strap of its rail, given as eight
# points 2 um apart along that strap. Pads of the top and bottom rows are cut
# at the strap ends. Each rail's bumps are 43.2 um apart across and 50 um
# apart up the block. The bump array sits 7.2 um further east than in the
# first grid, and the VDD bumps another 1.2 um, so that every bump is centred
# on a strap of the 7.2 um M9 pitch.
[power]
workload = "test=workload"
from_ns  = 20000
to_ns    = 30000
mode     = "func"
sources.VDD = [["M9",  35.48,  24.16], ["M9",  35.48,  26.16], ["M9",  35.48,  28.16], ["M9",  35.48,  30.16], ["M9",  35.48,  32.16], ["M9",  35.48,  34.16], ["M9",  35.48,  36.16], ["M9",  35.48,  38.16],
               ["M9",  78.68,  24.16], ["M9",  78.68,  26.16], ["M9",  78.68,  28.16], ["M9",  78.68,  30.16], ["M9",  78.68,  32.16], ["M9",  78.68,  34.16], ["M9",  78.68,  36.16], ["M9",  78.68,  38.16],
               ["M9", 121.88,  24.16], ["M9", 121.88,  26.16], ["M9", 121.88,  28.16], ["M9", 121.88,  30.16], ["M9", 121.88,  32.16], ["M9", 121.88,  34.16], ["M9", 121.88,  36.16], ["M9", 121.88,  38.16],
               ["M9", 165.08,  24.16], ["M9", 165.08,  26.16], ["M9", 165.08,  28.16], ["M9", 165.08,  30.16], ["M9", 165.08,  32.16], ["M9", 165.08,  34.16], ["M9", 165.08,  36.16], ["M9", 165.08,  38.16],
               ["M9",  35.48,  74.16], ["M9",  35.48,  76.16], ["M9",  35.48,  78.16], ["M9",  35.48,  80.16], ["M9",  35.48,  82.16], ["M9",  35.48,  84.16], ["M9",  35.48,  86.16], ["M9",  35.48,  88.16],
               ["M9",  78.68,  74.16], ["M9",  78.68,  76.16], ["M9",  78.68,  78.16], ["M9",  78.68,  80.16], ["M9",  78.68,  82.16], ["M9",  78.68,  84.16], ["M9",  78.68,  86.16], ["M9",  78.68,  88.16],
               ["M9", 121.88,  74.16], ["M9", 121.88,  76.16], ["M9", 121.88,  78.16], ["M9", 121.88,  80.16], ["M9", 121.88,  82.16], ["M9", 121.88,  84.16], ["M9", 121.88,  86.16], ["M9", 121.88,  88.16],
               ["M9", 165.08,  74.16], ["M9", 165.08,  76.16], ["M9", 165.08,  78.16], ["M9", 165.08,  80.16], ["M9", 165.08,  82.16], ["M9", 165.08,  84.16], ["M9", 165.08,  86.16], ["M9", 165.08,  88.16]]
sources.VSS = [["M9",  10.28,   2.10], ["M9",  10.28,   3.16], ["M9",  10.28,   5.16], ["M9",  10.28,   7.16], ["M9",  10.28,   9.16], ["M9",  10.28,  11.16], ["M9",  10.28,  13.16],
               ["M9",  53.48,   2.10], ["M9",  53.48,   3.16], ["M9",  53.48,   5.16], ["M9",  53.48,   7.16], ["M9",  53.48,   9.16], ["M9",  53.48,  11.16], ["M9",  53.48,  13.16],
               ["M9",  96.68,   2.10], ["M9",  96.68,   3.16], ["M9",  96.68,   5.16], ["M9",  96.68,   7.16], ["M9",  96.68,   9.16], ["M9",  96.68,  11.16], ["M9",  96.68,  13.16],
               ["M9", 139.88,   2.10], ["M9", 139.88,   3.16], ["M9", 139.88,   5.16], ["M9", 139.88,   7.16], ["M9", 139.88,   9.16], ["M9", 139.88,  11.16], ["M9", 139.88,  13.16],
               ["M9",  10.28,  49.16], ["M9",  10.28,  51.16], ["M9",  10.28,  53.16], ["M9",  10.28,  55.16], ["M9",  10.28,  57.16], ["M9",  10.28,  59.16], ["M9",  10.28,  61.16], ["M9",  10.28,  63.16],
               ["M9",  53.48,  49.16], ["M9",  53.48,  51.16], ["M9",  53.48,  53.16], ["M9",  53.48,  55.16], ["M9",  53.48,  57.16], ["M9",  53.48,  59.16], ["M9",  53.48,  61.16], ["M9",  53.48,  63.16],
               ["M9",  96.68,  49.16], ["M9",  96.68,  51.16], ["M9",  96.68,  53.16], ["M9",  96.68,  55.16], ["M9",  96.68,  57.16], ["M9",  96.68,  59.16], ["M9",  96.68,  61.16], ["M9",  96.68,  63.16],
               ["M9", 139.88,  49.16], ["M9", 139.88,  51.16], ["M9", 139.88,  53.16], ["M9", 139.88,  55.16], ["M9", 139.88,  57.16], ["M9", 139.88,  59.16], ["M9", 139.88,  61.16], ["M9", 139.88,  63.16],
               ["M9",  10.28,  99.16], ["M9",  10.28, 101.16], ["M9",  10.28, 103.16], ["M9",  10.28, 105.16], ["M9",  10.28, 107.16], ["M9",  10.28, 109.16], ["M9",  10.28, 110.20],
               ["M9",  53.48,  99.16], ["M9",  53.48, 101.16], ["M9",  53.48, 103.16], ["M9",  53.48, 105.16], ["M9",  53.48, 107.16], ["M9",  53.48, 109.16], ["M9",  53.48, 110.20],
               ["M9",  96.68,  99.16], ["M9",  96.68, 101.16], ["M9",  96.68, 103.16], ["M9",  96.68, 105.16], ["M9",  96.68, 107.16], ["M9",  96.68, 109.16], ["M9",  96.68, 110.20],
               ["M9", 139.88,  99.16], ["M9", 139.88, 101.16], ["M9", 139.88, 103.16], ["M9", 139.88, 105.16], ["M9", 139.88, 107.16], ["M9", 139.88, 109.16], ["M9", 139.88, 110.20]]

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# Functional setup margin at SS in the at-speed modes, and the hold margin
# at FF that release 1.1 held
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_capture_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_capture_adp_SS_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.008
