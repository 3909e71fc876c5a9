# Slice layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(SLICE_BUILD_DIR)] ? $::env(SLICE_BUILD_DIR) : "build/sxu_slice"}]
set stage [expr {[info exists ::env(SLICE_PICTURE_STAGE)] ? $::env(SLICE_PICTURE_STAGE) : "6_detail_place"}]

# Read the layout as DEF, since the router's database is its own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build_dir/$stage.def

# Mark the spare groups in M5's colour when asked
set picture $build_dir/$stage.png
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_SPARES)]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  mark_spare_groups spare M5 1.0
  set picture $build_dir/$stage.spares.png
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# Draw the whole slice, without the supply straps that would hide the cells.
save_image -width 1200 {*}$options $picture
puts "picture $picture"
