# Unit finish

source flow/top/setup.tcl
stage_begin finish
set ::clock_tree_built 1
# The finish repairs nothing, so it times and writes the unit's constraints
# without the repairs' extra hold at the input ports
set ::port_hold_margin 0
stage_load 10_eco

set block [ord::get_db_block]

# Fill the rows with filler cells of each threshold voltage, since the
# filler beside a cell takes its implant. Decap cells are left out, since
# they can break spacing to the routed wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
if {[llength $fillers] == 0} {
  error "no filler cell in the libraries"
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routes again with the fill in place
set antennas [check_antennas -report_file $report_dir/11_antenna.rpt]
file delete $report_dir/11_drc.rpt
detailed_route -check_only -output_drc $report_dir/11_drc.rpt
if {![file exists $report_dir/11_drc.rpt]} {
  error "the route check wrote no violation report"
}
set channel [open $report_dir/11_drc.rpt]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "final check: $drc_count router violations, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
stage_save 11_finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc -mode func $build_dir/final.sdc

# Write the spare map and the spares' reach as routed
source flow/spares.tcl
write_spare_map spare $build_dir/spares.csv
spare_reach spare [spare_unit_cells [ord::get_db_block] $spare_units] $spare_reach

# Extract and time at both corners in both modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
timing_summary 11_finish
clock_summary 11_finish
report_design_area
