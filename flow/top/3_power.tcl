# Unit taps and power grid

source flow/top/setup.tcl
stage_begin power
stage_load 2_scan

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Find the tap cell by its LEF class, in the regular threshold voltage
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_R [$master getName]]} {
      set tap_master [$master getName]
    }
  }
}

# Tap the spine rows, the only rows in the unit
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine between the slice rows
set spine_bottom [expr {1e9}]
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set spine_bottom [expr {$spine_bottom / double($dbu)}]
set spine_top [expr {$spine_top / double($dbu)}]

define_pdn_grid -name unit -voltage_domains CORE

# Lay rails and local straps in the spine only. The M6 straps stop at its
# edges, so the M5 straps beyond them have nothing to join and are trimmed.
add_pdn_stripe -grid unit -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_pitch 10.8
set m6_sets [expr {int(($spine_top - $spine_bottom - 2.0) / $m6_pitch)}]
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -pitch $m6_pitch -offset [expr {$spine_bottom + 2.0}] -number_of_straps $m6_sets

# Close the spine's north rows with a VSS strap. The sets above leave them
# up to 15 um from a VSS strap, and the clock buffers for the north slices
# sit there.
set m6_last_vss [expr {$spine_bottom + 2.0 + $m6_pitch * ($m6_sets - 1) + $m6_pitch / 2}]
if {$spine_top - $m6_last_vss > $m6_pitch / 2 + 2.0} {
  add_pdn_stripe -grid unit -layer M6 -width 0.288 -nets VSS \
    -offset [expr {$spine_top - 2.0 - 0.288}] -pitch $m6_pitch -number_of_straps 1
}

# Keep M7 straps to single free tracks between the reserved ones. M7 takes
# only the widths of its width table, and of those only the narrowest fits
# between two reserved tracks with its spacing.
set m7 [$tech findLayer M7]
set m7_grid_first [lindex [[$block findTrackGrid $m7] getGridX] 0]
set m7_first [expr {$m7_grid_first / double($dbu)}]
set m7_track [expr {[$m7 getPitch] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]

# Keep the straps off the M7 tracks over the slices' clock pins, where the
# clock comes down onto its M6 pin. The straps repeat at a step that
# divides the columns' step, so that every slice sees the same straps, of
# at least 12 tracks as the grid needs.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set track_pitch [$m7 getPitch]
set column_step 0
set clock_pins {}
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slice_x [lindex [$inst getOrigin] 0]
    foreach port $clock_ports {
      set iterm [$inst findITerm $port]
      if {$iterm ne "NULL"} {
        lappend clock_pins [list $inst [$iterm getBBox]]
      }
    }
  }
}
set first_slice [tcl::mathfunc::min {*}$slice_x]
foreach x $slice_x {
  if {($x - $first_slice) % $track_pitch != 0} {
    error "slice column at x = [expr {$x / double($dbu)}] um is off the M7 tracks"
  }
  set column_step [gcd $column_step [expr {($x - $first_slice) / $track_pitch}]]
}
set strap_step 0
for {set step 12} {$step <= max(12, $column_step)} {incr step 3} {
  if {$column_step == 0 || $column_step % $step == 0} {
    set strap_step $step
    break
  }
}
if {$strap_step == 0} {
  error "no strap step of 12 tracks or more divides the column step of $column_step M7 tracks"
}
set covered [dict create]
foreach pin $clock_pins {
  set box [lindex $pin 1]
  set low [expr {int(ceil(([$box xMin] - $track_pitch / 2.0 - $m7_grid_first) / $track_pitch))}]
  set high [expr {int(floor(([$box xMax] + $track_pitch / 2.0 - $m7_grid_first) / $track_pitch))}]
  for {set track $low} {$track <= $high} {incr track} {
    dict set covered [expr {$track % $strap_step}] 1
  }
}
set strap_track 0
for {set track 1} {$track < $strap_step} {incr track} {
  if {$track % 3 != 0 && ![dict exists $covered $track]} {
    set strap_track $track
    break
  }
}
if {$strap_track == 0} {
  error "every free M7 track of a $strap_step-track step lies over a slice clock pin"
}
puts "M7 straps every $strap_step tracks from track $strap_track, clear of [llength $clock_pins] slice clock pins"
set m7_pitch [expr {2 * $strap_step * $m7_track}]
add_pdn_stripe -grid unit -layer M7 -width $m7_width \
  -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -offset [expr {$m7_first + $strap_track * $m7_track}] -extend_to_boundary

# Lay the upper mesh that the bumps feed. The straps stay under 1.805 um, above which the
# deck wants two cuts from a single M7 track, and pack as densely as the 1.0 um spacing
# of wide metal allows, because the slices draw about 1.1 A through this mesh.
add_pdn_stripe -grid unit -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.8 \
  -extend_to_boundary
add_pdn_stripe -grid unit -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.8 \
  -extend_to_boundary

# Space the V6 and V8 cuts as the kit's rule deck needs
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Join the slices at their M6 straps
set slice_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slice_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name slices -macro -cells [lsort -unique $slice_cells] -voltage_domains CORE \
  -halo {0 0 0 0}

# Fill the free M7 tracks over the slices with straps. The M8 and M9 mesh is
# as dense as its wide-metal spacing allows, so these carry the current
# north and south where a bump row lies up to 58 um from the unit's edge.
# A strap that ends at the slice edge beside one that runs on breaks M7's
# corner spacing, so a fill strap never takes the track next to another
# strap.
set fill_residues {}
for {set track 1} {$track < $strap_step} {incr track} {
  if {$track % 3 != 1 || abs($track - $strap_track) <= 1} {
    continue
  }
  add_pdn_stripe -grid slices -layer M7 -width $m7_width \
    -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -offset [expr {$m7_first + $track * $m7_track}]
  lappend fill_residues $track
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen -dont_add_pins

# Find the fill tracks over each slice clock pin, one track beyond its
# edges on either side, where the clock comes down from M7 onto the pin
set cut_tracks [dict create]
foreach pin $clock_pins {
  lassign $pin slice box
  set low [expr {int(ceil(([$box xMin] - $track_pitch - $m7_grid_first) / double($track_pitch)))}]
  set high [expr {int(floor(([$box xMax] + $track_pitch - $m7_grid_first) / double($track_pitch)))}]
  for {set track $low} {$track <= $high} {incr track} {
    if {($track % $strap_step) in $fill_residues} {
      dict lappend cut_tracks $track [list [[$slice getBBox] yMin] [[$slice getBBox] yMax]]
    }
  }
}

# Remove the fill strap over that slice on those tracks, with its V6 and V7
# vias. The whole piece goes, because a cut that ends beside a strap that
# runs on breaks M7's corner spacing.
set removed_pieces 0
set removed_vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set pieces [dict create]
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set track [expr {([$shape xCenter] - $m7_grid_first + $track_pitch / 2) / $track_pitch}]
      if {![dict exists $cut_tracks $track]} {
        continue
      }
      foreach span [dict get $cut_tracks $track] {
        lassign $span bottom top
        if {[$shape yMin] < $top && [$shape yMax] > $bottom} {
          dict lappend pieces $track [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::dbSBox_destroy $shape
          incr removed_pieces
          break
        }
      }
    }
    if {[dict size $pieces] == 0} {
      continue
    }
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set track [expr {([$shape xCenter] - $m7_grid_first + $track_pitch / 2) / $track_pitch}]
      if {![dict exists $pieces $track]} {
        continue
      }
      set layers {}
      foreach part [$shape getViaBoxes] {
        lappend layers [[$part getTechLayer] getName]
      }
      if {"M7" ni $layers} {
        continue
      }
      foreach piece [dict get $pieces $track] {
        lassign $piece left bottom right top
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
          odb::dbSBox_destroy $shape
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "M7 fill straps over the slices: [llength $fill_residues] tracks of every $strap_step,\
  $removed_pieces pieces and $removed_vias V6 and V7 vias removed over [llength $clock_pins] slice clock pins"

# Pair each fill strap with a strap of the other net on the free track
# beside it, so that M7 carries twice the current north and south over the
# slices. The two straps run over the same slice and end together, so no
# strap ends beside one that runs on, and the cuts of each land on the M6
# and M8 straps of its own net, which lie apart in y. pdngen drops a strap
# on a track next to another one, so the pairs are drawn here: the other
# net's fill strap a strap step away over the same slice lends its V6 and
# V7 cuts, moved across. Tracks over a slice clock pin, one track beyond
# its edges, stay free.
set clock_window [dict create]
foreach pin $clock_pins {
  lassign $pin slice box
  set low [expr {int(ceil(([$box xMin] - $track_pitch - $m7_grid_first) / double($track_pitch)))}]
  set high [expr {int(floor(([$box xMax] + $track_pitch - $m7_grid_first) / double($track_pitch)))}]
  for {set track $low} {$track <= $high} {incr track} {
    dict lappend clock_window $track [list [[$slice getBBox] yMin] [[$slice getBBox] yMax]]
  }
}
# The x range of each slice's supply pins, where a V6 cut may land
set pin_ranges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL"} {
      error "slice [$inst getName] has no $net pin"
    }
    set pins [$iterm getBBox]
    set outline [$inst getBBox]
    lappend pin_ranges [list $net [$pins xMin] [$pins xMax] [$outline xMin] [$outline yMin] \
      [$outline xMax] [$outline yMax]]
  }
}
proc on_pin {net x_low x_high y} {
  foreach range $::pin_ranges {
    lassign $range pin_net low high left bottom right top
    set x [expr {($x_low + $x_high) / 2}]
    if {$pin_net eq $net && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return [expr {$x_low >= $low && $x_high <= $high}]
    }
  }
  return 0
}
set fill_straps [dict create]
set strap_cuts [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        foreach part [$shape getViaBoxes] {
          if {[[$part getTechLayer] getName] eq "M7"} {
            set track [expr {(([$part xMin] + [$part xMax]) / 2 - $m7_grid_first) / $track_pitch}]
            # the cut's extent on M6, where it lands on a slice pin
            set m6_left ""
            set m6_right ""
            foreach box [$shape getViaBoxes] {
              if {[[$box getTechLayer] getName] eq "M6"} {
                set m6_left [$box xMin]
                set m6_right [$box xMax]
              }
            }
            dict lappend strap_cuts "$name $track" [list $shape [$part yMin] [$part yMax] $m6_left $m6_right]
            break
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M7"} {
        set track [expr {([$shape xCenter] - $m7_grid_first) / $track_pitch}]
        if {($track % $strap_step) in $fill_residues} {
          dict lappend fill_straps "$name $track" [list [$shape yMin] [$shape yMax] $swire]
        }
      }
    }
  }
}
set other_net [dict create VDD VSS VSS VDD]
set paired 0
set pair_cuts 0
set off_pin 0
set unpaired 0
dict for {key spans} $fill_straps {
  lassign $key name track
  set partner [dict get $other_net $name]
  set target [expr {$track + 1}]
  foreach span $spans {
    lassign $span bottom top
    set blocked 0
    if {[dict exists $clock_window $target]} {
      foreach window [dict get $clock_window $target] {
        if {$bottom < [lindex $window 1] && $top > [lindex $window 0]} {
          set blocked 1
        }
      }
    }
    if {$blocked} {
      continue
    }
    set source ""
    foreach lender [list [expr {$track + $strap_step}] [expr {$track - $strap_step}]] {
      if {![dict exists $fill_straps "$partner $lender"]} {
        continue
      }
      foreach lender_span [dict get $fill_straps "$partner $lender"] {
        set overlap [expr {min($top, [lindex $lender_span 1]) - max($bottom, [lindex $lender_span 0])}]
        if {$overlap >= 0.9 * ($top - $bottom)} {
          set source [list $lender [lindex $lender_span 2]]
          break
        }
      }
      if {$source ne ""} {
        break
      }
    }
    if {$source eq ""} {
      incr unpaired
      continue
    }
    lassign $source lender swire
    set centre [expr {$m7_grid_first + $target * $track_pitch}]
    set half [expr {[$m7 getWidth] / 2}]
    odb::dbSBox_create $swire $m7 [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top STRIPE
    incr paired
    set shift [expr {($target - $lender) * $track_pitch}]
    foreach entry [dict get $strap_cuts "$partner $lender"] {
      lassign $entry cut low high left right
      if {$low < $bottom || $high > $top} {
        continue
      }
      lassign [$cut getViaXY] x y
      if {$left ne "" && ![on_pin $partner [expr {$left + $shift}] [expr {$right + $shift}] $y]} {
        incr off_pin
        continue
      }
      set via [$cut getBlockVia]
      if {$via eq "NULL"} {
        set via [$cut getTechVia]
      }
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
      incr pair_cuts
    }
  }
}
puts "M7 pair straps: $paired drawn with $pair_cuts V6 and V7 vias, $off_pin V6 cuts left out beyond\
  the slice pins, $unpaired without a strap of the other net to lend cuts"
if {$paired == 0} {
  error "no fill strap got a pair"
}

# Make the M9 straps the unit's supply pins. pdngen itself would also pin
# every rail and lower strap that reaches the die edge.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  puts "supply pins: [llength [$bterm getBPins]] M9 straps of [$net getName]"
}

# Check that no M7 strap or V6/V7 cut sits on a reserved track
set reserved_pitch [expr {3 * [$m7 getPitch]}]
set first_track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set half_width [expr {[$m7 getWidth] / 2}]
set shapes 0
set violations 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $parts {
        if {[[$part getTechLayer] getName] ni {M7 V6 V7}} {
          continue
        }
        incr shapes
        set left [$part xMin]
        set right [$part xMax]
        set track [expr {$first_track + (($left - $first_track + $half_width) / $reserved_pitch) * $reserved_pitch}]
        foreach centre [list $track [expr {$track + $reserved_pitch}]] {
          if {$right > $centre - $half_width && $left < $centre + $half_width} {
            incr violations
          }
        }
      }
    }
  }
}
puts "reserved tracks: $shapes M7, V6 and V7 grid shapes checked, $violations on a reserved track"
if {$violations > 0} {
  error "the power grid puts $violations shapes on reserved M7 tracks"
}

# Block every third M7 track for the chip's buses across the unit. The
# blockages come after pdngen, which keeps wide-metal spacing from them
# and would drop the single-track straps beside them.
set die [$block getDieArea]
set reserved 0
for {set x $first_track} {$x <= [$die xMax]} {incr x $reserved_pitch} {
  odb::dbObstruction_create $block $m7 [expr {max([$die xMin], $x - $half_width)}] [$die yMin] \
    [expr {min([$die xMax], $x + $half_width)}] [$die yMax]
  incr reserved
}
puts "reserved M7 tracks blocked: $reserved, from x = [expr {$first_track / double($dbu)}] um"

stage_save 3_power
