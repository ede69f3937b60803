# Nene-DAU four-lane 1 GHz speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate of four lanes

[limits]
ir_drop_pct = 3.0
typical_view_derate_percent = 40   # macros have a typical view only: the kit's LVT cells are 1.36 to 1.50 times slower at SS

[routing]
top_layer = "M7"               # signals on M1 to M7, M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.71      # 4.0 mW at full load at 850 MHz, scaled by 1000/850
macro_mw.fakeregfile_128x64 = 2.95   # 2.5 mW at full load at 850 MHz, scaled by 1000/850

[timing]
max_delay_ns = 1.000           # crossings between clk_reg and clk: one core period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput, from the testbench's sustained workload run
[[goal]]
figure = "bench_partition_pairs_per_cycle"
min = 3.0

[[goal]]
figure = "bench_lane_repeat_pairs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lane_mixed_pairs_per_cycle"
min = 0.4

# Outline: the four-lane die (278.208 x 198.720 um = 55,285 um2), set by the
# tile row pitch, so that the faster grade takes the same tile slot
[[goal]]
figure = "die_area_um2"
max = 55300
