# Unit clock tree

source flow/top/setup.tcl
stage_begin cts
stage_load 7_detail_place

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
pad_wide_cells
source tools/hooks/top_repair_settings.tcl

# Estimate clock wires on M5 rather than the platform's average, which
# takes them at 51 ohm/um against the 19 of M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build core_clk and ring_clk from their north pins. The slices are sinks
# with the insertion delay of their timing views, so the top's registers
# are balanced against the slice pins plus the clock tree inside them.
# The trunk gets no wider spacing rule: between the reserved M7 tracks and
# the straps a spaced wire finds no room, and the router then left M7.
clock_tree_synthesis -max_skew 30 -apply_ndr none -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Time the built tree in both modes. The constraints are read again so
# that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
timing_summary 8_cts_tree
clock_summary 8_cts_tree

# Repair setup, then hold with a margin for the routed wires and for the
# slices' own hold, which reads a few ps worse in flat timing
repair_timing -setup
repair_timing -hold -hold_margin 10
join_port_paths
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary 8_cts
clock_summary 8_cts

stage_save 8_cts
