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

  # Close M1 to M6 over the whole outline, and M7 too for now. The M7 obstruction is cut
  # into strips below.
  set lef_file $build_dir/sxu_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.body

  # Keep every third M7 track free for the chip's buses across the unit. The reserved
  # wires are 0.032 um wide at x = 0.016 + 0.192 j um, and the strips between them keep
  # 0.032 um of spacing on each side.
  set m7 [$tech findLayer M7]
  set pitch [expr {3 * [$m7 getPitch]}]
  set width [$m7 getWidth]
  set spacing [$m7 getSpacing]
  set die [$block getDieArea]
  set strips {}
  for {set x 0} {$x + $pitch <= [$die xMax]} {incr x $pitch} {
    set left [expr {$x + $width + $spacing}]
    set right [expr {$x + $pitch - $spacing}]
    lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  puts "M7: [llength $strips] reserved tracks kept free, pitch [expr {double($pitch) / $dbu}] um"

  # Put the strips in place of the M7 obstruction that the abstract wrote.
  set input [open $lef_file.body r]
  set text [read $input]
  close $input
  set output [open $lef_file w]
  puts $output "# sxu_top abstract from the routed unit. Every third M7 track (x = 0.016 + 0.192 j um)"
  puts $output "# carries no unit shape and is left open for the chip's buses."
  set in_m7 0
  set replaced 0
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq "M7" && !$in_m7} {
        set in_m7 1
        incr replaced
        puts $output $line
        puts $output [join $strips \n]
        continue
      }
      set in_m7 [expr {$layer eq "M7" ? 1 : 0}]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_m7 0
    }
    if {$in_m7 && [regexp {^\s*(RECT|POLYGON)} $line]} {
      continue
    }
    puts $output $line
  }
  close $output
  file delete $lef_file.body
  if {$replaced == 0} {
    error "the abstract has no M7 obstruction to cut into strips"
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
  set view_sdc $build_dir/views/sxu_top.$view.sdc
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
  set lib_file $build_dir/sxu_top_$view.lib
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
