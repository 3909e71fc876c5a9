# Slice clock tree

source [file join [file dirname [info script]] settings.tcl]

read_stage 6_detail_place
set block [ord::get_db_block]

# Time clock wires on M5, where the tree's upper levels route. The platform's estimate for
# clock wires is far above M5's resistance.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree while it is built, so that the tree builder does
# not give them a macro tree of their own that arrives apart from the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      incr found
    }
  }
  if {$found == 0} {
    error "macro [$inst getName] has no clock pin"
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "[llength $macro_clock_pins] macro clock pins held off the tree"

# build both trees
pad_wide_cells
# Leave out the x4 buffer: x4 leaves slowed to 98 ps where repairs moved their flops.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -max_skew 30 -apply_ndr none

# Hang each macro clock pin on the leaf net of its own clock whose driver is nearest. A leaf
# net drives flops. Nets that drive only clock gates lie higher in the tree and would clock
# the macro early.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells -quiet $master_name] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set drives_flop 1
      }
    }
    if {$drives_flop && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {iterm net} {
  set driver [$net getFirstOutput]
  lassign [$iterm getAvgXY] found x y
  set box [[$driver getInst] getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Give each macro a leaf buffer of its own, fed from the net that feeds the nearest leaf
# buffer, so that the macro is clocked at the level of the registers without loading their
# leaf nets. Its clock pins load a buffer more than a cluster of flops, so it is the largest.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins [dict create]
foreach entry $macro_clock_pins {
  dict lappend macro_pins [[[lindex $entry 0] getInst] getName] $entry
}
set leaves_of [dict create]
set index 0
dict for {macro_name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets $root]
  }
  set best ""
  foreach net [dict get $leaves_of $root_name] {
    set gap [distance $iterm $net]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name for $macro_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d clock pins on clkbuf_macro_%d, fed like %s" $macro_name [llength $entries] $index [$leaf_buffer getName]]
  incr index
}
global_connect
pad_wide_cells
detailed_placement

# Read the constraints again with the tree in place, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $report_dir/7_skew_before_repair.rpt
report_clock_latency > $report_dir/6_latency.rpt

# Repair setup, then hold at the fast corner with a small margin for the routed wires. The
# macros' inputs need about 50 ps of hold, so most hold buffers go there.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
pad_wide_cells
detailed_placement
check_placement -verbose

# report the tree and the timing
estimate_parasitics -placement
report_clock_skew > $report_dir/7_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/7_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report_dir/7_hold.rpt
report_wns > $report_dir/7_wns.rpt
report_tns > $report_dir/7_tns.rpt
report_design_area > $report_dir/7_area.rpt
puts "worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts "worst hold slack [format %.1f [worst_slack -min]] ps, total [format %.1f [total_negative_slack -min]] ps"

write_stage 7_cts
