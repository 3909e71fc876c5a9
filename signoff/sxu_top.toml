# Unit sign-off

include = ["signoff/sxu_top.limits.toml", "signoff/sxu_top.bumps.toml"]
design = "design.json"

# The layout that is judged, final unless -D layout=STAGE names an earlier one
[vars]
layout = "final"

[files]
synth = "build/sxu_top/synth.v"
def = "build/sxu_top/$layout.def"
gds = "build/sxu_top/final.gds"

# No axis-aligned plane fills an edge hash set
[[goal]]
figure = "bench_plane_duplicates"
max = 0

# Hardened slice
[[macro]]
name = "sxu_slice"
lef = "build/sxu_slice/sxu_slice.pieces.lef"
gds = "build/sxu_slice/final.gds"
lib = { slow = "build/sxu_slice/sxu_slice_ss.lib", typical = "build/sxu_slice/sxu_slice_tt.lib", fast = "build/sxu_slice/sxu_slice_ff.lib" }

# Memories inside the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sxu_top.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the reset ports are asynchronous and each reaches only its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "shift mode keeps the functional reset path, so each reset port still reaches only its own reset synchronizer"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_unit_ring.u_config_crossing.request", "u_unit_ring.u_config_crossing.acknowledge", "u_unit_ring.u_preset_crossing.request", "u_unit_ring.u_preset_crossing.acknowledge", "u_unit_ring.u_status_crossing.request", "u_unit_ring.u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes for the configuration copy, the chunk base preset and the status reads"

[[crossing]]
scheme = "qualified"
from = ["u_unit_ring.u_config_crossing.hold"]
to = ["u_unit_ring.u_config_crossing.destination_data"]
reason = "the iso level and enable mask load only when no request or acknowledge is up and never during a ring reset, so they stay stable from the rising request until the destination has acknowledged them, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_unit_ring.u_preset_crossing.hold"]
to = ["u_unit_ring.u_preset_crossing.destination_data"]
reason = "the chunk base preset loads only when no request or acknowledge is up and never during a ring reset, so it stays stable from the rising request until the destination has acknowledged it, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_unit_ring.u_status_crossing.hold"]
to = ["u_unit_ring.u_status_crossing.destination_data"]
reason = "the status snapshot loads only when no request or acknowledge is up and never during a core reset, so it stays stable from the rising request until the destination has acknowledged it, and the ring node takes it on the synchronized request"

# Scan inputs in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in the functional mode, so no slice flop captures scan_in and the func constraints cut these paths; the shift mode times them against their clocks"

# Inputs that the unit does not read
[[allow]]
what = "unread_input"
names = ["fab_tlast"]
reason = "every block is 30 beats and each slice counts them, so TLAST carries nothing the unit needs; the interface still asks the source to drive it on beat 30"
