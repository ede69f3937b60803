# Nene-DAU four-lane release 1.4.1 ECO sign-off configuration
include = "signoff/nene_dau4.limits.toml"
design = "$copy/nene_dau4.json"

# The release 1.4 tree, its base layout and the change's folder
[vars]
copy    = "build/eco/write_busy"
release = "build/release14"
base    = "build/release14/build/nene_dau4/flow"
eco     = "build/nene_dau4/eco1"

[files]
synth = "$eco/synth/nene_dau4.v"
def   = "$eco/flow/final/nene_dau4.def"
gds   = "$eco/flow/final/nene_dau4.gds"

# Metal-only change on the release 1.4 layout
[frozen]
start  = "$base/final/nene_dau4.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.4.1 rewires spare cells and existing nets of the release 1.4 layout in metal only, so its base layers, placement, ports, pins, outline and clock tree stay those of release 1.4"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Modes
[[mode]]
name = "func"
sdc  = ["$release/constraints/nene_dau.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$release/constraints/nene_dau.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["$copy/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$copy/tb/macros/fakeregfile_128x64.sv"]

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

# Macro models
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "the model detects a same-row read and write at one edge by simulation time, which synthesis does not read"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "a behavioural model of a kit macro, not design logic"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_dau.u_core_reset_sync.first_stage"]
reason = "the core reset pin is asynchronous and passes a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_dau.u_port_reset_sync.first_stage", "u_dau.u_reg_if.u_port_reset_sync.first_stage"]
reason = "the register-port reset pin passes a synchronizer on clk_reg for the front end and one on clk, so that the core starts no access while the front end is still in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dau.u_reg_if.forward_q", "u_dau.u_reg_if.core_ack_q", "u_dau.u_csr.core_busy", "u_dau.u_csr.core_done", "u_dau.u_csr.core_error"]
reason = "request and acknowledge of the four-phase handshake, and the status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_dau.u_reg_if.hold_address", "u_dau.u_reg_if.hold_write", "u_dau.u_reg_if.hold_write_data"]
reason = "the access is held by the front end from before the request is forwarded until the acknowledge returns, and the core captures it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_dau.u_reg_if.core_read_data"]
reason = "read data is held by the core while its acknowledge is high, and the front end captures it when the synchronized acknowledge rises"

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clk_reg and clk segments of a scan chain"

[[allow]]
what   = "unread_input"
names  = [
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]",
  "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
  "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tdata[184]", "s_axis_tdata[185]",
  "s_axis_tdata[186]", "s_axis_tdata[187]", "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]",
  "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]",
  "s_axis_tdata[254]", "s_axis_tdata[255]", "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]",
  "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[120]", "m_axi_rdata[121]",
  "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]",
  "m_axi_rdata[184]", "m_axi_rdata[185]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]",
  "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]",
  "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]",
  "reg_addr[0]", "reg_addr[1]",
]
reason = "bits 63:56 of every pair are reserved and ignored on input, and registers are word aligned, so the two lowest address bits are ignored"

# Constant AXI fields
[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awlen",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
          "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "every burst starts on a 256-byte page, every write has 8 beats and no read more than 8, so the low address byte and these length bits are tied at the port"
