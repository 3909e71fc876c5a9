# Slice abstract and timing views

# take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [setting SLICE_BUILD_DIR build/sxu_slice]
set source_stage [setting SLICE_VIEWS_SOURCE 6_detail_place]

# Write one view a session (lef, ss, ff or tt). With several corners loaded, the timing
# model takes the slow clock-to-output into the fast view and hides hold misses at the unit.
set view [setting SLICE_VIEW ss]
set views {lef LEF ss SS ff FF tt TT}
if {![dict exists $views $view]} {
  error "unknown slice view $view, expected one of: [dict keys $views]"
}
set_thread_count [setting THREADS 4]

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef

# Abstract
# Close every layer that the slice uses (M1 to M6) over its whole outline. Signal routing
# is not in yet, so obstructions grown from the placed shapes would leave false gaps.
if {$view eq "lef"} {
  read_db $build_dir/$source_stage.odb

  # check the supply pins
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      error "supply $net is missing from $source_stage"
    }
    set shapes 0
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            incr shapes
          }
        }
      }
    }
    if {$shapes == 0} {
      error "supply $net has no pin on M6"
    }
    puts "supply $net: $shapes pin shapes on M6"
  }

  set lef_file [setting SLICE_LEF $build_dir/sxu_slice.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file.body

  # Prepend the header line. A second abstract states each M6 supply strap as abutting pieces
  # of about 2 um, for the unit's IR analysis: the unit's straps land on the slice straps all
  # along their length, and an analysis that feeds a pin shape at one node would draw the
  # slice's whole current through the middle of each strap. The unit's own layout reads the
  # first abstract, because its grid puts no via across the boundary of two pieces.
  set pieces_file [file rootname $lef_file].pieces.lef
  set input [open $lef_file.body r]
  set output [open $lef_file w]
  set pieces_output [open $pieces_file w]
  puts $output "# sxu_slice abstract from $source_stage"
  puts $pieces_output "# sxu_slice abstract from $source_stage, supply straps in pieces"
  set pin ""
  set layer ""
  set pieces 0
  foreach line [split [read $input] "\n"] {
    puts $output $line
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set left [expr {round($x0 * 1000)}]
      set right [expr {round($x1 * 1000)}]
      set count [expr {max(1, round(($right - $left) / 2000.0))}]
      for {set piece 0} {$piece < $count} {incr piece} {
        set start [expr {$left + ($right - $left) * $piece / $count / 4 * 4}]
        set end [expr {$piece == $count - 1 ? $right : $left + ($right - $left) * ($piece + 1) / $count / 4 * 4}]
        puts $pieces_output [format "%sRECT %.3f %s %.3f %s ;" $indent [expr {$start / 1000.0}] $y0 [expr {$end / 1000.0}] $y1]
        incr pieces
      }
      continue
    }
    puts $pieces_output $line
  }
  close $input
  close $output
  close $pieces_output
  puts "supply straps on M6 stated as $pieces pin shapes in $pieces_file"
  if {$pieces == 0} {
    error "no M6 supply strap found in the abstract"
  }
  file delete $lef_file.body
  puts "abstract written to $lef_file"

} else {

  # read the corner's cells, every threshold voltage
  set corner [dict get $views $view]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }

  # The macros have a typical view only, which stands in at every corner.
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib

  read_db $build_dir/$source_stage.odb

  # Drop the SDC's driving cells, which name a slow-corner buffer. The model would count
  # that buffer's delay from the clock port into every arc.
  set sdc [setting SLICE_SDC constraints/sxu_slice.func.sdc]
  set view_sdc $build_dir/views/sxu_slice.$view.sdc
  file mkdir [file dirname $view_sdc]
  set input [open $sdc r]
  set output [open $view_sdc w]
  set dropped 0
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  puts "constraints for the views: $view_sdc, $dropped set_driving_cell lines dropped"

  # Time the routed slice with its tree and extracted wires, or a placed one with ideal
  # clocks and estimated wires.
  set spef $build_dir/final.spef
  set routed [expr {$source_stage in {final 10_finish} && [file exists $spef]}]
  if {$routed} {
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set basis "the routed slice with its clock tree and extracted parasitics"
  } else {
    read_sdc $view_sdc
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M5-M6
    estimate_parasitics -placement
    set basis "ideal clocks and placement parasitics, so every figure is an estimate"
  }

  # write the model
  set lib_file $build_dir/sxu_slice_$view.lib
  write_timing_model -library_name sxu_slice_$view -cell_name sxu_slice $lib_file.body

  # say what the view rests on
  set input [open $lib_file.body r]
  set output [open $lib_file w]
  puts $output "/* sxu_slice at $corner from $source_stage: $basis; the memories have typical views only */"
  puts $output [read $input]
  close $input
  close $output
  file delete $lib_file.body
  puts "timing view written to $lib_file"
}
