# Slice ECO: finish

source [file join [file dirname [info script]] settings.tcl]

# read the spliced layout with its constraints
set ::clock_tree_built 1
read_def $build_dir/2_route.def
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Check the routes and count the router's violations
check_antennas -report_file $report_dir/eco_antenna.rpt
detailed_route -check_only -output_drc $report_dir/eco_check_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# Write the layout before extraction, which drops the router's patches
write_stage final
write_verilog $build_dir/final.v

# Write the spare map as routed
source [file join [file dirname [info script]] .. .. flow spares.tcl]
write_spare_map $spare_prefix $build_dir/spares.csv

# Extract and time at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/eco_hold.rpt
report_wns > $report_dir/eco_wns.rpt
report_tns > $report_dir/eco_tns.rpt
puts "final: worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts "final: worst hold slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"

# Time every changed flop through its new gate
set channel [open $change_list]
gets $channel
set worst_setup 1e9
set worst_hold 1e9
set report [open $report_dir/eco_gates.rpt w]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] set_flop key_flop spare
  set pin [get_pins "[string map {[ \\[ ] \\]} $set_flop]/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property [get_pins "[string map {[ \\[ ] \\]} $set_flop]/D"] slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-44s %-22s setup %7.1f ps  hold %7.1f ps" $set_flop $spare $setup $hold]
}
close $channel
close $report
puts "changed flops: worst setup slack [format %.1f $worst_setup] ps, worst hold slack [format %.1f $worst_hold] ps at their D pins"
