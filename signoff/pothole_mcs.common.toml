# Settings that both speed grades share. Each grade's configuration includes
# its locked limits, then this file, and sets its modes, its design
# description and the budget of the ports that the limits leave out.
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

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make views
# writes from the layout being signed off.
[[rebuilt]]
committed = "views/pothole_mcs.lef"
built = "build/views/pothole_mcs.lef"

[[rebuilt]]
committed = "views/pothole_mcs_*.lib"
built = "build/views/pothole_mcs_*.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other (Specification of POTHOLE-MCS, Scan and flop budget)"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB slave has no wait states and always answers OKAY (Interface of POTHOLE-MCS, AHB-Lite and test pins)"

[[allow]]
what = "unread_input"
names = ["mesh_req_hdr[73]", "mesh_req_hdr[74]", "mesh_req_hdr[75]", "mesh_req_hdr[76]", "mesh_req_hdr[77]", "mesh_req_hdr[78]", "mesh_req_hdr[79]", "mesh_req_hdr[80]", "mesh_req_hdr[81]", "mesh_req_hdr[82]", "mesh_req_hdr[83]", "mesh_req_hdr[84]", "mesh_req_hdr[85]", "mesh_req_hdr[86]", "mesh_req_hdr[87]", "mesh_req_hdr[88]", "mesh_req_hdr[89]", "mesh_req_hdr[90]", "mesh_req_hdr[91]", "mesh_req_hdr[92]", "mesh_req_hdr[93]", "mesh_req_hdr[94]", "mesh_req_hdr[95]", "mesh_req_hdr[96]", "mesh_req_hdr[97]", "mesh_req_hdr[98]", "mesh_req_hdr[99]", "mesh_req_hdr[100]", "mesh_req_hdr[101]", "mesh_req_hdr[102]", "mesh_req_hdr[103]", "mesh_req_hdr[104]", "mesh_req_hdr[105]", "mesh_req_hdr[106]", "mesh_req_hdr[107]", "mesh_req_hdr[108]", "mesh_req_hdr[109]", "mesh_req_hdr[110]", "mesh_req_hdr[111]"]
reason = "reserved header bits, which must be zero and are neither read nor stored (Interface of POTHOLE-MCS, Request header)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[31]"]
reason = "only htrans[1] tells an active transfer from an idle one, and no writable register field holds bit 31 (Interface of POTHOLE-MCS, Register map)"

# CROSSINGS
# The raw ck_mc reset reaches only its synchronizer in functional and BIST
# mode. In shift mode test_mode passes it straight to the ck_mc registers, so
# that the tester drives it in step with the clocks; shift mode is not
# searched for crossings.
[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_reset_sync.u_sync.sync_stage1"]
modes = ["func", "mbist"]
reason = "the ck_mc reset is asserted and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.sync_stage2"]
to = ["u_cfg_cdc.u_mc_reset_sync.sync_stage1"]
reason = "the synchronized ck_mc reset tells the hclk side that the ck_mc registers are in reset, through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_cdc.u_h_reset_sync.sync_stage1"]
reason = "hresetn resets the hclk registers directly and reaches the ck_mc side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req_h", "u_cfg_cdc.cfg_ack_c", "u_cfg_cdc.status_req_c", "u_cfg_cdc.status_ack_h"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_resv", "u_cfg_cdc.held_prio", "u_cfg_cdc.held_shift", "u_cfg_cdc.held_start"]
reason = "configuration words held in hclk from the request until the acknowledge, taken in ck_mc when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot", "u_cfg_cdc.snapshot_errors"]
reason = "status and error words held in ck_mc from the request until the acknowledge, taken in hclk when the synchronized request toggles"

[[crossing]]
scheme = "static"
from = ["bist_sel"]
reason = "a tester pin that selects the macro whose FAIL bit bist_fail shows, set before bist_fail is read and held while it is"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# The block keeps the slot of release 1.0 on the die: its outline, ports,
# pins and pin order. The start holds the outline, rows, pins and macros of
# release 1.0's final layout (Specification of POTHOLE-MCS, Speed grades).
[frozen]
start = "views/release_1_0/pothole_mcs_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block keeps its slot on the die and its neighbours' pin places from release 1.0"
