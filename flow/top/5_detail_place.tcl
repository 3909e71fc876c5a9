# Unit detailed placement

source flow/top/setup.tcl
stage_begin detail_place
stage_load 4_global_place

# Route on M2 to M7 and pad the wide cells
set_routing_layers -signal M2-M7
pad_wide_cells

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize, with the new port buffers in their ports' regions
join_port_paths
detailed_placement
check_placement -verbose

# Join the new cells to the supplies and check every cell is reached
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing with the slices as macros
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/detail_place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/detail_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place.electrical.rpt
check_setup -verbose > $report_dir/detail_place.check_setup.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "timing after placement: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns]

# Report the spine's utilization, taps included
set block [ord::get_db_block]
set square_micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron]) ** 2}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
puts [format "spine utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100 * $cell_area / $row_area}] [expr {$cell_area / $square_micron}] [expr {$row_area / $square_micron}]]

stage_save 5_detail_place
