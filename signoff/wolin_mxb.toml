# The bump points are generated from the floorplan's grid (make power-sources).
include = ["signoff/wolin_mxb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# about 150,000 cells: every tool gets six times its usual time, since the port audit of one mode takes
# about 3.2 h (r11) and three times would stop it at 3 h
patience = 6

[files]
synth = "build/synth/wolin_mxb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
# The kit ships a stub for the single-port macro and a model with other ports for the two-port one. Their
# Liberty views carry placeholder power, and power.macro_mw adds the specification's power at full rate to
# each instance, so the sign-off reads copies without the power groups (make views).
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = "build/views/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = "build/views/fakeram7_64x256.lib"

# resets
[[crossing]]
scheme = "reset"
from = ["xbar_rst_n", "ring_rst_n"]
reason = "asserted asynchronously at the pins and released through a two-stage synchronizer in each domain; ring_rst_n also enters a synchronizer of the crossbar domain, which holds the configuration load while it is low"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.load_req*"]
reason = "load request, held high by the crossbar until the ring node acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.load_ack*", "u_ring.change_pending*"]
reason = "acknowledge and pending change, levels that the ring node holds for the crossbar"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_shift*", "u_ring.xfer_mask*"]
reason = "configuration word, held by the ring node while load_ack is high and captured only when the synchronized acknowledge is high"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; scan_en low holds them in mission mode"
