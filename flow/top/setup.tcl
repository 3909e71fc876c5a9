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

set top_netlist [setting TOP_NETLIST $build_dir/synth.v]
set top_sdc [setting TOP_SDC constraints/sxu_top.func.sdc]
set slice_lef [setting SLICE_LEF build/sxu_slice/sxu_slice.lef]
set slice_lib [setting SLICE_LIB build/sxu_slice/sxu_slice_ss.lib]

# Read the slow corner
foreach group {AO OA INVBUF SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $file
    }
  }
}

# Keep repairs to cells with a scan twin and a sound drive. Scan flops
# and clock gates come only from scan insertion and synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the slice timing view where the slice flow has written one
if {[file exists $slice_lib]} {
  read_liberty $slice_lib
} else {
  puts "NOTE: no slice timing view at $slice_lib, so paths into and out of the slices are not timed"
}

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
  puts "== $name [clock format [clock seconds] -format %H:%M:%S]"
}

proc stage_save {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "== saved $build_dir/$name.odb and .def"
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

proc stage_load {name} {
  global build_dir top_sdc platform_dir
  read_db $build_dir/$name.odb
  read_sdc $top_sdc
  source $platform_dir/setRC.tcl
}
