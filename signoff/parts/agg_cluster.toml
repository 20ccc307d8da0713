# Cluster top: the sign-off settings that every configuration of the top
# shares, both grades and both revisions. Each configuration adds its limits,
# design description, layout folders, the bank's views and the register
# port's write-data allowance of its revision, and its grade's part the modes,
# port budgets in scan mode and SRAM power.

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# resets
# The banks are hardened partitions that synchronize the core reset themselves,
# and their own sign-off checks that synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_bank0.rst_core_n", "u_bank1.rst_core_n", "u_bank2.rst_core_n", "u_bank3.rst_core_n"]
modes = ["func"]
reason = "the core reset enters each bank raw and is synchronized inside it by the bank's own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by a two-stage reset synchronizer in its own domain"

# Clock and reset pins
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Scan pins are static outside scan mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Ports that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]"]
reason = "bits 255:250 of an egress beat are specified as zero"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "s_axis_tlast"]
reason = "register addresses are word addresses with bits 1:0 ignored, and ingest does not use TLAST"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]",
  "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
  "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]",
  "s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]",
  "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]",
  "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]",
  "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"
]
reason = "bits 63:56 of each ingest record are reserved and ignored"

# Register port crossings
# A four-phase handshake: the request level goes to clk_core and the acknowledge
# level back, each through a two-stage synchronizer. Address, write flag and data
# are held in clk_reg registers for the whole transfer, and the read data in a
# clk_core register until the acknowledge has been seen.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge", "u_reg_host.request"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.held_address", "u_reg_host.held_data", "u_reg_host.held_write"]
reason = "held in clk_reg from before the request rises until the acknowledge falls, and used in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_host.reg_rdata"]
reason = "held in clk_core from before the acknowledge rises until the request falls, and loaded in clk_reg only behind the synchronized acknowledge"
