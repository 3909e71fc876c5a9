# Slice global placement

source [file join [file dirname [info script]] settings.tcl]

# Keep what the constraints report as they are read, for the check at the end.
utl::teeStringBegin
read_stage 3_power
set read_messages [utl::teeStringEnd]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# place by timing, below the full density to leave room for the repairs after placement
pad_wide_cells
global_placement -timing_driven -density 0.65

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items ({inst ...} lists) into groups of at most limit by location, cutting the
# longer side of their box in half each time.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [center [lindex $item 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach item $items {
    lappend keyed [list [lindex [center [lindex $item 0]] $axis] $item]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

# Trace a clock pin back through buffers and clock gates to its clock port.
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

# Order a group of flops for a short chain: up the west half and down the east half, in
# rows of 5 um that alternate direction.
proc chain_order {flops} {
  global dbu
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [center $flop] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set band [expr {5 * $dbu}]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $along $flop]
    } else {
      lappend east [list $row [expr {-$along}] $flop]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Put a new cell at a point, to be legalized with the others.
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Remove a net that nothing reads, with the cells that drive only it, such as the tie cells
# and buffers that held a scan output low.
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

# Stitch one chain from its scan input to its scan output. The scan flops have only QN, so
# every stage inverts the shifted data. A buffer drives the scan output port.
proc stitch_chain {flops index} {
  global block buffer_master
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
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
  lassign [center [lindex $flops end]] x y
  place_at $buffer $x $y
}

# sort the scan flops by clock
set chains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend chains $clock $inst
}

# Stitch eight core_clk chains of equal length by location, and one ring_clk chain.
set core_flops {}
foreach flop [dict get $chains core_clk] {
  lappend core_flops [list $flop]
}
set eighth [expr {([llength $core_flops] + 7) / 8}]
set core_groups [split_by_location $core_flops $eighth]
while {[llength $core_groups] < 8} {
  lappend core_groups {}
}
set groups_by_x {}
foreach group $core_groups {
  set x 0
  foreach item $group {
    incr x [lindex [center [lindex $item 0]] 0]
  }
  lappend groups_by_x [list [expr {[llength $group] ? $x / [llength $group] : 0}] $group]
}
set index 0
foreach entry [lsort -integer -index 0 $groups_by_x] {
  set flops {}
  foreach item [lindex $entry 1] {
    lappend flops [lindex $item 0]
  }
  if {[llength $flops] == 0} {
    error "core scan chain $index has no flop"
  }
  stitch_chain [chain_order $flops] $index
  puts "scan chain $index: [llength $flops] core_clk flops"
  incr index
}
if {[llength [dict get $chains ring_clk]] == 0} {
  error "no ring_clk scan flop"
}
stitch_chain [chain_order [dict get $chains ring_clk]] 8
puts "scan chain 8: [llength [dict get $chains ring_clk]] ring_clk flops"

# Take out the buffers and inverter pairs that placement repair put on scan_en, to build
# its tree by location.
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
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      lappend nets [list $output [expr {$inverted ^ [get_property $cell is_inverter]}]]
      incr removed
      continue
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

# Buffer scan_en as a tree: leaf buffers for groups of 24 loads by location, and a level
# above them for every 24 buffers, up to the port.
set level 0
while {[llength $loads] > 24} {
  set drivers {}
  set group_index 0
  foreach group [split_by_location $loads 24] {
    set name "scan_en_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $net
      lassign [center [lindex $item 0]] item_x item_y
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
foreach item $loads {
  [lindex $item 1] connect $scan_enable
}
global_connect

# Check what every landing must hold: constraints that match, constrained endpoints,
# legal macros and connected supplies.
set failures {}

# check that every constraint matches
foreach line [split $read_messages "\n"] {
  if {[regexp {WARNING STA|ERROR STA|not found} $line]} {
    lappend failures "constraints: $line"
  }
}

# check that every endpoint is constrained
check_setup -verbose > $report_dir/4_check_setup.rpt
set file [open $report_dir/4_check_setup.rpt]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}
close $file

# Check that the macros are fixed inside the core on the manufacturing grid, turned only by
# mirroring, and apart from each other.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# check that every supply pin is on its net and the grid is whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "supply pin [$iterm getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/4_grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  write_def $build_dir/4_global_place.failed.def
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "global placement checks: [llength $failures] failures"
}
puts "global placement checks passed"

write_stage 4_global_place
