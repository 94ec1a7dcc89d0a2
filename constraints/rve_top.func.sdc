# Top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode only blocks the macros and bypasses the reset synchronizers, and
# is tied low in functional use.
set_case_analysis 0 [get_ports test_mode]

source constraints/margins.sdc
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Pre-filter ingress, west edge
set ingress_inputs [get_ports {pf_beat_valid pf_beat_data* pf_beat_sop pf_beat_eop pf_beat_handle* pf_beat_bytes*
  pf_cand_valid pf_cand_handle* pf_cand_rule* pf_cand_start* pf_cand_length* pf_cand_last}]
set ingress_outputs [get_ports {pf_beat_ready pf_cand_ready}]
set_input_delay {*}$core -max 722 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 722 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Verdict egress, east edge
set_input_delay {*}$core -max 500 [get_ports vd_ready]
set_input_delay {*}$core -min 0 [get_ports vd_ready]
set_output_delay {*}$core -max 500 [get_ports {vd_valid vd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vd_valid vd_data*}]

# Scan and test enable, south edge
# Scan ports only shift in test, and scan_en, low in this mode, fans out to
# every scan flop and clock gate of the four engines. Each gets 20% of its
# clock's period outside, so that the long runs to the engines fit inside.
# Both edges of scan_en are timed here, into each domain against that
# domain's own clock: 222 ps outside for the clk registers and 800 ps for the
# hclk ones (chain 19 and the AHB slave). Shift holds scan_en high by case
# analysis, and the shift-capture edges of a test come with 100 MHz clocks,
# so a 900 MHz check covers them. Every line adds its delay, because the
# stages read these constraints again once the clock tree is built.
set_input_delay {*}$core -max 222 -add_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max 800 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# Each register also sees the other domain's copy of that edge, which is a
# crossing. Under the clk/hclk bounds below, that copy's budget would rest on
# the launch clock's latency with the capture latency ignored, so these
# copies are bounded to one hclk period instead; the edge itself is timed
# above against the register's own clock.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Chain 19 shifts on hclk; the others belong to clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 222 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 222 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 800 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 800 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# AHB-Lite slave on hclk, south edge
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Asynchronous resets
# rst_n and hresetn are asserted at any time and released through their
# reset synchronizers, so only a bound of one core period is kept.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Bridge between hclk and clk
# The request and acknowledge cross through two-stage synchronizers, and the
# address, data and read data are held stable while the handshake is open,
# so each direction is bounded to one core period instead of being timed.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
