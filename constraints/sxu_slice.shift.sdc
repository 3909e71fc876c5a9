# Slice constraints, scan shift mode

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
# The spine's buffers drive and load the slice pins as the unit's own pins are driven.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files and RAMs have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
# The same macros, late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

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

# Port budgets, 40% of the shift period outside
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_budget [expr {0.40 * 10000}]

# Core clock ports
set core_inputs [get_ports {core_rst_n slice_id* bcast_valid bcast_data* blk_hold vtx_credit tri_credit scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {blk_credit blk_idle blk_held vtx_valid vtx_data* tri_valid tri_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Static slice number
# slice_id is tied at the top and never switches. Its shift-mode input delay of 40% of the
# period is a budget only, so its paths into the ring node get a bound of one shift period
# in place of the crossing bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports slice_id*]

# Ring clock ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max $shift_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
