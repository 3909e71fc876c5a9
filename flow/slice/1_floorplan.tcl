# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]

read_verilog $netlist
link_design sxu_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_tie_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  return 1
}

# Count a macro input for hold buffers unless a port, a tie cell or a clock drives it.
proc needs_hold_buffers {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells [$master getName]]] {
    if {[get_property $lib_pin is_register_clock] && [get_name $lib_pin] eq [[$iterm getMTerm] getName]} {
      return 0
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [is_tie_cell [[$driver getInst] getMaster]]} {
      return 0
    }
  }
  return 1
}

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach iterm [$inst getITerms] {
      incr macro_inputs [needs_hold_buffers $iterm]
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# find macro roles by master and instance path
proc macros_of {master_name path_pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -nocase $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_bank $found]
}

# Order banks by the last index in the instance path.
proc bank_index {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  expr {[llength $numbers] ? [lindex $numbers end] : 0}
}

proc compare_bank {a b} {
  expr {[bank_index $a] - [bank_index $b]}
}

set store_banks [macros_of fakeregfile_64x64 {store}]
set hash_banks [macros_of fakeregfile_64x64 {hash}]
set case_table [macros_of fakeram_256x64 {case}]
set vertex_buffer [macros_of fakeram_256x64 {vertex|buffer}]
foreach {role count} {store_banks 8 hash_banks 4 case_table 1 vertex_buffer 1} {
  if {[llength [set $role]] != $count} {
    error "found [llength [set $role]] macros for $role, expected $count"
  }
}
if {[llength $macros] != 14} {
  error "found [llength $macros] macros, expected 14"
}

# Count five hold buffers on each macro input, because the macros need 50 ps of hold at
# every corner. Their room is kept beside the pin edges below.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {5 * $macro_inputs * [master_area $hold_buffer]}]

set regfile_master [[lindex $store_banks 0] getMaster]
set ram_master [[lindex $case_table 0] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# A macro channel keeps rows of at least 14 um between the halos, since a shorter row beside
# a macro gets no tap.
set least_channel [expr {14.0 + 2 * $macro_halo}]

# Size the core at the starting utilization and aspect, but never narrower than the store
# band of four facing pairs with their channels, nor lower than the port band, the store
# band, a channel and the stack of hash banks. A smaller netlist gets a lower utilization.
# The port band holds the input register, the link and ring registers and the pin buffers.
set port_band 10.8
set site [$hold_buffer getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set store_band_width [expr {4 * (2 * $regfile_width + $least_channel + $site_width)}]
set stack_height [expr {$port_band + 3 * $regfile_height + $least_channel}]
set core_width [expr {max(sqrt($core_area / $aspect), $store_band_width)}]
set rows [expr {2 * round(max($core_area / $core_width, $stack_height) / $row_height / 2 + 0.5)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {max(round($core_area / $core_height / $site_width), ceil($store_band_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "cells %.0f um2, hold room %.0f um2 (%d macro inputs), macros %.0f um2" \
  $cell_area $hold_area $macro_inputs $macro_area]
puts [format "core %.3f x %.3f um, %d rows, utilization %.1f%%" $core_width $core_height $rows \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep a margin of four rows between core and die, so that the pins and the ends of the
# supply straps stay clear of each other.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Snap macro origins to the sites in x, and to the M4 pitch in y from the die origin, so that
# their M4 pins sit on the M4 tracks.
set grid_x 0.054
set grid_y 0.048

proc place_block {inst x y orient} {
  global margin grid_x grid_y macro_halo dbu
  set x [expr {floor(($x + $margin) / $grid_x + 1e-6) * $grid_x}]
  set y [expr {floor(($y + $margin) / $grid_y + 1e-6) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set distance [expr {round($macro_halo * $dbu)}]
  $inst setHalo $distance $distance $distance $distance
  return [expr {$y - $margin}]
}

# Place the store band above the port logic, in facing pairs across the full width. The left
# bank of a pair is mirrored, so that both pin edges face the channel between them.
# Neighbouring pairs stand back to back. Keep their backs 0.4 um apart, because their
# obstructions break the metal spacing rules when the site grid leaves them 10 nm apart.
set back_gap 0.4
set store_pitch [expr {floor($core_width / 4 / $grid_x) * $grid_x}]
set store_channel [expr {$store_pitch - 2 * $regfile_width - $back_gap}]
if {$store_channel < $least_channel} {
  error [format "store channel %.2f um is under %.2f um" $store_channel $least_channel]
}
foreach inst $store_banks slot {0 1 2 3 4 5 6 7} {
  set pair [expr {$slot / 2}]
  if {$slot % 2 == 0} {
    place_block $inst [expr {$pair * $store_pitch + $back_gap / 2}] $port_band MY
  } else {
    place_block $inst [expr {($pair + 1) * $store_pitch - $regfile_width - $back_gap / 2}] $port_band R0
  }
}

# place the case table at the north-west corner, facing the edge expander
set expander_channel 17.0
set top [expr {$core_height - $ram_height}]
place_block [lindex $case_table 0] 0 $top MY

# Stack the hash banks in two facing pairs against the north edge, so that the hash logic
# sits in one channel between all four pin edges.
set hash_channel 20.0
set hash_left [expr {$ram_width + $expander_channel}]
set hash_right [expr {$hash_left + $regfile_width + $hash_channel}]
set upper_y [expr {$core_height - $regfile_height}]
set upper_y [place_block [lindex $hash_banks 2] $hash_left $upper_y MY]
place_block [lindex $hash_banks 3] $hash_right $upper_y R0
set lower_y [expr {$upper_y - $regfile_height - $back_gap}]
place_block [lindex $hash_banks 0] $hash_left $lower_y MY
place_block [lindex $hash_banks 1] $hash_right $lower_y R0

# Place the vertex buffer at the east end, right above the store band and next to the link
# pins. Its halo starts on the first row clear of the store halo, so that no short row is
# left between them. The lanes fill the space between the hash banks and its pin edge.
set vertex_x [expr {$core_width - $ram_width}]
set lane_channel [expr {$vertex_x - $hash_right - $regfile_width}]
if {$lane_channel < $least_channel} {
  error [format "lane channel %.2f um is under %.2f um" $lane_channel $least_channel]
}
set store_top [expr {double([[[lindex $store_banks 0] getBBox] yMax]) / $dbu}]
set first_row [expr {$margin + ceil(($store_top + $macro_halo - $margin) / $row_height - 1e-6) * $row_height}]
set vertex_y [expr {$first_row + $macro_halo + $grid_y - $margin}]
place_block [lindex $vertex_buffer 0] $vertex_x $vertex_y R0

# Leave room for hold buffers along each pin edge: a soft blockage beside the halo, wide
# enough for five buffers on each of the macro's inputs, keeps global placement out and lets
# the repair steps put the buffers there.
foreach inst $macros {
  set inputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [needs_hold_buffers $iterm]
  }
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set strip [expr {5 * $inputs * [master_area $hold_buffer] / $height}]
  set y_low [expr {double([$box yMin]) / $dbu}]
  set y_high [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set x_high [expr {$x_low + $strip}]
  } else {
    set x_high [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set x_low [expr {$x_high - $strip}]
  }
  create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
}

# place pins on the spine edge (south), two tracks apart, in bit order
set pin_pitch 0.096

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(${pattern})(\\\[(\\d+)\\\])?\$" [$bterm getName] -> base - index]} {
      lappend names [list $base [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $names]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc place_row {names x_start} {
  global pin_pitch signal_pin_layer
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $signal_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

set middle [expr {$die_width / 2}]
set broadcast [concat [ports_matching bcast_valid] [ports_matching bcast_data]]
set broadcast_start [expr {$middle - [llength $broadcast] * $pin_pitch / 2}]
place_row $broadcast $broadcast_start

# place dispatch control west of the broadcast bus, credits, idle and held east of it
set control_west [concat [ports_matching core_rst_n] [ports_matching slice_id] [ports_matching blk_hold]]
place_row $control_west [expr {$broadcast_start - ([llength $control_west] + 4) * $pin_pitch}]
place_row [ports_matching {blk_credit|blk_idle|blk_held}] [expr {$middle + [llength $broadcast] * $pin_pitch / 2 + 4 * $pin_pitch}]

# place the links at the east end, below the vertex buffer
set links [concat [ports_matching {vtx_valid|vtx_data|vtx_credit}] [ports_matching {tri_valid|tri_data|tri_credit}]]
place_row $links [expr {$die_width - $margin - 4.0 - [llength $links] * $pin_pitch}]

# place ring and scan at the west end
set ring_scan [concat [ports_matching {ring_rst_n|ring_in_valid|ring_in_data|ring_out_valid|ring_out_data}] \
  [ports_matching {scan_en|scan_in|scan_out}]]
place_row $ring_scan [expr {$margin + 4.0}]

# Place the clock pins at the middle of the edge, where the unit's spine branch meets them.
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list [expr {$middle - 0.5}] 0.08] -pin_size {0.192 0.16}
place_pin -pin_name ring_clk -layer $clock_pin_layer -location [list [expr {$middle + 0.5}] 0.08] -pin_size {0.192 0.16}

# check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the spine edge"
  }
}

write_stage 1_floorplan
