# Unit routing

source flow/top/setup.tcl
stage_begin route
set ::clock_tree_built 1
stage_load 8_cts

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
pad_wide_cells
source tools/hooks/top_repair_settings.tcl

# Check that every reserved M7 track carries its blockage from the grid
# stage, since no unit wire may run there
set m7 [$tech findLayer M7]
set reserved_pitch [expr {3 * [$m7 getPitch]}]
set first_track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [$box xMin] [$box xMax]
  }
}
set missing 0
set tracks 0
for {set x $first_track} {$x <= [$die xMax]} {incr x $reserved_pitch} {
  incr tracks
  set left [expr {max([$die xMin], $x - $half_width)}]
  if {![dict exists $blocked $left] || [dict get $blocked $left] < min([$die xMax], $x + $half_width)} {
    incr missing
  }
}
puts "reserved M7 tracks: $tracks, $missing without a full-height blockage"
if {$missing > 0} {
  error "$missing reserved M7 tracks are open to routing"
}

# Keep the nets from the clock ports to the slice clock pins on M6 and M7
source tools/hooks/top_clock_layers.tcl

# Route globally and time on the routes
file delete $report_dir/9_congestion.rpt
global_route -congestion_report_file $report_dir/9_congestion.rpt
estimate_parasitics -global_routing
timing_summary 9_route_global

# Repair on the routes. Slew on the long spine nets reads up to 15% worse
# on extracted wires than on global routes, and hold up to 10 ps worse, so
# both repairs keep a margin here. Slew is repaired again after setup,
# whose new drivers on the broadcast bus left long nets behind them.
repair_design -slew_margin 20
repair_timing -setup
repair_design -slew_margin 20
repair_timing -hold -hold_margin 20
join_port_paths
detailed_placement
check_placement -verbose
global_connect

# Route again in full, since an incremental route keeps the overflow
# that the repairs leave at the edge of the mesh port region
file delete $report_dir/9_congestion.rpt
global_route -congestion_report_file $report_dir/9_congestion.rpt
estimate_parasitics -global_routing
timing_summary 9_route_repaired

# Go on to detailed routing only with no overflow and timing near met
set overflow [count_markers $report_dir/9_congestion.rpt]
set setup_floor [setting TOP_ROUTE_SETUP_FLOOR -20]
set setup_wns [worst_slack -max -scene ss]
puts [format "global route: %d overflowing places, setup WNS %.1f ps" $overflow $setup_wns]
write_db $build_dir/9_route_global.odb
if {$overflow > 0 || $setup_wns < $setup_floor} {
  error [format "global route not ready for detailed routing: %d overflowing places, setup WNS %.1f ps against a floor of %s ps" \
    $overflow $setup_wns $setup_floor]
}

# Check the antenna rules. The kit has none, so there is nothing to repair,
# and the router would mend any that it met.
set antennas [check_antennas -report_file $report_dir/9_antenna.rpt]
puts "antenna violations after global route: $antennas"

# Route in detail
set drc_count [route_in_detail $report_dir/9_route_drc.rpt]

# Measure the wire of the slice clock nets on each layer. Only the way
# into a buffer's pin may leave M6 and M7.
set channel [open $report_dir/9_clock_layers.rpt w]
set low_total 0
set low_worst 0
set low_worst_net ""
foreach name $held_nets {
  set net [$block findNet $name]
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set low 0
  dict for {layer length} $lengths {
    if {$layer ni {M6 M7}} {
      incr low $length
    }
  }
  incr low_total $low
  if {$low > $low_worst} {
    set low_worst $low
    set low_worst_net $name
  }
  puts $channel "$name [dict map {layer length} $lengths {format %.1f [expr {$length / double($dbu)}]}]"
}
close $channel
puts [format "slice clock nets: %.1f um of wire below M6 in all, at most %.1f um on %s" \
  [expr {$low_total / double($dbu)}] [expr {$low_worst / double($dbu)}] $low_worst_net]

stage_save 9_route

# Time the routed unit on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
timing_summary 9_route
clock_summary 9_route
