include = "signoff/erc_top.limits.toml"
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/erc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_top/shift.sdc"]

# Drivers and loads of every port, and budgets in shift mode
# The locked budgets bind in functional mode; shift mode gives every port 3 ns, which these
# bounds also hold. The resets carry a set_max_delay bound instead of a budget.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lite_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lite_phase"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "lkp_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axi_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axil_*"
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "erc_column"
lef = "build/erc_top/erc_column.lef"
gds = "build/erc_column/final.gds"
lib = { slow = "build/erc_top/erc_column_slow.lib", typical = "build/erc_top/erc_column_typical.lib", fast = "build/erc_top/erc_column_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives the resets straight to the registers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through erc_reset_sync in their own clock domain"

[files]
synth = "build/erc_top/synth.v"
odb = "build/erc_top/final.odb"
gds = "build/erc_top/final.gds"
