# Unit pins

source flow/top/setup.tcl
stage_begin pins
stage_load 3_power

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# Find the centre channel and the spine from the placed slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    set slice_box($index) [$inst getBBox]
  }
}
set centre_channel_left [expr {[$slice_box(1) xMax] / double($dbu)}]
set centre_channel_right [expr {[$slice_box(2) xMin] / double($dbu)}]
set spine_bottom [expr {[$slice_box(4) yMax] / double($dbu)}]
set spine_top [expr {[$slice_box(0) yMin] / double($dbu)}]

# Find the north ports: the clocks, and all others but the fabric, the
# mesh and the supplies
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
set north_inputs {}
set north_outputs {}
foreach name [port_names *] {
  if {[string match fab_* $name] || [string match mesh_* $name] || $name in $clock_ports} {
    continue
  }
  if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[get_property [get_ports $name] direction] eq "input"} {
    lappend north_inputs $name
  } else {
    lappend north_outputs $name
  }
}

# Put the clock pins on M7 tracks at the middle of the centre channel that
# neither the chip's buses nor the grid's straps take, a few tracks apart,
# to start the trunk down the channel
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_first [lindex [$m7_grid getGridX] 0]
set reserved_pitch [expr {3 * [$m7 getPitch]}]
set strap_tracks [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict set strap_tracks [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
set centre [expr {round(($centre_channel_left + $centre_channel_right) / 2 * $dbu)}]
set clock_tracks {}
foreach x [$m7_grid getGridX] {
  if {($x - $m7_first) % $reserved_pitch != 0 && ![dict exists $strap_tracks $x] && $x > $centre} {
    lappend clock_tracks $x
  }
}
foreach name $clock_ports {
  set x [expr {[lindex $clock_tracks 0] / double($dbu)}]
  place_pin -pin_name $name -layer M7 -location [list $x $die_height] -force_to_die_boundary
  set last_clock_track [lindex $clock_tracks 0]
  set clock_tracks [lrange $clock_tracks 3 end]
}

# Put the other north pins on every other M5 track of the channel and on
# the M7 tracks that the buses, the straps and the clocks leave free,
# inputs west of the clocks and outputs east of them, nearest first. The
# channel holds too few M5 tracks for the scan ports alone.
set clock_gap [expr {round(0.5 * $dbu)}]
set channel_left [expr {round($centre_channel_left * $dbu)}]
set channel_right [expr {round($centre_channel_right * $dbu)}]
set west_slots {}
set east_slots {}
set m5_index 0
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  if {$x <= $channel_left || $x >= $channel_right || [incr m5_index] % 2} {
    continue
  }
  if {$x < $centre - $clock_gap} {
    lappend west_slots [list [expr {$centre - $x}] M5 $x]
  } elseif {$x > $last_clock_track + $clock_gap} {
    lappend east_slots [list [expr {$x - $centre}] M5 $x]
  }
}
set m7_pitch [$m7 getPitch]
foreach x [$m7_grid getGridX] {
  if {$x <= $channel_left || $x >= $channel_right || ($x - $m7_first) % $reserved_pitch == 0
      || [dict exists $strap_tracks $x] || [dict exists $strap_tracks [expr {$x - $m7_pitch}]]
      || [dict exists $strap_tracks [expr {$x + $m7_pitch}]]} {
    continue
  }
  if {$x < $centre - $clock_gap} {
    lappend west_slots [list [expr {$centre - $x}] M7 $x]
  } elseif {$x > $last_clock_track + $clock_gap} {
    lappend east_slots [list [expr {$x - $centre}] M7 $x]
  }
}

proc place_north_pins {names slots} {
  global dbu die_height
  set slots [lsort -integer -index 0 $slots]
  foreach name $names {
    if {[llength $slots] == 0} {
      error "the centre channel has no M5 or M7 track left for $name"
    }
    lassign [lindex $slots 0] - layer x
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] $die_height] \
      -force_to_die_boundary
    set slots [lrange $slots 1 end]
  }
  return [llength $slots]
}
set west_left [place_north_pins $north_inputs $west_slots]
set east_left [place_north_pins $north_outputs $east_slots]
puts "north pins: [llength $clock_ports] clocks on M7, [llength $north_inputs] inputs and [llength $north_outputs] outputs on M5 and M7, $west_left and $east_left tracks left"

# Keep fabric pins west and mesh pins east, within the spine. Pins go in
# after the grid, so they keep clear of its straps at the die edge.
set spine_span [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set_io_pin_constraint -pin_names [port_names fab_*] -region left:$spine_span
set_io_pin_constraint -pin_names [port_names mesh_*] -region right:$spine_span
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

stage_save 4_pins
