# vd_ready keeps its budget but loses the clock arrival that the budget counts from
/\[get_ports {vd_ready}\]$/s/\[expr {\([0-9.]*\) + \$clk_arrival_late}\]/\1/
