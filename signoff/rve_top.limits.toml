# Shift-and rule verifier top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 13,000 cells; the ceiling is
# twice that. The four engines are hardened partitions and count at their level.
cells = 26000

[limits]
# Static IR budget at peak-workload power: 3% per rail at 1.25 times peak is
# 2.4% at peak, of which the top's grid takes 1.8% and each engine 0.6%.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode: 900 MHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AHB-Lite fabric clock, functional mode: 250 MHz, asynchronous to clk.
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Pre-filter ingress: beats, candidates and their ready outputs. The
# neighbour ends its hash compare in the same cycle.
[[timing.port]]
name = ["pf_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# Verdict egress.
[[timing.port]]
name = ["vd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite slave, on hclk.
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan shift: every timed port, scan chains included.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: cycles per 1,500-byte pass on one engine, start to start,
# and payload bytes read per cycle by all four engines together, both from
# the sustained workload run.
[[goal]]
figure = "bench_pass_cycles"
max = 383

[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 15.5

# Verdict latency: the largest number of cycles from the edge at which an
# engine's lane registers take the last byte of a candidate's window to that
# candidate's verdict at the port, with no other engine's verdict queued
# ahead of it.
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 9

# Outline at RTL freeze: the 3:2 die as placed around the four engines,
# 484.272 x 322.92 um.
[[goal]]
figure = "die_area_um2"
max = 156382
