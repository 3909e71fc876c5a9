# Unit abstract and timing views

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [setting TOP_BUILD_DIR build/sxu_top]
set slice_build_dir [setting SLICE_BUILD_DIR build/sxu_slice]
set slice_lef [setting SLICE_LEF $slice_build_dir/sxu_slice.lef]
set views_dir [setting TOP_VIEWS_DIR $build_dir]
set_thread_count [setting THREADS 4]

# Write one view a session (lef, ss, ff or tt). With several corners loaded, the timing
# model takes the slow clock-to-output into the fast view and hides hold misses in the chip.
set view [setting TOP_VIEW ss]
set views {lef LEF ss SS ff FF tt TT}
if {![dict exists $views $view]} {
  error "unknown unit view $view, expected one of: [dict keys $views]"
}

# read technology, cells and the slice
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_lef

if {$view eq "lef"} {
  read_db $build_dir/final.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Close every routing layer up to M7 over the whole outline. The M7 obstruction is cut
  # into strips below, and M8 and M9 hold the supply straps alone, which become pins.
  set lef_file $views_dir/sxu_top.lef
  file mkdir $views_dir
  write_abstract_lef -bloat_occupied_layers $lef_file.body
  set closed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      lappend closed [$layer getName]
    }
  }

  # Keep every third M7 track free for the chip's buses across the unit. The reserved
  # wires are 0.032 um wide at x = 0.016 + 0.192 j um, and the strips between them keep
  # 0.032 um of spacing on each side.
  set m7 [$tech findLayer M7]
  set pitch [expr {3 * [$m7 getPitch]}]
  set width [$m7 getWidth]
  set spacing [$m7 getSpacing]
  set strips {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $pitch} {
    set left [expr {$x + $width + $spacing}]
    set right [expr {min($x + $pitch - $spacing, [$die xMax])}]
    if {$left >= $right} {
      continue
    }
    lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  puts "M7: [llength $strips] obstruction strips, every third track kept free, pitch [expr {double($pitch) / $dbu}] um"

  # Collect the M8 straps of each supply as pin shapes
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps($net) [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
      }
    }
    if {[llength $straps($net)] == 0} {
      error "supply $net has no M8 strap"
    }
    puts "$net: [llength $straps($net)] M8 straps added as pin shapes"
  }

  # Rewrite the obstructions and the supply pins
  set input [open $lef_file.body r]
  set text [read $input]
  close $input
  set output [open $lef_file w]
  puts $output "# sxu_top abstract from the routed unit. Every third M7 track (x = 0.016 + 0.192 j um)"
  puts $output "# carries no unit shape and is left open for the chip's buses."
  set section ""
  set keep 1
  set cut 0
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep 1
    } elseif {$section in {VDD VSS} && [regexp "^\\s*END\\s+$section\\s*$" $line]} {
      puts $output "    PORT\n      LAYER M8 ;\n[join $straps($section) \n]\n    END"
      set section ""
    }
    if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $closed}]
      if {$layer eq "M7"} {
        puts $output $line
        puts $output [join $strips \n]
        incr cut
        set keep 0
        continue
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $output
  file delete $lef_file.body
  if {$cut != 1} {
    error "the abstract holds $cut M7 obstructions, expected exactly one to cut into strips"
  }
  puts "abstract written to $lef_file"

} else {

  # read the corner's cells, every threshold voltage, and the slice's view of that corner
  set corner [dict get $views $view]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $slice_build_dir/sxu_slice_$view.lib
  read_db $build_dir/final.odb

  # Drop the SDC's driving cells, which name a slow-corner buffer that the model would
  # count into every arc.
  set sdc [setting TOP_SDC constraints/sxu_top.func.sdc]
  set view_sdc $views_dir/views/sxu_top.$view.sdc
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
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef

  # write the model
  set lib_file $views_dir/sxu_top_$view.lib
  write_timing_model -library_name sxu_top_$view -cell_name sxu_top $lib_file.body
  set input [open $lib_file.body r]
  set output [open $lib_file w]
  puts $output "/* sxu_top at $corner from the routed unit, with the slices' own views; paths inside the slices are in those views */"
  puts $output [read $input]
  close $input
  close $output
  file delete $lib_file.body
  puts "timing view written to $lib_file"
}
