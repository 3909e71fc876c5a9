# Slice routing

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_stage 7_cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Route globally and time on the global routes
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"

# Repair what the global routes broke, then legalize and update the routes of the changed nets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
pad_wide_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/8_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/8_global_hold.rpt
puts "repaired global route: worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts "repaired global route: worst hold slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"

# Fill the free sites before detailed routing, since decap cells put in later can break
# spacing to the wires.
# Each threshold voltage has its own implant layer, so every one needs its own fillers.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail, antenna cures included
detailed_route -output_drc $report_dir/8_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

write_stage 8_route
