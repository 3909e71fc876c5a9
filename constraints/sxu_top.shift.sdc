# Unit constraints, scan shift mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan on
# The mode shifts the chains only, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files and RAMs have a typical view only, so they carry twice the derate.
# They are seen only when the slices are read as netlists, as in flat timing; the slices'
# own views already carry them.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x64}]
if {[llength $sram_cells] > 0} {
  # early side of the macros
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  # late side of the macros
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Crossings between core_clk and ring_clk
# The clocks stay asynchronous in shift, and each chain keeps to one clock. The functional
# crossings keep their functional bound of one core_clk period.
set_max_delay -ignore_clock_latency 938 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound towards the ring domain.
set_max_delay -ignore_clock_latency 938 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# The reset ports reach only the two reset synchronizers, which assert at once and release
# on their own clock. A core_clk period bounds the wire to their clear pins.
set_max_delay -ignore_clock_latency 938 -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Port budgets, 40% of the shift period outside
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_budget [expr {0.40 * 10000}]

# Core clock ports
set core_in_names {fab_tvalid fab_tdata* fab_tlast mesh_tready scan_en}
set core_out_names {fab_tready mesh_tvalid mesh_tdata* mesh_tkeep* mesh_tuser*}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_in_names "scan_in\[$chain\]"
  lappend core_out_names "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_in_names]
set core_outputs [get_ports $core_out_names]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[64] scan_in[65]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[64] scan_out[65]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
