include = "signoff/pothole_mcs.common.toml"
design = "build/eco1/design.json"

# ECO 1 on the layout of release 1.0: STATUS and BIST_RESULT read as a run
# in progress from the write of BIST_START until a status taken after the
# start lands (Interface of POTHOLE-MCS, Memory BIST). The function and
# equivalence checks take the patched RTL of eco/ and its synthesis.
[files]
synth = "build/eco1/synth/pothole_mcs.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco1/src/tb/models/fakeram7_64x28.sv"]

# FROZEN
# The release's final layout is the start. Its ports, pins, pin order,
# outline, placement and clock trees must stay.
# The two new flops are sinks of the hclk tree, on its nearest leaf.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_cdc.start_acked$_SDFF_PP0_", "u_cfg_cdc.start_landed$_SDFF_PP0_"]
reason = "a functional ECO on the routed layout of release 1.0, which chip integration already holds; the hclk flops start_acked and start_landed are the change's new clock sinks"

# ECO SIZE
# The change is 2 flops with a hold buffer each, 18 gates of the wait and
# its terms, and 18 mask gates on the copy's busy, done and FAIL bits (40
# cells). The post-route stage may add a few repair buffers and size cells
# on the new paths, but no release cell may move or go.
[[goal]]
figure = "cells_added"
min = 40
max = 50

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

# Every net that the new cells drive (40), the 18 copy nets that lose their
# read loads, and the 17 release nets that gain a load (14 flop and port
# terms of the wait, the scan net, scan enable and the hclk leaf) make 75,
# with room for repair.
[[goal]]
figure = "nets_rerouted"
max = 90

# BENCH
# No read of STATUS or BIST_RESULT after a start shows the previous run.
[[goal]]
figure = "bench_max_stale_bist_reads"
max = 0

[[goal]]
figure = "bench_min_bist_polls"
min = 1

[[rebuilt]]
committed = "views/eco1/pothole_mcs.lef"
built = "build/eco1/views/pothole_mcs.lef"

[[rebuilt]]
committed = "views/eco1/pothole_mcs_*.lib"
built = "build/eco1/views/pothole_mcs_*.lib"
