# ============================================================================
# shift_holds.tcl : shift-mode hold checks added for repair
# ============================================================================
# Sourced after the functional constraints in every repair session. Shift
# strobes scan_in and both resets on the tester's clock with no minimum
# delay from the mean clock arrival, so their first flops need hold that
# the functional constraints leave out: scan_in has only a delay bound
# there, and the resets are asynchronous with their hold cut. The cut
# between the two clocks stays, as it does in shift.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n rst_reg_n}]
set_input_delay {*}[at_mean_arrival clk]     -min 0 [get_ports {scan_in* rst_n}]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports rst_reg_n]
