# Slice sign-off

include = "signoff/sxu_slice.limits.toml"
design = "designs/sxu_slice.json"

# The layout that is judged, final unless -D layout=STAGE names an earlier one
[vars]
layout = "final"

[files]
synth = "build/sxu_slice/synth.v"
def = "build/sxu_slice/$layout.def"
gds = "build/sxu_slice/final.gds"

# No axis-aligned plane fills an edge hash set
[[goal]]
figure = "bench_plane_duplicates"
max = 0

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sxu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxu_slice.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

# Port budgets
# Every slice port is registered on both sides. The top's share (60% of the period) covers
# its clock-to-output, up to 300 um of buffered spine wire and the fan-out of the broadcast
# bus; the slice keeps 40% for its pin buffer and the short wire to its port register.
[[timing.port]]
name = ["core_rst_n", "bcast_*", "blk_*", "vtx_*", "tri_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Scan ports at the unit's own scan budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The spine's buffers drive the slice pins, as the unit's own pins are driven
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["hold_reg"]
to = ["u_ring.u_hold_sync.stage1"]
reason = "blk_hold is registered at the slice pin on core_clk and read in the ring node through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.node_free"]
to = ["u_ring.u_free_sync.stage1"]
reason = "the ring node's free flag is a ring_clk register that core_clk reads through a two-stage synchronizer and registers at the blk_held pin, and it changes only in answer to blk_hold, which the dispatcher keeps steady until it has seen that answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_count_crossing.request", "u_ring.u_count_crossing.acknowledge", "u_ring.u_table_crossing.request", "u_ring.u_table_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes for counter reads and case table writes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_table_crossing.hold"]
to = ["u_ring.u_table_crossing.destination_data"]
reason = "the case table write loads only when no request or acknowledge is up and never during a ring reset, so it stays stable from the rising request until the destination has acknowledged it, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_count_crossing.hold"]
to = ["u_ring.u_count_crossing.destination_data"]
reason = "the counter copy loads only when no request or acknowledge is up and never during a core reset, so it stays stable from the rising request until the destination has acknowledged it, and the ring node takes it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied at the top and never changes"
