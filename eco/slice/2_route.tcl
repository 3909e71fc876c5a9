# Slice ECO: route the touched nets alone

source [file join [file dirname [info script]] settings.tcl]

# Work from the DEF in a session of its own. The router rips up and moves neighbouring wires
# of regular nets, so every net that keeps its wires becomes a special net here, and its
# shapes fixed obstacles. Only the touched nets' routes leave this session.
read_def $build_dir/1_change.def
set block [ord::get_db_block]

set channel [open $touched_list]
set touched [split [string trim [read $channel]] "\n"]
close $channel

# Turn a net's wire into special wires of the same shapes
proc freeze_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set boxes 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] NONE
        incr boxes
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $boxes
}

# freeze every routed net that the change did not touch
set frozen 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  incr shapes [freeze_net $net]
  incr frozen
}
puts "frozen: $frozen nets, $shapes shapes"

# Route the touched nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

write_def $build_dir/2_route.scratch.def
