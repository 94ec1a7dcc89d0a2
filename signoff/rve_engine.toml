include = "signoff/rve_engine.limits.toml"
design = "$design_file"

[vars]
design_file = "designs/rve_engine.json"

[files]
synth = "build/rve_engine/synth.v"
def = "build/rve_engine/final.def"
gds = "build/rve_engine/final.gds"

# Peak workload, measured over the bench's steady window. The rule macros
# have no characterized power: 2.5 mW each at an access every cycle is an
# estimate.
[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x128 = 2.5

[[mode]]
name = "func"
sdc = ["constraints/rve_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The engine is tested inside the top's bench, whose queue needs this model.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition budgets, as shares of the 1.111 ns period. Ports registered on
# both sides give the top 60% for its wires; the verdict outputs leave the
# top 30% for the collector's grant.
[[timing.port]]
name = ["rst_n", "dsp_*", "pbr_*", "rld_*", "vrd_ready", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["vrd_valid", "vrd_data*", "vrd_age*", "vrd_contended"]
modes = ["func"]
output_ns = [0.0, 0.722]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

