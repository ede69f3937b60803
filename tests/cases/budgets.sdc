# ============================================================================
# budgets.sdc : constraints of the small block models
# ============================================================================
create_clock -name clk -period 1176.000 [get_ports {clk}]
set_clock_uncertainty -setup 35.000 clk
set_clock_uncertainty -hold 8.000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 470.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {m_axi_rvalid}]
set_input_delay 530.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {m_axi_rvalid}]
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {pt_in_data[0]}]
set_input_delay 590.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {pt_in_data[0]}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {s_axis_tready}]
set_output_delay 470.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {s_axis_tready}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {m_axi_arvalid}]
set_output_delay 530.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {m_axi_arvalid}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {pt_out_data[0]}]
set_output_delay 590.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_mean/CLK}] [get_ports {pt_out_data[0]}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
set_load -pin_load 5.000 [get_ports {s_axis_tready}]
set_load -pin_load 5.000 [get_ports {m_axi_arvalid}]
set_load -pin_load 10.000 [get_ports {pt_out_data[0]}]
