# ============================================================================
# nene_dau.shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clocks at 100 MHz in phase, so the clk_reg chain
# segment and its lockup latch are timed against clk.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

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
# Ports
# ----------------------------------------------------------------------------
# The specification gives no port budgets for the tester, which strobes the
# ports at 100 MHz. Every port is bounded from the pin to its first or last
# register by one core period, the longest delay limit allowed, which
# leaves the tester most of the shift period.
set shift_inputs  [get_ports {scan_in* s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid
                              m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid
                              m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                              pt_in_* reg_req reg_we reg_addr* reg_wdata*}]
set shift_outputs [get_ports {scan_out* s_axis_tready
                              m_axi_awaddr* m_axi_awlen* m_axi_awvalid
                              m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                              m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
                              pt_out_* reg_ack reg_rdata* status_*}]
set_max_delay 1176 -ignore_clock_latency -from $shift_inputs
set_max_delay 1176 -ignore_clock_latency -to $shift_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset input feeds only its two-flop synchronizer and has no clock of
# its own. The setup bound keeps the wire to the first stage short, and hold
# is meaningless for an input that is resolved by the synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Functional crossings between clk_reg and clk
# ----------------------------------------------------------------------------
# The handshake crossings stay asynchronous in this mode and are bounded as
# in the functional mode. The chain steps from clk to clk_reg through a
# lockup latch that opens on the falling edge of clk, so the bounds from clk
# name the rising edge only and leave that step with its hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -rise_from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -rise_from [get_clocks clk] -to [get_clocks clk_reg]
