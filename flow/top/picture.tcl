# Unit layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/sxu_top"}]
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "build/sxu_slice/sxu_slice.lef"}]
set stage [expr {[info exists ::env(TOP_PICTURE_STAGE)] ? $::env(TOP_PICTURE_STAGE) : "final"}]

# Read the layout as DEF, since the router's database is its own
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_lef
read_def $build_dir/$stage.def

# Mark the spare groups in M5's colour when asked, and draw only the spine's rows, where
# they stand
if {[info exists ::env(PICTURE_SPARES)]} {
  source flow/spares.tcl
  mark_spare_groups spare M5 1.5
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom 1e12
  set top 0
  foreach row [$block getRows] {
    set bottom [expr {min($bottom, [[$row getBBox] yMin])}]
    set top [expr {max($top, [[$row getBBox] yMax])}]
  }
  set die [$block getDieArea]
  set area [list [expr {double([$die xMin]) / $dbu}] [expr {double($bottom) / $dbu - 2}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu + 2}]]
  save_image -area $area -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/$stage.spares.png
  puts "picture: $build_dir/$stage.spares.png"
} else {
  # Draw the whole unit without the supply grid and the fill, so that the signal and clock
  # wires of the spine and the channels show. Standard cells show only at about 0.15 um a
  # pixel or finer.
  save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/$stage.png
  puts "picture: $build_dir/$stage.png"
}
