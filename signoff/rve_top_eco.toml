# Release 1.3: the ENGINE_OFF change as a functional ECO on release 1.2's
# routed top. The limits and bumps are the top's own.
include = ["signoff/rve_top.limits.toml", "signoff/rve_top.bumps.toml"]
design = "$design_file"

[vars]
design_file = "build/eco/src/design.json"

# synth is the patched RTL synthesised as the top is, so that equiv proves
# the ECO's netlist against the change.
[files]
synth = "build/rve_top_eco/synth.v"
def = "build/rve_top_eco/final.def"
gds = "build/rve_top_eco/final.gds"

# Release 1.2's routed top
# The ECO keeps ports, pins, outline and every placed cell of it. The clock
# tree is not kept, because the new registers become sinks of it.
[frozen]
start = "build/rve_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the routed top of release 1.2: new cells go into gaps that removed fillers leave, and no start cell moves"
# except = [], with the fillers that the ECO stage removes for its new cells

[[goal]]
figure = "cells_moved"
max = 0

# At most 1.5 times the estimated 141 cells of the change
[[goal]]
figure = "cells_added"
max = 211

# At most 1.5 times the estimated 196 new and touched nets
[[goal]]
figure = "nets_rerouted"
max = 295

# Peak workload over the bench's steady window. The payload banks and the
# queue have no characterized power: 2.5 mW per bank and 1.5 mW for the
# two-port queue at an access every cycle are estimates. Each engine counts
# with its own sign-off run's power.
[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[[mode]]
name = "func"
sdc = ["constraints/rve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_top.shift.sdc"]

# The engines are release 1.2's, unchanged.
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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite single transfers: htrans[1] alone tells a transfer, so htrans[0] is not read"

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
reason = "held while the request is open, and read only after the synchronized request; the bench's bridge hold check fails a change while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.bridge_rdata", "u_csr.bridge_error"]
reason = "held from the acknowledge until the request falls, and read only after the synchronized acknowledge; the bench's bridge hold check fails a change while the acknowledge is high"
