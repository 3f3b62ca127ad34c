# lce_top in functional mode (ps, fF)

set clk_period 943.4

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# clk_axi is clk divided by two in lce_clock_reset. It is created on the test clock mux, one cell after
# the divider register, because a generated clock on the register's own output stops the tree builder.
set axi_clock_pin [get_pins u_clock_reset.u_clock_mux.u_mux/Y]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 $axi_clock_pin

# clk_axi forwarded to the AXI4-Lite master, whose ports are timed against it
create_generated_clock -name s_axil_aclk -source $axi_clock_pin -master_clock clk_axi -divide_by 1 \
  [get_ports s_axil_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode 0 makes the test clock mux pass the divided clock, and scan_en 0 holds the scan muxes, the
# clock gates' test enables and the SRAM chip enable gating on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Lines in
set s_axis_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 425 $s_axis_inputs
set_input_delay {*}$core_outside -min 0 $s_axis_inputs
set_output_delay {*}$core_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Records out
set m_axis_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 520 $m_axis_outputs
set_output_delay {*}$core_outside -min 0 $m_axis_outputs
set_input_delay {*}$core_outside -max 520 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Control, against s_axil_aclk at its pin
set s_axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_rready}]
set s_axil_outputs [get_ports -filter "direction == output" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set_input_delay -clock s_axil_aclk -max 940 $s_axil_inputs
set_input_delay -clock s_axil_aclk -min 0 $s_axil_inputs
set_output_delay -clock s_axil_aclk -max 940 $s_axil_outputs
set_output_delay -clock s_axil_aclk -min 0 $s_axil_outputs

# Control port closed in a control reset
# u_clock_reset's axi_reset_next (clk) holds the port's ready and valid outputs at 0 while it is set. It
# changes only on clk edges at which clk_axi does not rise (an assertion in lce_clock_reset). It rises
# only while s_axil_aresetn is asserted, when the master is in reset, and it falls only when the flops
# behind those outputs are already 0 (an assertion in lce_ctrl), so no output that the master samples
# changes with it. Its paths to those ports are given two clk cycles, one s_axil_aclk period as for
# the port's own flops, and keep their hold check at the launch edge.
set closing_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_multicycle_path -setup 2 -start -from [get_cells {u_clock_reset.axi_reset_next*}] -to $closing_outputs
set_multicycle_path -hold 1 -start -from [get_cells {u_clock_reset.axi_reset_next*}] -to $closing_outputs

# Test, 30% of the period each way
set test_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_outside -max $test_budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and s_axil_aresetn are asynchronous, and each goes straight to a two-flop synchronizer on clk.
# Their paths to the first stage are bounded by one clk period and take no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}] $clk_period
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# Slice select into the core side
# u_ctrl's slice_select (clk_axi) changes only when the AXI slave leaves DECODE with a local response, a
# write to the slice select register, and such an access sends the core side no request. The core side
# reads slice_select only through cfg_valid at a new request, and through read_returned and
# response_data while busy. busy falls before the slave leaves WAIT, and the next request toggles only
# when the slave leaves DECODE again, after RESPOND, IDLE and ACCEPT: at least three clk_axi cycles, six
# clk cycles, after the change. A value that slice_select launches is therefore first captured on the
# core side several clk cycles later, so its setup check moves one clk cycle later, and its hold check
# stays at the launch edge. Run 18's extraction read -111.3 ps of setup at SS on these paths, which go
# from the band up the spine to the north slices' read data and back down.
set_multicycle_path -setup 2 -end -from [get_cells {u_ctrl.slice_select*}] -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from [get_cells {u_ctrl.slice_select*}] -to [get_clocks clk]
