# Slice detailed placement

source [file join [file dirname [info script]] settings.tcl]

read_stage 5_spares
set block [ord::get_db_block]

# Put a buffer at every switching port, so that no port meets logic directly.
buffer_ports -inputs -outputs

# legalize with the padding
pad_wide_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# check that every cell is on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/6_grid_$net.rpt
}

# Time the placed slice at the slow corner with placement parasitics. Clocks are still
# ideal, so the figures show data paths only.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/6_setup.rpt
report_checks -path_delay max -group_path_count 50 -format end > $report_dir/6_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/6_hold.rpt
report_wns > $report_dir/6_wns.rpt
report_tns > $report_dir/6_tns.rpt
report_design_area > $report_dir/6_area.rpt
puts "worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts "worst hold slack [format %.1f [worst_slack -min]] ps"

# count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $report_dir/6_vt.rpt w]
foreach vt {R L SL} {
  puts $channel [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
close $channel
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * [dict get $counts SL] / $total}] $total]
if {[dict get $counts SL] > 0.28 * $total} {
  error "SLVT cells exceed 28% of the cells"
}

write_stage 6_detail_place
