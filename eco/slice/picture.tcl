# Slice ECO picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout as DEF, since the router's database is its own
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO_PICTURE_DEF)
set block [ord::get_db_block]

# Mark the spares that the change uses on M5 and the flops that they feed on M3, as
# obstruction boxes that only this session sees. The nets are drawn as routed.
set channel [open $::env(ECO_CHANGES)]
gets $channel
set spares {}
set flops {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  lappend flops [string map {[ \\[ ] \\]} [lindex $fields 0]]
  lappend spares [lindex $fields 2]
}
close $channel
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach {names layer_name margin} [list $spares M5 0.6 $flops M3 0.0] {
  set layer [$tech findLayer $layer_name]
  set margin [expr {round($margin * $dbu)}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "instance $name is missing"
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Zoom on the issue register and draw it without the supply straps
set xs {}
set ys {}
foreach name [concat $spares $flops] {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {8 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Nets/Signal false} $::env(ECO_PICTURE)
puts "picture $::env(ECO_PICTURE) of [llength $spares] spares and [llength $flops] flops"
