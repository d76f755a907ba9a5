# POTHOLE-MCS at the DDR5-8000 speed grade: ck_mc at 1,000 MHz (1,000 ps)
# (Specification of POTHOLE-MCS, Speed grades). The one layout is signed off
# at both grades; the settings that the grades share are in the common file.
include = ["signoff/pothole_mcs_8000.limits.toml", "signoff/pothole_mcs.common.toml"]
design = "design_8000.json"

# MODES
# The constraints read the grade from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "8000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "8000" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SPEED_GRADE = "8000" }

# PORTS
# The locked limits budget the mesh, sequencer and AHB ports in func and
# mbist. Every other port, and every port in shift mode, gets a fifth of the
# ck_mc period each way, a BUFx4 driver and 4 fF, as the constraints set them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
