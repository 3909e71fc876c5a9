# Slice clock wires on M5 and M6

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_stage 8_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set dbu [$block getDefUnits]

# The product rules keep clock nets above the last buffer level on M5 and M6, apart from the
# way into a pin within 2 um of it. The router can still join two close buffer inputs on M4
# off its guides, so such nets are routed again here with M5 as the lowest routing layer,
# which leaves only the pin access below it. The reach is kept below 2 um because a pin's
# bounding box is larger than its shapes.
set reach [expr {round(1.5 * $dbu)}]

# list the clock nets whose loads are all clock buffers or inverters
proc tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set tree 0
      }
    }
    if {$loads > 0 && $tree} {
      lappend nets $net
    }
  }
  return $nets
}

# find the wires and vias below M5 that stand farther than the reach from every pin of the net
proc low_shapes {net reach} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {M5 M6}} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set nearest ""
    foreach pin $pins {
      set over [expr {max([$pin xMin] - $x0, $x1 - [$pin xMax], [$pin yMin] - $y0, $y1 - [$pin yMax], 0)}]
      if {$nearest eq "" || $over < $nearest} {
        set nearest $over
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      lappend found [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return $found
}

proc report_low_shapes {nets reach dbu} {
  set offenders {}
  foreach net $nets {
    set shapes [low_shapes $net $reach]
    if {[llength $shapes] > 0} {
      lappend offenders $net
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        puts [format "  %s on %s at (%.3f, %.3f)-(%.3f, %.3f)" [$net getName] $layer \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
    }
  }
  return $offenders
}

set nets [tree_nets $block]
puts "clock layers: [llength $nets] clock nets above the last buffer level"
set offenders [report_low_shapes $nets $reach $dbu]
puts "clock layers: [llength $offenders] nets with wire below M5 away from their pins"

# Route those nets again on M5 and M6. The other nets keep their wires.
if {[llength $offenders] > 0} {
  global_route -start_incremental
  foreach net $offenders {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_drc.rpt -bottom_routing_layer M5 -top_routing_layer M6 -verbose 1

  set left [report_low_shapes $nets $reach $dbu]
  if {[llength $left] > 0} {
    error "[llength $left] clock nets still have wire below M5 away from their pins"
  }
  puts "clock layers: every clock net above the last buffer level on M5 and M6 after routing again"
}

write_stage 9_clock_layers
