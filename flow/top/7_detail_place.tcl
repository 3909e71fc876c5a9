# Unit detailed placement

source flow/top/setup.tcl
stage_begin detail_place
stage_load 6_spares

# Route on M2 to M7 and pad the wide cells
set_routing_layers -signal M2-M7
pad_wide_cells
source tools/hooks/top_repair_settings.tcl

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
check_setup -verbose > $report_dir/7_detail_place.check_setup.rpt
timing_summary 7_detail_place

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

stage_save 7_detail_place
