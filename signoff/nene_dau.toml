# Nene-DAU sign-off configuration
include = "signoff/nene_dau.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nene_dau.v"
def   = "build/flow/final/nene_dau.def"
gds   = "build/flow/final/nene_dau.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nene_dau.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nene_dau.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# Port budgets in scan shift: the tester drives and samples every port on the
# 10 ns shift clock, with 40% of the period outside the block
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
