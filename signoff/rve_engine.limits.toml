# Rule-verifier engine partition: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size is about 25,000 cells; the ceiling is twice that because
# synthesis settings alone move the count by half.
cells = 50000

[limits]
# Static IR budget at peak-workload power. The specification allows 3% per
# rail at 1.25 times peak power, so 2.4% at peak; this partition's share is
# 0.6% and the top's 1.8%, since the drops of the two levels add.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# Core clock, functional mode: 900 MHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at RTL freeze: the die as placed at 48% utilization,
# 232.146 x 93.96 um.
[[goal]]
figure = "die_area_um2"
max = 21813
