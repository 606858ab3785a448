include = "signoff/erc_column.limits.toml"
design = "designs/erc_column.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/erc_column/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_column/shift.sdc"]

# Port budgets inside the core cycle, shared with the top
# Shift mode gives every port 3 ns, which these bounds also hold.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "access_*"
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "row_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hold"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "drain_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "column_index*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "result_data*"
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

[files]
synth = "build/erc_column/synth.v"
odb = "build/erc_column/final.odb"
gds = "build/erc_column/final.gds"
