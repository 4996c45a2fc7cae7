# Ashburton-CRG functional mode

source /opt/signoff/sdc.tcl

# Pixel clock
create_clock -name clk_pix -period 8.695 [get_ports clk_pix]
set_clock_uncertainty -setup 0.26 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Fabric clock
create_clock -name clk_fab -period 7.518 [get_ports clk_fab]
set_clock_uncertainty -setup 0.225 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.225 [get_clocks clk_fab]

# Control clock
create_clock -name clk_ctl -period 40.0 [get_ports clk_ctl]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ctl]
set_clock_uncertainty -hold 1.2 [get_clocks clk_ctl]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold scan shift off, so every scan mux takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so both resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fab_out_data[*] fab_out_ctl[*] fab_credit_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Pixel input interface
set pix_clock [at_mean_arrival clk_pix]
set pix_in_inputs [get_ports {pix_in_tdata[*] pix_in_tvalid}]
set_input_delay {*}$pix_clock -max 3.5 $pix_in_inputs
set_input_delay {*}$pix_clock -min 0.0 $pix_in_inputs
set_output_delay {*}$pix_clock -max 3.5 [get_ports pix_in_tready]
set_output_delay {*}$pix_clock -min 0.0 [get_ports pix_in_tready]

# Pixel output interface
set pix_out_outputs [get_ports {pix_out_tdata[*] pix_out_tvalid}]
set_output_delay {*}$pix_clock -max 4.35 $pix_out_outputs
set_output_delay {*}$pix_clock -min 0.0 $pix_out_outputs
set_input_delay {*}$pix_clock -max 4.35 [get_ports pix_out_tready]
set_input_delay {*}$pix_clock -min 0.0 [get_ports pix_out_tready]

# Fabric channel
# The lockup latches between the two stages open on the low phase of clk_fab, so paths through them borrow time.
set fab_clock [at_mean_arrival clk_fab]
set fab_inputs [get_ports {fab_in_data[*] fab_in_ctl[*] fab_credit_in[*]}]
set fab_outputs [get_ports {fab_out_data[*] fab_out_ctl[*] fab_credit_out[*]}]
set_input_delay {*}$fab_clock -max 3.75 $fab_inputs
set_input_delay {*}$fab_clock -min 0.0 $fab_inputs
set_output_delay {*}$fab_clock -max 3.75 $fab_outputs
set_output_delay {*}$fab_clock -min 0.0 $fab_outputs

# Control port
# The inputs are captured on the falling edge of clk_ctl, which leaves 0.8 ns of setup after the 18 ns budget.
set ctl_clock [at_mean_arrival clk_ctl]
set ctl_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set ctl_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_input_delay {*}$ctl_clock -max 18.0 $ctl_inputs
set_input_delay {*}$ctl_clock -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_clock -max 18.0 $ctl_outputs
set_output_delay {*}$ctl_clock -min 0.0 $ctl_outputs
# ctl_rdata is loaded a cycle before ctl_ack rises and held while ctl_ack is high, and the host reads it only
# after it has seen ctl_ack high, so both outputs may change a cycle early. A testbench assertion checks the order.
set_multicycle_path -hold 1 -from [get_clocks clk_ctl] -to $ctl_outputs

# Scan chains
# Chains 0 to 7 shift on clk_pix, chain 8 on clk_fab and chain 9 on clk_ctl.
set pix_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pix_clock -max 3.478 $pix_scan
set_input_delay {*}$pix_clock -min 0.0 $pix_scan
set_input_delay {*}$fab_clock -max 3.007 [get_ports {scan_in[8]}]
set_input_delay {*}$fab_clock -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ctl_clock -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ctl_clock -min 0.0 [get_ports {scan_in[9]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pix_clock -max 3.478 $pix_scan_out
set_output_delay {*}$pix_clock -min 0.0 $pix_scan_out
set_output_delay {*}$fab_clock -max 3.007 [get_ports {scan_out[8]}]
set_output_delay {*}$fab_clock -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ctl_clock -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ctl_clock -min 0.0 [get_ports {scan_out[9]}]

# Resets
# rst_pix_n is asynchronous and is released through its synchronizer, so it is bounded by the clk_pix period
# instead of a port budget and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_pix_n] 8.695
set_false_path -hold -from [get_ports rst_pix_n]
# rst_ctl_n is asynchronous and is released through its synchronizer, so it is bounded like the crossings of
# the control domain, by the clk_pix period, instead of a port budget and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_ctl_n] 8.695
set_false_path -hold -from [get_ports rst_ctl_n]

# Crossings
# The fabric channel has no path to or from the other two domains, so clk_fab takes no crossing bound.
# The register port handshake passes through two-flop synchronizers and its transfer registers are held while
# it is open, so each direction between clk_ctl and clk_pix is bounded by the faster period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_pix] 8.695
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_pix]
# The acknowledge and the read data return through the same handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ctl] 8.695
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ctl]
