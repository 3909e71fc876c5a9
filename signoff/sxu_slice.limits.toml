# Slice sign-off limits

kind = "block"
kit = "asap7"
cells = 50000

[limits]
# the slice's share of the 2.5% static drop; the unit top holds 1.5%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 0.6, fakeram_256x64 = 1.2 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[goal]]
figure = "bench_slice_block_cycles"
max = 256

# Outline at the 52% starting utilization (floorplan of the synthesized netlist, 18,509 um2 at
# RTL freeze), with 2.5% for late RTL changes that a report or a failing test calls for
[[goal]]
figure = "die_area_um2"
max = 19000

# The requirement's 256 cycles a block hold for every block with at most one surface cube in
# eight, also where its surface falls apart into isolated pieces: the bench sends a steady
# stream of checkerboards on one sample plane (64 surface cubes, 185 vertices) to one slice and
# prints the mean interval between that slice's blocks
[[goal]]
figure = "bench_fragmented_block_cycles"
max = 256
