# Unit global placement

source flow/top/setup.tcl
stage_begin global_place
stage_load 3_pins

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Route on M2 to M7 and pad the wide cells
set_routing_layers -signal M2-M7
pad_wide_cells

# Find the spine rows
set spine_bottom 1e12
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set die [$block getDieArea]

# Fence a group of cells into a box of the spine. Other cells stay out, as
# legalization would move them out of any region anyway.
proc guide_cells {name cells left right} {
  global block spine_bottom spine_top dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] $spine_bottom \
    [expr {round($right * $dbu)}] $spine_top
  set group [odb::dbGroup_create $region $name]
  set cells [lsort -unique $cells]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  puts [format "region %s: %d cells in x %.1f to %.1f um" $name [llength $cells] $left $right]
}

# Keep the port registers, and the cells between them and their pins,
# within 30 um of their edge, with room for the cells' width
set edge_reach 28.0
set die_right [expr {[$die xMax] / double($dbu)}]
guide_cells fabric_ports [port_path_cells fab] 0.0 $edge_reach
guide_cells mesh_ports [port_path_cells mesh] [expr {$die_right - $edge_reach}] $die_right

# Keep the broadcast bus's centre register, which drives slices 2, 3, 6
# and 7, at the unit centre
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set east_slice_pins {}
foreach index {2 3 6 7} {
  lappend east_slice_pins {*}[get_pins u_slice$index/bcast_*]
}
set centre_registers {}
foreach cell [get_cells -quiet -of_objects [get_fanin -to $east_slice_pins -startpoints_only -flat]] {
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend centre_registers [get_full_name $cell]
  }
}
set centre_half_width 8.0
guide_cells centre_register $centre_registers \
  [expr {$die_right / 2 - $centre_half_width}] [expr {$die_right / 2 + $centre_half_width}]

# Spread the top's logic by timing. A local density of 0.6 leaves room
# beside the port registers for the clock tree and repair buffers.
global_placement -timing_driven -density 0.6
global_connect

stage_save 4_global_place
