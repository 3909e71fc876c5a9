# Unit constraints, functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan off
# The functional mode never shifts, so scan_en is held low and the scan paths go untimed.
set_case_analysis 0 [get_ports scan_en]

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
# The clocks are asynchronous. Every crossing goes through a synchronizer or a handshake that
# holds its data, so the path is bounded to one core_clk period to keep a word's bits together.
set_max_delay -ignore_clock_latency 938 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound towards the ring node, for register reads of core counters.
set_max_delay -ignore_clock_latency 938 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# The reset ports reach only the two reset synchronizers, which assert at once and release
# on their own clock. A core_clk period bounds the wire to their clear pins.
set_max_delay -ignore_clock_latency 938 -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Port budgets
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Fabric input, west
set fabric_inputs [get_ports {fab_tvalid fab_tdata* fab_tlast}]
set_input_delay {*}$core_outside -max 420 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 420 [get_ports fab_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fab_tready]

# Mesh output, east
set mesh_outputs [get_ports {mesh_tvalid mesh_tdata* mesh_tkeep* mesh_tuser*}]
set_output_delay {*}$core_outside -max 470 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs
set_input_delay {*}$core_outside -max 470 [get_ports mesh_tready]
set_input_delay {*}$core_outside -min 0 [get_ports mesh_tready]

# Register ring, north
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, chains 0 to 63 on core_clk and 64 to 65 on ring_clk
set core_scan_budget [expr {0.40 * 938}]
set ring_scan_budget [expr {0.40 * 4000}]
set core_scan_in_names {scan_en}
set core_scan_out_names {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_scan_in_names "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set ring_scan_inputs [get_ports {scan_en scan_in[64] scan_in[65]}]
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $ring_scan_inputs
set ring_scan_outputs [get_ports {scan_out[64] scan_out[65]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Cut scan inputs at the slices
# The slices' timing views time scan_in against their scan flops' scan pins, but scan_en is
# held at 0 in this mode, so no slice flop captures scan_in here. The shift mode times them.
# Read as netlists, as in flat timing, the slices' pins are hierarchical and the same paths
# are cut through them.
if {[llength [get_cells -quiet u_slice0/*]] == 0} {
  set_false_path -from [get_ports {scan_in[*]}] -to [get_pins {u_slice*/scan_in[*]}]
} else {
  # same cut through the hierarchical slice pins
  set_false_path -from [get_ports {scan_in[*]}] -through [get_pins {u_slice*/scan_in[*]}]
}
