# ============================================================================
# maribor_hdc_func.sdc : functional mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# ---- Clocks ----
create_clock -name dp_clk  -period 941  [get_ports dp_clk]
create_clock -name adp_clk -period 1176 [get_ports adp_clk]
create_clock -name hclk    -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 28.3 [get_clocks dp_clk]
set_clock_uncertainty -setup 35.3 [get_clocks adp_clk]
set_clock_uncertainty -setup 75   [get_clocks hclk]
set_clock_uncertainty -hold  8    [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test pins ----
# test_mode low selects the fast clocks in both controllers and hclk in the
# hclk test mux, and holds shift_en low at every scan enable and root gate.
set_case_analysis 0 [get_ports test_mode]

# No capture window is requested in functional operation.
set_case_analysis 0 [get_ports {test_occ_dp test_occ_adp}]

# scan_clk is stopped in functional operation.
set_case_analysis 0 [get_ports scan_clk]

# With shift_en low every chain head takes its functional input, so the value
# on scan_in reaches no register.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] maribor_hdc_environment.sdc]

# ---- West edge: ADC samples on dp_clk ----
source /opt/signoff/sdc.tcl

set adc_inputs [get_ports {adc_sample0[*] adc_sample1[*] adc_valid}]
set dp_port_clock [at_mean_arrival dp_clk]
set_input_delay {*}$dp_port_clock -max 380 $adc_inputs
set_input_delay {*}$dp_port_clock -min 0   $adc_inputs

# ---- East edge: corrected samples on dp_clk ----
set cor_outputs [get_ports {cor_sample0[*] cor_sample1[*] cor_valid}]
set_output_delay {*}$dp_port_clock -max 430 $cor_outputs
set_output_delay {*}$dp_port_clock -min 0   $cor_outputs

# ---- North edge: AHB-Lite on hclk ----
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set hclk_port_clock [at_mean_arrival hclk]
set_input_delay  {*}$hclk_port_clock -max 1375 $ahb_inputs
set_input_delay  {*}$hclk_port_clock -min 0    $ahb_inputs
set_output_delay {*}$hclk_port_clock -max 1250 $ahb_outputs
set_output_delay {*}$hclk_port_clock -min 0    $ahb_outputs

# ---- Asynchronous inputs ----
# dp_rst_n and adp_rst_n are asynchronous and enter only their domain's
# two-flop synchronizer, so each is bounded to that domain's period.
set_max_delay 941  -ignore_clock_latency -from [get_ports dp_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports adp_rst_n]
set_false_path -hold -from [get_ports {dp_rst_n adp_rst_n}]

# hresetn is asynchronous and enters the hclk reset synchronizer, so it is
# bounded to one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk]
set_false_path -hold -from [get_ports hresetn]

# While hresetn is low, hreadyout is high and hresp OKAY through gates alone,
# as AHB-Lite requires during reset. This unclocked port-to-port arc is
# bounded to one hclk period, the time the fabric allows it.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

# scan_en is asynchronous to the fast clocks and enters each controller
# through a two-flop synchronizer, bounded to the period of the clock that
# samples it.
set_max_delay 941  -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks dp_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks adp_clk]
set_false_path -hold -from [get_ports scan_en]

# ---- Crossings between dp_clk and adp_clk ----
# The clocks are asynchronous. Every crossing is a toggle through a two-flop
# synchronizer or data held stable while its toggle passes, so the delay is
# bounded to the capturing clock's period and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks dp_clk]  -to [get_clocks adp_clk]
set_max_delay 941  -ignore_clock_latency -from [get_clocks adp_clk] -to [get_clocks dp_clk]
set_false_path -hold -from [get_clocks dp_clk]  -to [get_clocks adp_clk]
set_false_path -hold -from [get_clocks adp_clk] -to [get_clocks dp_clk]

# ---- Crossings between hclk and the fast clocks ----
# The register links and reset flags are toggles through two-flop
# synchronizers with held data, bounded to the capturing clock's period with
# hold not checked.
set_max_delay 941  -ignore_clock_latency -from [get_clocks hclk]    -to [get_clocks dp_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk]    -to [get_clocks adp_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks dp_clk]  -to [get_clocks hclk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks adp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]    -to [get_clocks {dp_clk adp_clk}]
set_false_path -hold -from [get_clocks {dp_clk adp_clk}] -to [get_clocks hclk]
