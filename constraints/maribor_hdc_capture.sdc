# ============================================================================
# maribor_hdc_capture.sdc : at-speed capture mode constraints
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
# The scan gate of each controller is the clock gate fed by scan_clk alone.
# It is found before case analysis hides the path.
set scan_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" {u_dp_ctrl* u_adp_ctrl*}] {
  set clock_pin [get_pins [get_full_name $gate]/CLK]
  set sources [lmap pin [get_fanin -to $clock_pin -flat -startpoints_only] { get_full_name $pin }]
  if {$sources eq "scan_clk"} {
    lappend scan_gates $gate
  }
}

# test_mode high with scan_en low lets each controller issue its two fast
# pulses, and sets the hclk test mux to scan_clk.
set_case_analysis 1 [get_ports {test_mode test_occ_dp test_occ_adp}]
set_case_analysis 0 [get_ports scan_en]

# hclk is defined as in func mode, but the hclk test mux selects scan_clk
# while test_mode is high, so hclk reaches no register in this mode.

# With shift_en low every chain head takes its functional input, so the value
# on scan_in reaches no register.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan gates are closed in capture mode, since their enable is low while
# scan_en is low and test_occ high. The timer can't see through the gate's
# latch, so the outputs are held low to keep scan_clk off the fast domains.
set_case_analysis 0 [get_pins [lmap gate $scan_gates { string cat [get_full_name $gate] /GCLK }]]

source [file join [file dirname [info script]] maribor_hdc_environment.sdc]

# ---- West and east edges: samples keep their dp_clk budgets ----
source /opt/signoff/sdc.tcl

set adc_inputs [get_ports {adc_sample0[*] adc_sample1[*] adc_valid}]
set dp_port_clock [at_mean_arrival dp_clk]
set_input_delay {*}$dp_port_clock -max 380 $adc_inputs
set_input_delay {*}$dp_port_clock -min 0   $adc_inputs

set cor_outputs [get_ports {cor_sample0[*] cor_sample1[*] cor_valid}]
set_output_delay {*}$dp_port_clock -max 430 $cor_outputs
set_output_delay {*}$dp_port_clock -min 0   $cor_outputs

# ---- North and south edges on scan_clk ----
set scan_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set scan_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[*]}]
set scan_port_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_port_clock -max 4000 $scan_inputs
set_input_delay  {*}$scan_port_clock -min 0    $scan_inputs
set_output_delay {*}$scan_port_clock -max 4000 $scan_outputs
set_output_delay {*}$scan_port_clock -min 0    $scan_outputs

# ---- Asynchronous inputs ----
# The resets stay asynchronous in capture mode, since a fast domain samples
# them between scan_clk edges. Each enters its domain's two-flop synchronizer
# and is bounded to the period of the clock that samples it.
set_max_delay 941   -ignore_clock_latency -from [get_ports dp_rst_n]
set_max_delay 1176  -ignore_clock_latency -from [get_ports adp_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports {dp_rst_n adp_rst_n hresetn}]

# While hresetn is low, hreadyout is high and hresp OKAY through gates alone,
# as AHB-Lite requires during reset. This unclocked port-to-port arc is
# bounded to one period of scan_clk, which clocks the hclk flops here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

# ---- Crossings between dp_clk and adp_clk ----
# A pattern pulses one fast domain only, so these paths get no at-speed
# check. They keep the functional bound of one capturing period, with hold
# not checked, because every crossing is a synchronized toggle or held data.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks dp_clk]  -to [get_clocks adp_clk]
set_max_delay 941  -ignore_clock_latency -from [get_clocks adp_clk] -to [get_clocks dp_clk]
set_false_path -hold -from [get_clocks dp_clk]  -to [get_clocks adp_clk]
set_false_path -hold -from [get_clocks adp_clk] -to [get_clocks dp_clk]

# ---- Crossings between scan_clk and the fast clocks ----
# The hclk flops run on scan_clk here. Their links and reset flags reach the
# fast domains through two-flop synchronizers with held data, so each path is
# bounded to the capturing clock's period with hold not checked.
set_max_delay 941   -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dp_clk]
set_max_delay 1176  -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks adp_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {dp_clk adp_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {dp_clk adp_clk}]
set_false_path -hold -from [get_clocks {dp_clk adp_clk}] -to [get_clocks scan_clk]
