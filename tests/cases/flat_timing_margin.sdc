# A setup and hold margin that no path can meet, to see the flat check fail
set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold 500 [get_clocks clk]
