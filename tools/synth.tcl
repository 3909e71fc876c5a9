# Synthesis of one level

# Arguments: top, output folder, SDC, file list, black boxes
lassign $argv top out_dir sdc_file file_list blackboxes
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the slow corner, standard cells by threshold, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]
foreach vt $thresholds {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}] {
  read_liberty $view
}

# Bar the kit's weak cells, scan cells, latches, and flops without a scan twin. Clock gates
# stay free for the instances in the source, since no gating is inferred.
# DFFHQx4 and DFFLQx4 have a Q output that no scan flop offers, so the scan swap after
# the floorplan could not replace them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}

# Keep every register of the source under its own name and polarity
set_reset_inputs {core_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set channel [open $file_list]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
set read_options {}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl -top $top {*}$read_options {*}$rtl_files

# Read the constraints, which source the port budget helper
read_sdc -read_dir /opt/signoff $sdc_file

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the synchronizer stages as written, which the scan swap leaves out by these names
set stages [get_cells -hierarchical -quiet {*.stage1$* *.stage2$*}]
if {[llength $stages]} {
  set_dont_touch $stages
}

# Synthesize
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_checks -unconstrained -format end > $out_dir/endpoints.rpt
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt

# Count cells by threshold, for the SLVT share
set counts [dict create R 0 L 0 SL 0 other 0]
set macros 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
  } else {
    dict incr counts other
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $out_dir/counts.rpt w]
puts $channel "level $top"
puts $channel "cells $standard"
puts $channel "registers [llength [all_registers -cells]]"
puts $channel "macros $macros"
puts $channel "other [dict get $counts other]"
foreach flavour {R L SL} {
  set share [expr {$standard ? 100.0 * [dict get $counts $flavour] / $standard : 0.0}]
  puts $channel [format "vt_%s %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
puts $channel "worst_slack_ps [worst_slack -max]"
puts $channel "total_negative_slack_ps [total_negative_slack -max]"
close $channel

# Stop where SLVT cells pass 28% of the cells
set slvt_share [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]
if {$slvt_share > 28.0} {
  error [format "SLVT cells are %.1f%% of the cells, above the limit of 28%%" $slvt_share]
}
