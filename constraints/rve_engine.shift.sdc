# Engine partition, scan shift (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds test_mode and scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/margins.sdc
set outside [at_mean_arrival clk]

# Every timed port
set timed_inputs [get_ports {rst_n dsp_valid dsp_end dsp_handle* dsp_rule* dsp_start* dsp_stop*
  pbr_rsp_* vrd_ready rld_req rld_valid rld_write rld_rule* rld_quarter* rld_wdata* scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 3000 $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs
