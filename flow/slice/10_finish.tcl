# Slice finish

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_stage 9_clock_layers
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Check the routes and count the router's violations
check_antennas -report_file $report_dir/9_antenna.rpt
detailed_route -check_only -output_drc $report_dir/9_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# Write the layout before extraction, which drops the router's patches.
write_stage final
write_stage 10_finish
write_verilog $build_dir/final.v

# Write the spare map and the spares' reach as routed
source [file join [file dirname [info script]] .. spares.tcl]
write_spare_map spare $build_dir/spares.csv
spare_reach spare [spare_unit_cells $block $spare_units] $spare_reach

# Extract and time at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/9_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/9_hold.rpt
report_clock_skew > $report_dir/9_skew.rpt
report_wns > $report_dir/9_wns.rpt
report_tns > $report_dir/9_tns.rpt
report_design_area > $report_dir/9_area.rpt
puts "final: worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts "final: worst hold slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"
