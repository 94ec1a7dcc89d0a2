# Engine partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode only blocks the rule macros and is tied low in functional use.
set_case_analysis 0 [get_ports test_mode]

source constraints/margins.sdc
set outside [at_mean_arrival clk]

# Registered ports
# Both sides register these next to the pins, so 60% of the period goes to
# the top's wires across the channel and 40% to the engine's side.
set registered_inputs [get_ports {rst_n dsp_valid dsp_end dsp_handle* dsp_rule* dsp_start* dsp_stop*
  pbr_rsp_* rld_req rld_valid rld_write rld_rule* rld_quarter* rld_wdata* vrd_ready}]
set registered_outputs [get_ports {dsp_ready pbr_req_* rld_gnt rld_rvalid rld_rdata*}]
set_input_delay {*}$outside -max 667 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 667 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Verdict stream
# The collector merges straight from the verdict register into its grant, so
# the engine drives vrd_* by 35% of the period. vrd_ready comes from a
# collector flip-flop and is timed with the registered inputs above.
set verdict_outputs [get_ports {vrd_valid vrd_data* vrd_age* vrd_contended}]
set_output_delay {*}$outside -max 722 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# Scan enable
# Low throughout this mode; the engine keeps 40% of the period for the buffer
# tree to its scan flops and clock gates.
set_input_delay {*}$outside -max 667 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan ports, unused in this mode
set_input_delay {*}$outside -max 556 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 556 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
