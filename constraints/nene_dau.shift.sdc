# ============================================================================
# nene_dau.shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives clk and clk_reg from one 100 MHz clock, in phase. They
# stay two clocks, one for each tree, but share a waveform and no group, so
# every path between them is timed as synchronous. The chain's step from clk
# to clk_reg through its lockup latch is thereby timed for setup and hold.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]

set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_reg}]

# Scan enable held high selects the scan inputs and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports pt_out_*]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean register clock arrival
# ----------------------------------------------------------------------------
# The tester drives and strobes every port on the shift clock and keeps
# 4 ns of the 10 ns period outside the block. The resets are driven by the
# tester too, so their first stages are timed like any other input.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

set core_inputs [get_ports {scan_in* rst_n s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid
                            m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid
                            m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                            pt_in_*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] s_axis_tready
                             m_axi_awaddr* m_axi_awlen* m_axi_awvalid
                             m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                             m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
                             pt_out_*}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set register_inputs  [get_ports {rst_reg_n reg_req reg_we reg_addr* reg_wdata*}]
# The clk_reg flops end the last chain, behind its lockup latch.
set register_outputs [get_ports {scan_out[15] reg_ack reg_rdata* status_*}]
set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Functional paths from clk_reg to clk
# ----------------------------------------------------------------------------
# No chain steps from clk_reg to clk, so these paths end only at functional
# D pins, which no scan flop captures while scan_en is high, and at no port. The clk tree is
# deeper than the clk_reg tree, and their hold check is dropped to avoid
# buffers that serve no mode. Their setup stays timed.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
