# ============================================================================
# maribor_hdc_capture_adp.sdc : at-speed capture, adp_clk pattern
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# ---- Clocks ----
create_clock -name dp_clk   -period 941   [get_ports dp_clk]
create_clock -name adp_clk  -period 1176  [get_ports adp_clk]
create_clock -name hclk     -period 2500  [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28.3 [get_clocks dp_clk]
set_clock_uncertainty -setup 35.3 [get_clocks adp_clk]
set_clock_uncertainty -setup 75   [get_clocks hclk]
set_clock_uncertainty -setup 300  [get_clocks scan_clk]
set_clock_uncertainty -hold  8    [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test pins ----
# A pattern pulses one fast domain. Here adp_clk pulses through u_adp_ctrl,
# and u_dp_ctrl passes scan_clk, so the dp_clk flops capture on scan_clk
# with the hclk flops. The other pattern is the capture mode.
set_case_analysis 1 [get_ports {test_mode test_occ_adp}]
set_case_analysis 0 [get_ports {test_occ_dp scan_en}]

# hclk is defined as in func mode, but the hclk test mux selects scan_clk
# while test_mode is high, so hclk reaches no register in this mode.

# With shift_en low every chain head takes its functional input, so the value
# on scan_in reaches no register.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ---- Closed controller gates ----
# Each controller gate is known by the clock port behind its CLK pin, found
# before the case analysis hides the path.
set closed_gates {}
foreach {controller source} {u_adp_ctrl scan_clk u_dp_ctrl dp_clk} {
  foreach gate [get_cells -filter "ref_name =~ ICG*" $controller*] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set sources [lmap pin [get_fanin -to $clock_pin -flat -startpoints_only] { get_full_name $pin }]
    if {$sources eq $source} {
      lappend closed_gates [get_full_name $gate]/GCLK
    }
  }
}
if {[llength $closed_gates] != 2} {
  error "closed controller gates: found $closed_gates, expected two"
}

# u_adp_ctrl's scan gate is closed, since its enable is low while scan_en is
# low and test_occ_adp high. u_dp_ctrl's fast gate is closed, since its pulse
# register loads 0 while test_occ_dp is low. The timer sees through neither
# the gate's latch nor the register, so both outputs are held low.
set_case_analysis 0 [get_pins $closed_gates]

source [file join [file dirname [info script]] maribor_hdc_environment.sdc]

# ---- Every other port on scan_clk ----
# The dp_clk flops capture on scan_clk in this pattern, so the samples are
# timed at the tester's pins like the AHB-Lite and scan ports.
source /opt/signoff/sdc.tcl

set scan_inputs  [get_ports {adc_sample0[*] adc_sample1[*] adc_valid hsel haddr[*] htrans[*] hwrite
                             hsize[*] hwdata[*] hready}]
set scan_outputs [get_ports {cor_sample0[*] cor_sample1[*] cor_valid hrdata[*] hreadyout hresp scan_out[*]}]
set scan_port_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_port_clock -max 4000 $scan_inputs
set_input_delay  {*}$scan_port_clock -min 0    $scan_inputs
set_output_delay {*}$scan_port_clock -max 4000 $scan_outputs
set_output_delay {*}$scan_port_clock -min 0    $scan_outputs

# ---- Asynchronous inputs ----
# The resets stay asynchronous in capture mode, since each domain samples its
# reset between tester edges. Each enters its domain's two-flop synchronizer
# and is bounded to the period of the clock that samples it there, scan_clk
# for dp_rst_n and hresetn.
set_max_delay 1176  -ignore_clock_latency -from [get_ports adp_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {dp_rst_n hresetn}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports {dp_rst_n adp_rst_n hresetn}]

# While hresetn is low, hreadyout is high and hresp OKAY through gates alone,
# as AHB-Lite requires during reset. This unclocked port-to-port arc is
# bounded to one period of scan_clk, which clocks the hclk flops here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

# ---- Crossings between adp_clk and scan_clk ----
# The hclk and dp_clk flops run on scan_clk here, and the adp_clk pulses come
# between two tester edges. Every link, reset flag, coefficient load and
# block handshake between them is a toggle through a two-flop synchronizer
# or data held while its toggle passes, so each path is bounded to the
# capturing clock's period and hold is not checked.
set_max_delay 1176  -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks adp_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks adp_clk]  -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks adp_clk]
set_false_path -hold -from [get_clocks adp_clk]  -to [get_clocks scan_clk]

# The links between the hclk and dp_clk flops launch and capture on the
# same scan_clk edge in this pattern, so they keep their setup and hold
# checks and take no exception.
