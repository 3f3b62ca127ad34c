# lce_top in scan shift (ps, fF)

set clk_period 10000

# Clock
# Every flop, the AXI domain's included, runs on clk in shift, so no divided clock is defined.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# test_mode 1 makes the test clock mux pass clk to the AXI domain. scan_en is left free, so that shift,
# capture and the enable's own paths are all timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation at the signoff corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they are derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, 30% of the period each way. s_axil_aclk carries clk in shift and takes the same output
# budget as the other outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.3 * $clk_period}]

set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arvalid s_axil_r* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* scan_out*}]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# rst_n and s_axil_aresetn are asynchronous, and each goes straight to a two-flop synchronizer on clk.
# Their paths to the first stage are bounded by one functional clk period and take no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}] 943.4
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
