# Slice constraints, functional mode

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

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files and RAMs have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
# The same macros, late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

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

# Drivers and loads
# The spine's buffers drive and load the slice pins as the unit's own pins are driven.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every slice port is registered on both sides, at the slice pins and in the top's spine.
# The top takes 60% of each period for its clock-to-output, up to 300 um of buffered spine
# wire and the fan-out of the broadcast bus, and the slice keeps 40% for its pin buffer and
# the short wire to its port register.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_budget [expr {0.60 * 938}]
set ring_budget [expr {0.60 * 4000}]

# Static slice number
# slice_id is tied at the top and never switches, so it takes no share of the period.
set_input_delay {*}$core_outside 0 [get_ports slice_id*]

# Broadcast bus, block credits, control
set core_inputs [get_ports {core_rst_n bcast_valid bcast_data* blk_hold vtx_credit tri_credit}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Vertex and triangle links
set core_outputs [get_ports {blk_credit blk_idle blk_held vtx_valid vtx_data* tri_valid tri_data*}]
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, at the unit's 40% scan budget
set core_scan_budget [expr {0.40 * 938}]
set ring_scan_budget [expr {0.40 * 4000}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay [get_ports {scan_en scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports {scan_en scan_in[8]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
