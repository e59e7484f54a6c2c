# ============================================================================
# maribor_hdc_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# ---- Clocks ----
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test pins ----
# test_mode and scan_en high pass scan_clk through both controllers and the
# hclk test mux to every scanned flop, and select the scan input of each.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# No capture window is requested while shifting.
set_case_analysis 0 [get_ports {test_occ_dp test_occ_adp}]

# The fast clocks are held low here, and hclk, which the hclk test mux does
# not select. While scan_en is high the pulse register stays low and the
# fast gate passes nothing, so a fast clock reaches only its controller's
# pulse counter and scan_en synchronizer, which are not scanned and are
# timed in the other modes. The tester still runs the selected domain's fast
# clock, because its controller gives no capture pulse unless that clock has
# given at least four edges while scan_en was high and runs on through the
# capture window.
set_case_analysis 0 [get_ports {dp_clk adp_clk hclk}]

source [file join [file dirname [info script]] maribor_hdc_environment.sdc]

# ---- Functional inputs of the scan flops ----
# With scan_en high every SDFH flop loads SI, and its next state does not
# depend on D. The Liberty's hold check on D ignores SE, so it is cut here
# on paths from the registers, and shift hold repair can delay only the
# scan path. The setup check on D stays as a bound, and the paths from the
# ports keep their hold check. scripts/check_shift_d.tcl proves the cut for
# each pin.
set shift_unsampled_d [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers] -to $shift_unsampled_d

# ---- Every other port on scan_clk ----
source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {adc_sample0[*] adc_sample1[*] adc_valid dp_rst_n
                            adp_rst_n hresetn hsel haddr[*] htrans[*] hwrite
                            hsize[*] hwdata[*] hready scan_in[*]}]
set scan_port_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_port_clock -max 4000 $scan_inputs
set_input_delay  {*}$scan_port_clock -min 0    $scan_inputs
set_output_delay {*}$scan_port_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_port_clock -min 0    [all_outputs]
