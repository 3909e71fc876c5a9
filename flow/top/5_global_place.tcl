# Unit global placement

source flow/top/setup.tcl
stage_begin global_place
stage_load 4_pins

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Route on M2 to M7 and pad the wide cells
set_routing_layers -signal M2-M7
pad_wide_cells
source tools/hooks/top_repair_settings.tcl

# Find the spine rows
set spine_bottom 1e12
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set die [$block getDieArea]

# Fence a group of cells into a box of the spine. Other cells stay out, as
# legalization would move them out of any region anyway.
proc guide_cells {name cells left right {band 0.0}} {
  global block spine_bottom spine_top dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {$spine_bottom + round($band * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {$spine_top - round($band * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set cells [lsort -unique $cells]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  puts [format "region %s: %d cells in x %.1f to %.1f um" $name [llength $cells] $left $right]
}

# Keep the port registers, and the cells between them and their pins,
# within 30 um of their edge, with room for the cells' width
set edge_reach 28.0
set die_right [expr {[$die xMax] / double($dbu)}]
guide_cells fabric_ports [port_path_cells fab] 0.0 $edge_reach

# The link pins of slices 3 and 7 lie under the mesh port region, so the
# region stays 5 um clear of the slice rows, where their link registers go.
guide_cells mesh_ports [port_path_cells mesh] [expr {$die_right - $edge_reach}] $die_right \
  [setting TOP_MESH_BAND 5.0]

# Thin out the cells just west of the mesh port region. Every wire from the merger into the
# region crosses its west edge, and the merger's cells packed against it overflowed the
# horizontal tracks there.
set mesh_apron [setting TOP_MESH_APRON 10.0]
if {$mesh_apron > 0} {
  set apron_right [expr {$die_right - $edge_reach}]
  create_blockage -region [list [expr {$apron_right - $mesh_apron}] [expr {$spine_bottom / double($dbu)}] \
    $apron_right [expr {$spine_top / double($dbu)}]] -max_density [setting TOP_MESH_APRON_DENSITY 40]
  puts [format "mesh apron: %.1f um west of the mesh port region" $mesh_apron]
}

# Keep the broadcast bus's centre register, which drives slices 2, 3, 6
# and 7, at the unit centre
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set east_slice_pins {}
foreach index {2 3 6 7} {
  lappend east_slice_pins {*}[get_pins u_slice$index/bcast_*]
}
set centre_registers {}
foreach cell [get_cells -quiet -of_objects [get_fanin -to $east_slice_pins -startpoints_only -flat]] {
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend centre_registers [get_full_name $cell]
  }
}
set centre_half_width 8.0
guide_cells centre_register $centre_registers \
  [expr {$die_right / 2 - $centre_half_width}] [expr {$die_right / 2 + $centre_half_width}]

# Spread the top's logic by timing. A local density of 0.6 leaves room
# beside the port registers for the clock tree and repair buffers.
global_placement -timing_driven -density 0.6

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take a pin's place: the middle of its shape on a slice, else its cell's middle
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [center $inst]
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Split items ({inst pin} lists) into parts of near-equal size by location,
# cutting the longer side of their box each time: into a given number of
# parts, or into parts of at most limit items
proc split_into {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [pin_center [lindex $item 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach item $items {
    lappend keyed [list [lindex [pin_center [lindex $item 1]] $axis] $item]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_into [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

proc split_by_location {items limit} {
  split_into $items [expr {([llength $items] + $limit - 1) / $limit}]
}

# Trace a clock pin back through buffers and clock gates to its clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set next ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend inputs [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Put a new cell at a point, to be legalized with the others
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Remove a net that nothing reads, with the cells that drive only it, such
# as the tie cells and buffers that held a scan output low
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Sort the scan flops by clock
set scan_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend scan_flops $clock [list $inst [$inst findITerm CLK]]
}
puts "scan flops: [llength [dict get $scan_flops core_clk]] on core_clk, [llength [dict get $scan_flops ring_clk]] on ring_clk"

# List the loads of a net behind the buffers and inverter pairs that
# placement put on it
proc repeater_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set cell [lindex [get_lib_cells [$master getName]] 0]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc loads_through_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_buffers $output [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    } elseif {$inverted} {
      error "net [$net getName] reaches [$iterm getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow each chain from its scan input through the slice chains that the
# netlist joins to it. The chain's own part starts where the last slice
# chain leaves its slice, or at the scan input where it meets no slice.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_in\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  error "found $chain_count scan outputs without matching scan inputs"
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set passed {}
  set box [$port getBBox]
  set anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set group port
  while {$net ne "NULL"} {
    set entries {}
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin]} {
        lappend entries [list $inst $pin]
      }
    }
    if {[llength $entries] == 0} {
      break
    }
    if {[llength $entries] > 1} {
      error "scan chain $index enters [llength $entries] slice chains at once"
    }
    lassign [lindex $entries 0] slice pin
    set exit [$slice findITerm "scan_out\[$pin\]"]
    if {$exit eq "NULL"} {
      error "slice [$slice getName] has scan_in\[$pin\] but no scan_out\[$pin\]"
    }
    if {[$exit getNet] eq "NULL"} {
      $exit connect [odb::dbNet_create $block "scan_slice_${index}_[llength $passed]"]
    }
    lappend passed "[$slice getName]/$pin"
    set net [$exit getNet]
    set anchor [pin_center $exit]
    set group [$slice getName]
  }
  if {$net eq "NULL"} {
    error "scan chain $index has no net at its scan input"
  }
  lappend chains [dict create index $index head $net anchor $anchor group $group passed $passed]
}

# Share the flops out among the groups of chain ends, each group taking
# its share by chain count. Cut the groups in two along the axis on which
# their ends lie farthest apart, cut the flops at the same place in their
# order along that axis, and go on in each half. Every group then gets the
# flops of one whole region around its ends.
proc assign_to_groups {flops groups} {
  set names [dict keys $groups]
  if {[llength $names] == 1} {
    return [dict create [lindex $names 0] $flops]
  }
  set spread {}
  foreach axis {0 1} {
    set values [lmap name $names {lindex [dict get $groups $name anchor] $axis}]
    lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap name $names {list $name [lindex [dict get $groups $name anchor] $axis]}]]
  set total 0
  foreach name $names {
    incr total [llength [dict get $groups $name chains]]
  }
  set first_groups [dict create]
  set second_groups [dict create]
  set first_chains 0
  foreach entry $ordered {
    set name [lindex $entry 0]
    set count [llength [dict get $groups $name chains]]
    if {2 * $first_chains < $total && [dict size $first_groups] < [llength $names] - 1} {
      dict set first_groups $name [dict get $groups $name]
      incr first_chains $count
    } else {
      dict set second_groups $name [dict get $groups $name]
    }
  }
  set keyed [lmap flop $flops {list [lindex [pin_center [lindex $flop 1]] $axis] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set cut [expr {round(double([llength $sorted]) * $first_chains / $total)}]
  dict merge [assign_to_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [assign_to_groups [lrange $sorted $cut end] $second_groups]
}

# Order a chain's flops back from its scan output, each time to the
# nearest flop left. The last flop then lies nearest the port, since the
# path from it to the port is timed in the functional mode too.
proc chain_order {flops end} {
  set left [lmap flop $flops {list [pin_center [lindex $flop 1]] [lindex $flop 0]}]
  set order {}
  set here $end
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0 0]]
    for {set position 1} {$position < [llength $left]} {incr position} {
      set gap [distance $here [lindex $left $position 0]]
      if {$gap < $best_distance} {
        set best $position
        set best_distance $gap
      }
    }
    set order [linsert $order 0 [lindex $left $best 1]]
    set here [lindex $left $best 0]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch one chain from its open end to its scan output. The scan flops
# have only QN, so every stage inverts the shifted data. A buffer drives
# the scan output port.
proc stitch_chain {chain flops} {
  global block buffer_master
  set index [dict get $chain index]
  set net [dict get $chain head]
  set here [dict get $chain anchor]
  set longest 0
  set length 0
  foreach flop $flops {
    set hop [distance $here [center $flop]]
    set longest [expr {max($longest, $hop)}]
    incr length $hop
    set here [center $flop]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
    }
    set net [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied_net [$port getNet]
  $port disconnect
  if {$tied_net ne "NULL"} {
    remove_unread $tied_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  if {[llength $flops]} {
    lassign [center [lindex $flops end]] x y
  } else {
    lassign [dict get $chain anchor] x y
  }
  place_at $buffer $x $y
  return [list $length $longest]
}

# Stitch the core_clk and ring_clk chains. The last two scan ports carry
# ring_clk, one for each row of slices; the others carry core_clk.
set ring_chains 2
foreach {clock first last} [list core_clk 0 [expr {$chain_count - $ring_chains - 1}] \
                                 ring_clk [expr {$chain_count - $ring_chains}] [expr {$chain_count - 1}]] {
  set groups [dict create]
  foreach chain [lrange $chains $first $last] {
    set name [dict get $chain group]
    if {$name eq "port"} {
      set name "port_[dict get $chain index]"
    }
    dict update groups $name members {
      dict lappend members chains $chain
      dict set members anchor [dict get $chain anchor]
    }
  }
  set assigned [assign_to_groups [dict get $scan_flops $clock] $groups]
  dict for {name members} $groups {
    set group_chains [dict get $members chains]
    set group_flops [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : {}}]
    set parts [split_into $group_flops [llength $group_chains]]
    while {[llength $parts] < [llength $group_chains]} {
      lappend parts {}
    }
    foreach chain $group_chains part $parts {
      set exit [[$block findBTerm "scan_out\[[dict get $chain index]\]"] getBBox]
      set order [chain_order $part [list [expr {([$exit xMin] + [$exit xMax]) / 2}] [$exit yMin]]]
      lassign [stitch_chain $chain $order] length longest
      puts [format "scan chain %d: %s, then %d %s flops, %.0f um from the slice, longest step %.0f um" \
        [dict get $chain index] \
        [expr {[llength [dict get $chain passed]] ? "slice chains [join [dict get $chain passed] { }]" : "no slice chain"}] \
        [llength $order] $clock [expr {$length / $dbu}] [expr {$longest / $dbu}]]
    }
  }
}

# Take out the buffers and inverter pairs that placement repair put on
# scan_en, to build its tree by location
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set nets [list [list $scan_enable 0]]
set removed 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell [lindex [get_lib_cells [$master getName]] 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        lappend nets [list $output [expr {$inverted ^ [get_property $cell is_inverter]}]]
        incr removed
        continue
      }
    }
    if {$inverted} {
      error "scan_en reaches [$iterm getName] inverted"
    }
    lappend loads [list $inst $iterm]
    if {$net ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
puts "scan_en: [llength $loads] loads, $removed repair buffers and inverters taken out"

# Buffer scan_en as a tree of x12 buffers: leaf buffers for groups of 24 loads
# by location, and above them a buffer for every four, up to one buffer at the
# port. scan_en is held constant in both modes, so no repair sees the slew of
# these nets; x4 leaves gave 0.47 ns at the slices' scan_en pins against their
# 0.25 ns limit, and groups of four keep each upper net short.
set level 0
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
while {[llength $loads] > 1} {
  set drivers {}
  set group_index 0
  set group_size [expr {$level == 0 ? 24 : 4}]
  foreach group [split_by_location $loads $group_size] {
    set name "scan_en_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $net
      lassign [pin_center $iterm] item_x item_y
      incr x $item_x
      incr y $item_y
    }
    place_at $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend drivers [list $buffer [$buffer findITerm A]]
    incr group_index
  }
  puts "scan_en level $level: $group_index buffers"
  set loads $drivers
  incr level
}
# Put the root buffer on the spine's top row right below the scan_en pin, so
# that the port drives the shortest wire down the centre channel.
lassign [lindex $loads 0] root_buffer root_input
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
place_at $root_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$rows_top - $row_height}]
foreach item $loads {
  [lindex $item 1] connect $scan_enable
}
global_connect

# Keep the tree as built. Both modes hold scan_en constant, so no repair
# times it, and later repairs strung up to 16 inverters and buffers on it.
set tree {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    lappend tree [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    lappend tree [$net getName]
  }
}
set_dont_touch $tree
puts "scan_en tree: [llength $tree] buffers and nets kept as built"

stage_save 5_global_place
