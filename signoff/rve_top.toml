include = "signoff/rve_top.limits.toml"
design = "$design_file"

[vars]
design_file = "design.json"

[files]
synth = "build/rve_top/synth.v"
def = "build/rve_top/final.def"
gds = "build/rve_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_top.shift.sdc"]

[[macro]]
name = "rve_engine"
lef = "build/rve_engine/rve_engine.lef"
gds = "build/rve_engine/final.gds"
lib = { slow = "build/rve_engine/rve_engine_SS.lib", typical = "build/rve_engine/rve_engine_TT.lib", fast = "build/rve_engine/rve_engine_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The kit's register-file model has other ports than its Liberty view.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan ports and enable in functional mode, 20% of their clock's period
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets are asserted at any time and released through rve_reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, released by a reset synchronizer in their own domain"

# Test mode routes the reset pins straight to the registers.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the pins are timed as data"

# Bridge between hclk and clk: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request", "u_csr.bridge_ack", "u_csr.bridge_busy", "u_csr.core_in_reset"]
reason = "handshake levels, each through a two-stage rve_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata"]
reason = "held while the request is open, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.bridge_rdata", "u_csr.bridge_error"]
reason = "held from the acknowledge until the request falls, and read only after the synchronized acknowledge"
