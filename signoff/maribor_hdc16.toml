# ============================================================================
# maribor_hdc16.toml : sign-off configuration of the maribor_hdc16 block
# ============================================================================

include = ["signoff/maribor_hdc16.limits.toml", "signoff/hdc_common.toml"]
design  = "designs/maribor_hdc16.json"
patience = 4

[files]
synth = "build/maribor_hdc16/1_synth.v"
odb   = "build/maribor_hdc16/final.odb"
gds   = "build/maribor_hdc16/final.gds"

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
