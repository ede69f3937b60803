# ============================================================================
# nene_dau.func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 1176  [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_reg}]

# Scan enable also drives every clock-gate test enable, so it is held low to
# keep the gates under their functional enables.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
# A repair session of the flow may set ::port_hold_credit (ps), which adds
# to every minimum port delay below. Register paths then keep the flow's hold
# reserve and port paths are repaired to their budgets alone. Sign-off and
# the hand-off views never set it.
set port_hold_credit [expr {[info exists ::port_hold_credit] ? $::port_hold_credit : 0}]

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# pair stream, west
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_clock -max 470 $stream_inputs
set_input_delay  {*}$core_clock -min $port_hold_credit $stream_inputs
set_output_delay {*}$core_clock -max 470 $stream_outputs
set_output_delay {*}$core_clock -min $port_hold_credit $stream_outputs

# AXI4 master, north
set memory_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid
                              m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set memory_outputs [get_ports {m_axi_awaddr* m_axi_awlen* m_axi_awvalid
                               m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready
                               m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$core_clock -max 530 $memory_inputs
set_input_delay  {*}$core_clock -min $port_hold_credit $memory_inputs
set_output_delay {*}$core_clock -max 530 $memory_outputs
set_output_delay {*}$core_clock -min $port_hold_credit $memory_outputs

# pass-through, west to east
set_input_delay  {*}$core_clock -max 590 [get_ports pt_in_*]
set_input_delay  {*}$core_clock -min $port_hold_credit [get_ports pt_in_*]
set_output_delay {*}$core_clock -max 590 [get_ports pt_out_*]
set_output_delay {*}$core_clock -min $port_hold_credit [get_ports pt_out_*]

# register port and status, south
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* status_*}]
set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min $port_hold_credit $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min $port_hold_credit $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset input feeds only its two-flop synchronizer and has no clock of
# its own. The setup bound keeps the wire to the first stage short, and hold
# is meaningless for an input that is resolved by the synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_reg and clk
# ----------------------------------------------------------------------------
# The register-port request and acknowledge cross through two-flop
# synchronizers, with address and data held stable by the four-phase
# handshake. One core period bounds the skew between bits of a crossing
# word, and the hold check is dropped because the clocks are asynchronous.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan data moves only in the shift mode, and scan_en holds every scan flop
# on its functional input here. The ports have no functional budget, so one
# core period bounds their wires to the first and last flop of each chain.
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1176 -ignore_clock_latency -to [get_ports scan_out*]
