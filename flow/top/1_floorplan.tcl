# Unit floorplan

source flow/top/setup.tcl
stage_begin floorplan

# Read the design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_lef
read_verilog $top_netlist
link_design sxu_top

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Find the slices and the cell site
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight slice instances, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
puts "slice outline [format %.3f $slice_width] x [format %.3f $slice_height] um"

# Step slice columns on a common multiple of the site, the M5 pitch and
# the reserved M7 pitch, so every slice sees the same pins and tracks.
set m5_pitch [[$tech findLayer M5] getPitch]
set m7_pitch [[$tech findLayer M7] getPitch]
set reserved_pitch [expr {3 * $m7_pitch}]
set column_step [$site getWidth]
foreach pitch [list $m5_pitch $reserved_pitch] {
  set a $column_step
  set b $pitch
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set column_step [expr {$column_step / $a * $pitch}]
}
set column_step [expr {$column_step / double($dbu)}]

# Keep the centre channel at most 12 um for the north pins and the clock
# trunk. The side channels carry no wiring below M7, so they stay narrow.
set centre_channel_limit 12.0
set side_channel [setting TOP_SIDE_CHANNEL 3.0]
set column_x [list 0.0]
foreach column {1 2 3} {
  set previous_end [expr {[lindex $column_x end] + $slice_width}]
  if {$column == 2} {
    set x [expr {floor(($previous_end + $centre_channel_limit) / $column_step) * $column_step}]
  } else {
    set x [expr {ceil(($previous_end + $side_channel) / $column_step) * $column_step}]
  }
  lappend column_x $x
}
set centre_channel_left [expr {[lindex $column_x 1] + $slice_width}]
set centre_channel_right [lindex $column_x 2]

# Size the spine in whole rows. At 50 um global routing overflowed where
# the merger's wires enter the mesh port region, and with the merger's 24
# chunk slots a slice 60 um did too, so the spine is 237 rows (63.99 um).
set spine_target [setting TOP_SPINE_HEIGHT 63.9]
set spine_height [expr {ceil($spine_target / $row_height) * $row_height}]
set spine_bottom $slice_height
set spine_top [expr {$spine_bottom + $spine_height}]

set die_width [expr {ceil(([lindex $column_x 3] + $slice_width) / $site_width) * $site_width}]
set die_height [expr {2 * $slice_height + $spine_height}]
puts [format "unit %.3f x %.3f um, spine %.3f um, channels %.3f %.3f %.3f um" \
  $die_width $die_height $spine_height \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}] \
  [expr {$centre_channel_right - $centre_channel_left}] \
  [expr {[lindex $column_x 3] - [lindex $column_x 2] - $slice_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Keep rows only in the spine, where the top's logic lives. One row next
# to each slice edge stays empty, so the outer rails clear the slices.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {[$box yMin] / double($dbu)}]
  if {$row_bottom < $spine_bottom + $row_height - 0.001 || $row_bottom > $spine_top - 2 * $row_height + 0.001} {
    odb::dbRow_destroy $row
  }
}
puts "spine rows: [llength [$block getRows]]"

# Place the slices, north row R0 and south row mirrored, ports facing the spine
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $spine_top] \
      -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] 0] \
      -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

stage_save 1_floorplan
