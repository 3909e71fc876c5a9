# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
set top_netlist [setting FLAT_TOP_NETLIST build/sxu_top/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/sxu_slice/final.v]
set top_spef [setting FLAT_TOP_SPEF build/sxu_top/final.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/sxu_slice/final.spef]
set sdc [setting FLAT_SDC constraints/sxu_top.$mode.sdc]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set report_dir [setting FLAT_REPORT_DIR build/checks/timing]
file mkdir $report_dir
set report [open $report_dir/flat_timing_$mode-$corner.rpt w]
set failures {}

proc note {text} {
  puts "flat timing: $text"
  puts $::report $text
}

proc fail {reason} {
  lappend ::failures $reason
  note "fault: $reason"
}

proc finish {} {
  global mode corner failures report
  if {[llength $failures]} {
    set line "FAIL flat_timing $mode $corner: [join $failures {; }]"
  } else {
    set line "PASS flat_timing $mode $corner"
  }
  puts $report $line
  close $report
  puts $line
  exit [expr {[llength $failures] > 0}]
}

if {$corner ni {ss ff}} {
  fail "unknown corner '$corner'"
  finish
}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

# Read the corner's libraries, every threshold voltage, and the macros' typical views
set library_corner [string toupper $corner]
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
note "corner $library_corner, macros at their typical view"

# Link the unit with its slices as one hierarchy
read_verilog $top_netlist
read_verilog $slice_netlist
link_design -hier sxu_top
set slices [get_cells -filter "ref_name == sxu_slice" *]
note "unit: $top_netlist, [llength $slices] slice instances of $slice_netlist"
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, expected 8"
}

# Read parasitics, the slice's once for each instance
proc parasitics_kind {spef} {
  if {![file exists $spef.kind]} {
    return unknown
  }
  set file [open $spef.kind]
  set kind [string trim [read $file]]
  close $file
  return $kind
}
read_spef $top_spef
note "parasitics of the top: $top_spef ([parasitics_kind $top_spef])"
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
note "parasitics of each slice: $slice_spef ([parasitics_kind $slice_spef])"
foreach spef [list $top_spef $slice_spef] {
  if {[parasitics_kind $spef] ne "extracted"} {
    fail "parasitics in $spef are [parasitics_kind $spef], not extracted from routing"
  }
}

# Find the clock trees. A net that clocks more than a few hundred pins has no tree above it.
set tree_fanout_limit 200
set largest_fanout 0
set largest_net ""
set clock_nets {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  dict set clock_nets [get_full_name $net] $net
}
dict for {name net} $clock_nets {
  set pins [llength [get_pins -of_objects $net]]
  if {$pins > $largest_fanout} {
    set largest_fanout $pins
    set largest_net $name
  }
}
set ::clock_tree_built [expr {$largest_fanout <= $tree_fanout_limit}]
note "clock nets at register pins: [dict size $clock_nets], largest $largest_net with $largest_fanout pins"
if {!$::clock_tree_built} {
  fail "no clock tree: $largest_net drives $largest_fanout pins"
}

# Apply the unit's constraints with propagated clocks
read_sdc $sdc
set_propagated_clock [all_clocks]
note "mode $mode, constraints $sdc, propagated clocks"

# Report setup and hold slack
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  note [format "%s WNS %.1f ps, TNS %.1f ps" $label $worst $total]
  if {$worst < 0} {
    fail [format "%s WNS %.1f ps" $label $worst]
  }
  with_output_to_variable paths {
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock -digits 1
  }
  puts $report $paths
  if {[regexp {Startpoint: (\S+)} $paths -> from] && [regexp {Endpoint: (\S+)} $paths -> to]} {
    note "  worst $label path from $from to $to"
  }
}

# Gather the clock pins of every core_clk flop and macro
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "flop"}]
  dict set sinks [get_full_name $pin] [list $pin $kind]
}
foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fake*"] -filter "is_clock"] {
  dict set sinks [get_full_name $pin] [list $pin macro]
}
note "core_clk sinks: [dict size $sinks] flop and macro clock pins"
if {[dict size $sinks] == 0} {
  fail "no core_clk register found"
  finish
}

# Measure the spread of clock arrival, late and early, for each kind of sink and for all
set spread {}
set levels {}
foreach side {max min} {
  set side_name [expr {$side eq "max" ? "late" : "early"}]
  set earliest {}
  set latest {}
  foreach {name sink} $sinks {
    lassign $sink pin kind
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no $side_name arrival at $name"
      finish
    }
    foreach group [list $kind all] {
      if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
        dict set earliest $group [list $arrival $name]
      }
      if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
        dict set latest $group [list $arrival $name]
      }
    }
    if {$side eq "max"} {
      set level [expr {[regexp {^(u_slice\d+)/} $name -> instance] ? $instance : "top"}]
      dict lappend levels "$level $kind" $arrival
    }
  }
  foreach group {flop macro all} {
    if {![dict exists $earliest $group]} {
      continue
    }
    lassign [dict get $earliest $group] low low_pin
    lassign [dict get $latest $group] high high_pin
    note [format "core_clk %s arrival, %s: %.1f to %.1f ps, spread %.1f ps" $side_name $group $low $high \
      [expr {$high - $low}]]
  }
  dict set spread $side [expr {$high - $low}]
  note "  earliest $low_pin"
  note "  latest $high_pin"
}
note "late arrival by level and kind (pins, least, mean, most):"
foreach key [lsort [dict keys $levels]] {
  set sorted [lsort -real [dict get $levels $key]]
  note [format "  %-16s %6d %9.1f %9.1f %9.1f" $key [llength $sorted] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}
set worst_spread [tcl::mathfunc::max {*}[dict values $spread]]
if {$worst_spread > $skew_limit} {
  fail [format "core_clk skew %.1f ps over %s ps" $worst_spread $skew_limit]
} else {
  note [format "core_clk skew %.1f ps within %s ps" $worst_spread $skew_limit]
}

# Report skew between related registers as the timer sees it
with_output_to_variable skew_report {
  report_clock_skew -setup -clock core_clk -digits 1
  report_clock_skew -hold -clock core_clk -digits 1
  report_clock_latency -clock {core_clk ring_clk} -digits 1
}
puts $skew_report
puts $report $skew_report

finish
