# Slice flow settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [setting SLICE_BUILD_DIR build/sxu_slice]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir
set netlist [setting SLICE_NETLIST $build_dir/synth.v]
set sdc [setting SLICE_SDC constraints/sxu_slice.func.sdc]

set_thread_count [setting THREADS 4]

# Floorplan
set utilization 0.535
set aspect [expr {115.0 / 130.0}]
set macro_halo 1.0
set signal_pin_layer M5
set clock_pin_layer M6

# Routing
# Clock nets above the last buffer level, which reach no register, keep to M5 and M6.
set signal_layers M2-M6
set clock_layers M5-M6

# Spares
# A spare group stands within this reach of every cell of the back end, the hash logic
# among them.
set spare_units {u_back.*}
set spare_reach 10.0

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef

# Read the slow corner for setup and the fast one for hold, every threshold voltage. The
# macros have one view, which serves both corners.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Keep repair off the weak cells, the scan and gating cells and the flops without a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}
# Free the hold buffers, which the pattern above bars. The scan chains' hold repair after the
# tree took 7,000 plain buffers without them.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Repairs may take every threshold voltage. SLVT is capped at 28% of the cells, so the
# detailed placement stage counts its share.
set repair_vt [setting SLICE_REPAIR_VT "RVT LVT SLVT"]
foreach {vt suffix} {RVT R LVT L SLVT SL} {
  if {$vt ni $repair_vt} {
    set_dont_use "*_ASAP7_75t_$suffix"
  }
}

# Read a saved stage with its constraints.
proc read_stage {name} {
  global build_dir sdc platform signal_layers clock_layers
  read_db $build_dir/$name.odb
  read_sdc $sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage $name written to $build_dir"
}

# Pad every core cell with five or more signal pins by one site each side, before each
# placement and legalization. Clock pins count, so scan flops are padded too.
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
  puts "padding one site each side of [llength $masters] masters"
}
