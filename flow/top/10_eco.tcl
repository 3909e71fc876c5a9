# Unit slew repair on the routed wires

source flow/top/setup.tcl
stage_begin eco
set ::clock_tree_built 1
stage_load 9_route

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
pad_wide_cells
source tools/hooks/top_repair_settings.tcl

# Time on the extracted wires. The nets from the slices' outputs into the
# merger and the broadcast bus to the east slices read up to 25% more slew
# extracted than on global routes, past the margin of the route stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators > $report_dir/10_eco.before.rpt

# Repair slew and load, and note the cells that are new or resized
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only the changed cells, and route their nets again
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_count [route_in_detail $report_dir/10_eco_drc.rpt]
if {$drc_count > 0} {
  error "$drc_count router violations after the slew repair"
}

stage_save 10_eco

# Report slew again on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators > $report_dir/10_eco.after.rpt
timing_summary 10_eco
