# Spare cell groups

# Boxes where no standard cell can stand: macros, hardened blocks and their halo
proc spare_obstacles {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the cells of a unit: its registers, and every gate in the fan-in of their data
# pins and of its macros' inputs, back to the next register, macro or port
proc spare_unit_cells {block patterns} {
  set seeds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        break
      }
    }
  }
  set seen [dict create]
  set cells {}
  foreach inst $seeds {
    dict set seen [$inst getName] 1
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  set queue $seeds
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK SI SE}} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $seen [$source getName]] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        dict set seen [$source getName] 1
        lappend cells $source
        lappend queue $source
      }
    }
  }
  return $cells
}

# Put in spare groups: one at each point of an even grid over the rows, and more wherever a
# cell of the listed units has no group within reach. Group names follow the grid and the
# order of the cells by location, so that they repeat from run to run.
proc insert_spare_groups {prefix kinds tied_high pitch reach patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set obstacles [spare_obstacles $block [expr {round(1.0 * $dbu)}]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # grid points inside the rows and clear of the macros
  set core [$block getCoreArea]
  set columns [expr {max(1, int(([$core xMax] - [$core xMin]) / ($pitch * $dbu)))}]
  set lines [expr {max(1, int(([$core yMax] - [$core yMin]) / ($pitch * $dbu)))}]
  set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set step_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
  set groups {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
      if {[spare_inside $x $y $rows] && ![spare_inside $x $y $obstacles]} {
        lappend groups [list [format "g%02d_%02d" $column $line] $x $y]
      }
    }
  }
  set grid_groups [llength $groups]

  # more groups where a unit's cell has none within reach, each at the mean of the uncovered
  # cells within reach of the first one
  set cells [spare_unit_cells $block $patterns]
  set limit [expr {double($reach * $dbu) ** 2}]
  set open {}
  foreach inst $cells {
    lassign [spare_center $inst] x y
    set covered 0
    foreach group $groups {
      if {(double([lindex $group 1]) - $x) ** 2 + (double([lindex $group 2]) - $y) ** 2 <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open [list $x $y]
    }
  }
  set open [lsort -integer -index 1 [lsort -integer -index 0 $open]]
  set added 0
  while {[llength $open]} {
    lassign [lindex $open 0] first_x first_y
    set sum_x 0
    set sum_y 0
    set near 0
    foreach point $open {
      lassign $point x y
      if {(double($first_x) - $x) ** 2 + (double($first_y) - $y) ** 2 <= $limit} {
        incr sum_x $x
        incr sum_y $y
        incr near
      }
    }
    set center_x [expr {$sum_x / $near}]
    set center_y [expr {$sum_y / $near}]
    lappend groups [list [format "n%03d" $added] $center_x $center_y]
    incr added
    set left {}
    foreach point $open {
      lassign $point x y
      if {(double($center_x) - $x) ** 2 + (double($center_y) - $y) ** 2 > $limit} {
        lappend left $point
      }
    }
    set open $left
  }

  # one group of cells at each point, in three rows, inputs on the group's tie cells
  set width 0
  foreach kind $kinds {
    lassign $kind suffix master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    incr width [$master getWidth]
    set height [$master getHeight]
  }
  set width [expr {$width / 3}]
  set count 0
  foreach group $groups {
    lassign $group name x y
    # Name the tie nets apart from the tie cells. With one name for both, the timer read
    # none of the nets' loads from the extracted parasitics.
    set low_net [odb::dbNet_create $block "${prefix}_${name}_low"]
    set high_net [odb::dbNet_create $block "${prefix}_${name}_high"]
    set lefts [lrepeat 3 [expr {$x - $width / 2}]]
    set index 0
    set region "NULL"
    foreach candidate [$block getRegions] {
      foreach box [$candidate getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set region $candidate
        }
      }
    }
    foreach kind $kinds {
      lassign $kind suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_${name}_$suffix"]
      set row [expr {$index % 3}]
      $inst setLocation [lindex $lefts $row] [expr {$y + ($row - 1) * $height}]
      $inst setPlacementStatus PLACED
      lset lefts $row [expr {[lindex $lefts $row] + [$master getWidth]}]
      incr index
      if {$region ne "NULL"} {
        [lindex [$region getGroups] 0] addInst $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$suffix eq "tie_low" && [$iterm isOutputSignal]} {
          $iterm connect $low_net
        } elseif {$suffix eq "tie_high" && [$iterm isOutputSignal]} {
          $iterm connect $high_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$suffix in $tied_high ? $high_net : $low_net}]
        }
      }
      # A held flop stops the tree builder, so only the gates and ties are held.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr count
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
  }
  global_connect

  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr total
    }
  }
  puts [format "spares: %d groups (%d on the %.0f um grid, %d within %.0f um of %d unit cells), %d cells, %.2f%% of %d cells" \
    [llength $groups] $grid_groups $pitch $added $reach [llength $cells] $count [expr {100.0 * $count / $total}] $total]
  spare_reach $prefix $cells $reach
}

# Report the farthest unit cell from its nearest whole group
proc spare_reach {prefix cells reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      dict lappend members [spare_group_name $prefix [$inst getName]] [spare_center $inst]
    }
  }
  set centers {}
  dict for {group points} $members {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set worst 0.0
  foreach inst $cells {
    lassign [spare_center $inst] x y
    set nearest 1e30
    foreach center $centers {
      set distance [expr {(double([lindex $center 0]) - $x) ** 2 + (double([lindex $center 1]) - $y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, sqrt($nearest) / $dbu)}]
  }
  puts [format "spares: every one of %d unit cells has a group centre within %.1f um (planned %.1f)" [llength $cells] $worst $reach]
  return $worst
}

# The group of a spare: its name up to the last word of its kind
proc spare_group_name {prefix name} {
  regexp "^${prefix}_(\[gn\]\[0-9_\]+?)_\[a-z\]" $name -> group
  return $group
}

# Write the spare map: every spare's cell, place and the unit of the nearest register
proc write_spare_map {prefix file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {10 * $dbu}]
  set registers [dict create]
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}_* $name]} {
      lappend spares $inst
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [spare_center $inst] x y
    dict lappend registers "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y $name]
  }
  set channel [open $file w]
  puts $channel "instance,cell,x_um,y_um,group,nearest_unit"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    lassign [spare_center $inst] x y
    set nearest ""
    set best 1e30
    set last 20
    for {set ring 0} {$ring <= $last} {incr ring} {
      if {$nearest ne "" && $last == 20} {
        set last $ring
      }
      for {set i [expr {$x / $bucket - $ring - 1}]} {$i <= $x / $bucket + $ring + 1} {incr i} {
        for {set j [expr {$y / $bucket - $ring - 1}]} {$j <= $y / $bucket + $ring + 1} {incr j} {
          if {![dict exists $registers "$i $j"]} {
            continue
          }
          foreach entry [dict get $registers "$i $j"] {
            lassign $entry rx ry rname
            set distance [expr {(double($rx) - $x) ** 2 + (double($ry) - $y) ** 2}]
            if {$distance < $best} {
              set best $distance
              set nearest $rname
            }
          }
        }
      }
    }
    set unit [expr {[string first . $nearest] < 0 ? [$block getName] : [string range $nearest 0 [expr {[string last . $nearest] - 1}]]}]
    puts $channel [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] \
      [spare_group_name $prefix [$inst getName]] $unit]
  }
  close $channel
  puts "spare map: [llength $spares] spares in $file"
}

# Mark each spare group for a picture with an obstruction box on one layer. Only the
# picture's session sees it; nothing is written.
proc mark_spare_groups {prefix layer_name margin} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set group [spare_group_name $prefix [$inst getName]]
    set box [$inst getBBox]
    set new [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set new [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $new
  }
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "picture: [dict size $boxes] spare groups marked on $layer_name"
}
