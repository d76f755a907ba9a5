include = "signoff/pothole_mcs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pothole_mcs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS
# Both kit macros ship a typical view only; the project's models replace the
# kit's, which ORs writes and has none for the 64x28.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# PORTS
# The locked limits budget the mesh, sequencer and AHB ports in func and
# mbist. Every other port, and every port in shift mode, gets a fifth of the
# period each way, a BUFx4 driver and 4 fF, as the constraints set them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2353]
output_ns = [0.0, 0.2353]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
