# ============================================================================
# hdc_common.toml : sign-off settings shared by both block sizes
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/maribor_hdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maribor_hdc_shift.sdc"]

# At-speed capture, one mode a pattern. dp_clk pulses in capture and adp_clk
# in capture_adp, and the other fast domain captures on scan_clk.
[[mode]]
name = "capture"
sdc  = ["constraints/maribor_hdc_capture.sdc"]

[[mode]]
name = "capture_adp"
sdc  = ["constraints/maribor_hdc_capture_adp.sdc"]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Reset pins, each into its own hdc_reset_sync
[[crossing]]
scheme = "reset"
from   = ["dp_rst_n", "adp_rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset pin enters only the two plain flops of its own hdc_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["dp_rst_n", "adp_rst_n", "hresetn"]
modes  = ["capture", "capture_adp"]
reason = "the synchronizers stay in the reset path in both capture patterns, with hresetn and the reset of the domain that does not pulse sampled on scan_clk"

# Peer reset flags
[[crossing]]
scheme = "synchroniser"
from   = ["u_dp_rst_sync.rst", "u_adp_rst_sync.rst", "u_h_rst_sync.rst"]
reason = "each synchronized reset is held for the reset and enters an hdc_sync in both other domains"

# Register channels, hclk to adp_clk and dp_clk. In a capture pattern the
# domain that does not pulse runs on scan_clk with the hclk flops, so its
# channel and reset flags are timed paths there and no crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.adp_req", "u_regs.dp_req"]
reason = "request toggles into the hdc_sync of each link receiver"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_adp.ack", "u_link_dp.ack"]
reason = "acknowledge toggles into the hdc_sync instances of hdc_regs"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_write_q", "u_regs.cmd_addr_q", "u_regs.cmd_data_q"]
reason = "command word held from its request toggle to the acknowledge, read only while the synchronized request differs from it"

[[crossing]]
scheme = "qualified"
from   = ["u_link_adp.rsp", "u_link_dp.rsp"]
to     = ["u_regs.rdata_q"]
reason = "read word held until the next request, sampled once the synchronized acknowledge matches the request"

# Coefficient load, adp_clk to dp_clk
[[crossing]]
scheme   = "synchroniser"
from     = ["u_rls.u_coef.coef_req"]
gated_by = ["u_dp_sees_adp_rst.q"]
reason   = "request toggle into the filter's hdc_sync, held low there while dp sees the adp reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_filter.coef_ack"]
reason = "acknowledge toggle into the hdc_sync of hdc_rls_coef"

[[crossing]]
scheme = "qualified"
from   = ["u_rls.coef"]
to     = ["u_filter.coef"]
reason = "shadow held while the request is outstanding, loaded on a change of the synchronized request"

# Block handshake between the capture write and read sides
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.full_toggle", "u_capture.release_toggle"]
reason = "block full and buffer released toggles, each into an hdc_sync with a third stage behind it"

# Test pins
[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
reason = "scan_en enters the hdc_sync of each controller on the ungated fast clock"

[[crossing]]
scheme = "static"
from   = ["test_mode", "test_occ_dp", "test_occ_adp"]
reason = "set before a pattern and held through it, and constant in every mode"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["capture", "capture_adp"]
reason = "chain tails of the pulsing fast domain drive scan_out, which the tester strobes only in shift on scan_clk"

# ----------------------------------------------------------------------------
# Unread AHB-Lite inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field lies above bit 15 of the register map"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, so only htrans[1] marks an active transfer"
