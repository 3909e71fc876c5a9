# Unit layout setup

# Take a setting from the environment, else its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [setting TOP_BUILD_DIR build/sxu_top]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [setting THREADS 4]

set top_netlist [setting TOP_NETLIST $build_dir/synth.v]
set top_sdc [setting TOP_SDC constraints/sxu_top.func.sdc]
set shift_sdc [setting TOP_SHIFT_SDC constraints/sxu_top.shift.sdc]
set slice_lef [setting SLICE_LEF build/sxu_slice/sxu_slice.lef]
set slice_view_dir [file dirname $slice_lef]

# Read the slow corner for setup and the fast one for hold. The slice's
# views lie beside its abstract.
define_corners ss ff
set corner_libs [dict create]
foreach {corner kit_corner} {ss SS ff FF} {
  foreach group {AO OA INVBUF SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]]
      dict lappend corner_libs $corner [lindex $files 0]
    }
  }
  set slice_lib $slice_view_dir/sxu_slice_$corner.lib
  if {![file exists $slice_lib]} {
    error "no slice timing view at $slice_lib"
  }
  dict lappend corner_libs $corner $slice_lib
  foreach file [dict get $corner_libs $corner] {
    read_liberty -corner $corner $file
  }
}

# Keep repairs to cells with a scan twin and a sound drive. Scan flops
# and clock gates come only from scan insertion and synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# A spare group stands within this reach of every cell of the merger and the dispatcher.
set spare_units {u_merger.* u_dispatch.*}
set spare_reach 20.0

# Gather the cells on the paths between a port group and its registers,
# registers and port buffers included
proc port_path_cells {prefix} {
  set cells {}
  set inputs [get_ports -quiet ${prefix}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
  if {[llength $inputs] > 0} {
    foreach cell [get_cells -quiet -of_objects [get_fanout -from $inputs -flat]] {
      lappend cells [get_full_name $cell]
    }
  }
  if {[llength $outputs] > 0} {
    foreach cell [get_cells -quiet -of_objects [get_fanin -to $outputs -flat]] {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique [lsearch -all -inline -not -exact $cells ""]]
}

# Add cells that repairs put on the port paths to the ports' regions, so
# legalization keeps them beside their pins
proc join_port_paths {} {
  set block [ord::get_db_block]
  foreach {group_name prefix} {fabric_ports fab mesh_ports mesh} {
    set group [$block findGroup $group_name]
    set added 0
    foreach cell [port_path_cells $prefix] {
      set inst [$block findInst $cell]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
    puts "region $group_name: $added cells added"
  }
}

# Mark, save and load stages
proc stage_begin {name} {
  set ::stage_start [clock seconds]
  puts "== $name [clock format $::stage_start -format %H:%M:%S]"
}

proc stage_save {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "== saved $build_dir/$name.odb and .def after [expr {[clock seconds] - $::stage_start}] s"
}

# Pad every cell with five or more signal pins by one site each side.
# Clock pins count, so scan flops are padded too.
proc pad_wide_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 5} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding: one site each side on [llength $masters] masters"
}

# Load a stage. Behind the clock tree the constraints are read with the
# built tree, so the port budgets count from the registers' mean arrival.
proc stage_load {name} {
  global build_dir platform_dir
  read_db $build_dir/$name.odb
  source $platform_dir/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
    read_modes
  } else {
    read_sdc -mode func $::top_sdc
  }
}

# Time the functional mode at both corners (scenes ss and ff) and the
# shift mode at both (shift_ss and shift_ff), so that repairs also mend
# hold on the scan chains, which the functional mode leaves untimed
proc read_modes {} {
  global top_sdc shift_sdc corner_libs
  set margin [setting TOP_PORT_HOLD_MARGIN 20]
  if {[info exists ::port_hold_margin]} {
    set margin $::port_hold_margin
  }
  read_sdc -mode func $top_sdc
  tighten_port_hold func $margin
  read_sdc -mode shift $shift_sdc
  tighten_port_hold shift $margin
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {ss ff} {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
    }
  }
  set_mode func
}

# Ask the repairs for more hold at the input ports than inside the unit.
# The port budgets count from the register whose clock arrives nearest the
# mean of all sinks. Read flat, the slices hold most of the sinks and that
# register is a slice flop, up to 11 ps earlier than in the unit's own run,
# so an input path reads that much less hold in flat timing. Right after a
# mode's constraints are read, the flow takes their minimum input delays
# this many ps earlier, from the same reference register; the constraints
# themselves are left as they are.
proc tighten_port_hold {mode margin} {
  if {$margin <= 0} {
    return
  }
  set core_scan {}
  for {set chain 0} {$chain < 64} {incr chain} {
    lappend core_scan "scan_in\[$chain\]"
  }
  set groups [list \
    core_clk {fab_tvalid fab_tdata* fab_tlast mesh_tready} \
    core_clk $core_scan \
    ring_clk {ring_in_valid ring_in_data*} \
    ring_clk {scan_in[64] scan_in[65]}]
  set_mode $mode
  set count 0
  foreach {clock names} $groups {
    set ports [get_ports -quiet $names]
    if {[llength $ports] == 0} {
      error "no input port matches $names"
    }
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -min [expr {-$margin}] -add_delay $ports
    incr count [llength $ports]
  }
  puts "mode $mode: minimum input delays of $count ports taken $margin ps earlier for repair, from [lrange $reference 2 end]"
}

# Count the cells, taps and fill aside
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER BLOCK} && ![string match FILLER* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Report setup at the slow corner and hold at both, in ps
proc timing_summary {stage} {
  global report_dir
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded \
    > $report_dir/$stage.hold_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    > $report_dir/$stage.hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
  set summary [format "%s: %d cells, setup WNS %.1f ps TNS %.1f ps (ss), hold WNS %.1f ps (ss) %.1f ps (ff), hold TNS %.1f ps (ff)" \
    $stage [cell_count] [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]]
  if {"shift_ff" in [lmap scene [sta::scenes] {$scene name}]} {
    report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 5 -format full_clock_expanded \
      > $report_dir/$stage.hold_shift.rpt
    append summary [format ", shift hold WNS %.1f ps (ss) %.1f ps (ff), shift setup WNS %.1f ps (ss)" \
      [worst_slack -min -scene shift_ss] [worst_slack -min -scene shift_ff] [worst_slack -max -scene shift_ss]]
  }
  set channel [open $report_dir/$stage.summary.rpt w]
  puts $channel $summary
  close $channel
  puts $summary
}

# Report each clock's latency at both corners, at the top's registers and
# slice pins, and again with the slices' trees as their timing views give
# them, which is the skew across the hierarchy
proc clock_summary {stage} {
  global report_dir
  set channel [open $report_dir/$stage.clocks.rpt w]
  foreach scene {ss ff} {
    foreach {view option} {pins {} slices -include_internal_latency} {
      with_output_to_variable report {report_clock_latency -scenes $scene {*}$option}
      puts $channel "== $scene, $view\n$report"
      foreach body [lrange [split [string map [list "\nClock " \x01] "\n$report"] \x01] 1 end] {
        set clock [lindex $body 0]
        if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $body - early late skew]} {
          puts [format "%s %s at %s: latency %.1f to %.1f ps, skew %.1f ps (%s)" $stage $clock $scene \
            $early $late $skew [expr {$view eq "pins" ? "top registers and slice pins" : "with the slices' trees"}]]
        }
      }
    }
  }
  close $channel
}

# Count the markers of a report in the router's format. Global routing
# writes its report only where it leaves congestion, so each route starts
# with the old report removed.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Route in detail, then reroute the nets of any violation left, up to three
# times. The router keeps their guides when their wires are destroyed, and
# routes only them again.
proc route_in_detail {report} {
  set block [ord::get_db_block]
  file delete $report
  detailed_route -output_drc $report -verbose 1
  if {![file exists $report]} {
    error "detailed routing wrote no violation report"
  }
  set count [count_markers $report]
  puts "detailed route: $count violations"
  for {set round 1} {$round <= 3 && $count > 0} {incr round} {
    set channel [open $report]
    set nets {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {srcs: (.*)} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.*)} $source -> name]} {
            lappend nets $name
          }
        }
      }
    }
    close $channel
    set nets [lsort -unique $nets]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $report
    detailed_route -output_drc $report -verbose 1
    if {![file exists $report]} {
      error "detailed routing wrote no violation report"
    }
    set count [count_markers $report]
    puts "detailed route, round $round on [llength $nets] nets: $count violations"
  }
  return $count
}
