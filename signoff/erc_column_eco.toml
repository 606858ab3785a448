include = "signoff/erc_column.limits.toml"
design = "designs/erc_column.json"

# Modes of the next stepping
# Its constraints take 10 ps of hold uncertainty and a 110 ps limit on data nets, both tighter
# than the locked limits, which bind the base revision.
[[mode]]
name = "func"
sdc = ["constraints/erc_column/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_column/eco_shift.sdc"]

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

# Routed base column
[frozen]
start = "build/erc_column/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]

# Change budget
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 3.0

# The RTL is unchanged, so the base synthesis stands.
[files]
synth = "build/erc_column/synth.v"
odb = "build/erc_column_eco/final.odb"
gds = "build/erc_column_eco/final.gds"
