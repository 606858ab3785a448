include = "signoff/erc_top.limits.toml"
design = "design.json"

# Modes of the next stepping
# Its constraints take 10 ps of hold uncertainty and a 110 ps limit on data nets, both tighter
# than the locked limits, which bind the base revision.
[[mode]]
name = "func"
sdc = ["constraints/erc_top/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_top/eco_shift.sdc"]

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

# The column's views come from its ECO database, and its own run is the ECO's.
[[macro]]
name = "erc_column"
lef = "build/erc_top_eco/erc_column.lef"
gds = "build/erc_column_eco/final.gds"
report = "build/signoff/erc_column_eco/report.json"
lib = { slow = "build/erc_top_eco/erc_column_slow.lib", typical = "build/erc_top_eco/erc_column_typical.lib", fast = "build/erc_top_eco/erc_column_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

# Constant outputs and ignored inputs
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one INCR burst of five 32-byte beats, so ARLEN is 4, ARSIZE 5 and ARBURST INCR on every request"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]"]
reason = "a row starts on a 256-byte boundary, so the low eight address bits are always zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY, and unmapped addresses read zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["lkp_data[53]", "lkp_data[54]", "lkp_data[55]", "lkp_data[56]", "lkp_data[57]", "lkp_data[58]", "lkp_data[59]", "lkp_data[60]", "lkp_data[61]", "lkp_data[62]", "lkp_data[63]"]
reason = "bits 63 to 53 of a lookup word are reserved and ignored by the block"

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

# Supply bumps
# Each rail has 16 um bumps on a 50 um grid, VDD on the M9 straps at x = 50 to 250 um and VSS on
# those at x = 25 to 275 um, in rows at y = 25 to 225 um. A bump feeds its strap over its whole
# width, so each one is a column of points 2 um apart along the strap, not a single point.
[power]
sources.VDD = [
  ["M9", 50.0, 17.0], ["M9", 50.0, 19.0], ["M9", 50.0, 21.0], ["M9", 50.0, 23.0], ["M9", 50.0, 25.0], ["M9", 50.0, 27.0], ["M9", 50.0, 29.0], ["M9", 50.0, 31.0], ["M9", 50.0, 33.0],
  ["M9", 100.0, 17.0], ["M9", 100.0, 19.0], ["M9", 100.0, 21.0], ["M9", 100.0, 23.0], ["M9", 100.0, 25.0], ["M9", 100.0, 27.0], ["M9", 100.0, 29.0], ["M9", 100.0, 31.0], ["M9", 100.0, 33.0],
  ["M9", 150.0, 17.0], ["M9", 150.0, 19.0], ["M9", 150.0, 21.0], ["M9", 150.0, 23.0], ["M9", 150.0, 25.0], ["M9", 150.0, 27.0], ["M9", 150.0, 29.0], ["M9", 150.0, 31.0], ["M9", 150.0, 33.0],
  ["M9", 200.0, 17.0], ["M9", 200.0, 19.0], ["M9", 200.0, 21.0], ["M9", 200.0, 23.0], ["M9", 200.0, 25.0], ["M9", 200.0, 27.0], ["M9", 200.0, 29.0], ["M9", 200.0, 31.0], ["M9", 200.0, 33.0],
  ["M9", 250.0, 17.0], ["M9", 250.0, 19.0], ["M9", 250.0, 21.0], ["M9", 250.0, 23.0], ["M9", 250.0, 25.0], ["M9", 250.0, 27.0], ["M9", 250.0, 29.0], ["M9", 250.0, 31.0], ["M9", 250.0, 33.0],
  ["M9", 50.0, 67.0], ["M9", 50.0, 69.0], ["M9", 50.0, 71.0], ["M9", 50.0, 73.0], ["M9", 50.0, 75.0], ["M9", 50.0, 77.0], ["M9", 50.0, 79.0], ["M9", 50.0, 81.0], ["M9", 50.0, 83.0],
  ["M9", 100.0, 67.0], ["M9", 100.0, 69.0], ["M9", 100.0, 71.0], ["M9", 100.0, 73.0], ["M9", 100.0, 75.0], ["M9", 100.0, 77.0], ["M9", 100.0, 79.0], ["M9", 100.0, 81.0], ["M9", 100.0, 83.0],
  ["M9", 150.0, 67.0], ["M9", 150.0, 69.0], ["M9", 150.0, 71.0], ["M9", 150.0, 73.0], ["M9", 150.0, 75.0], ["M9", 150.0, 77.0], ["M9", 150.0, 79.0], ["M9", 150.0, 81.0], ["M9", 150.0, 83.0],
  ["M9", 200.0, 67.0], ["M9", 200.0, 69.0], ["M9", 200.0, 71.0], ["M9", 200.0, 73.0], ["M9", 200.0, 75.0], ["M9", 200.0, 77.0], ["M9", 200.0, 79.0], ["M9", 200.0, 81.0], ["M9", 200.0, 83.0],
  ["M9", 250.0, 67.0], ["M9", 250.0, 69.0], ["M9", 250.0, 71.0], ["M9", 250.0, 73.0], ["M9", 250.0, 75.0], ["M9", 250.0, 77.0], ["M9", 250.0, 79.0], ["M9", 250.0, 81.0], ["M9", 250.0, 83.0],
  ["M9", 50.0, 117.0], ["M9", 50.0, 119.0], ["M9", 50.0, 121.0], ["M9", 50.0, 123.0], ["M9", 50.0, 125.0], ["M9", 50.0, 127.0], ["M9", 50.0, 129.0], ["M9", 50.0, 131.0], ["M9", 50.0, 133.0],
  ["M9", 100.0, 117.0], ["M9", 100.0, 119.0], ["M9", 100.0, 121.0], ["M9", 100.0, 123.0], ["M9", 100.0, 125.0], ["M9", 100.0, 127.0], ["M9", 100.0, 129.0], ["M9", 100.0, 131.0], ["M9", 100.0, 133.0],
  ["M9", 150.0, 117.0], ["M9", 150.0, 119.0], ["M9", 150.0, 121.0], ["M9", 150.0, 123.0], ["M9", 150.0, 125.0], ["M9", 150.0, 127.0], ["M9", 150.0, 129.0], ["M9", 150.0, 131.0], ["M9", 150.0, 133.0],
  ["M9", 200.0, 117.0], ["M9", 200.0, 119.0], ["M9", 200.0, 121.0], ["M9", 200.0, 123.0], ["M9", 200.0, 125.0], ["M9", 200.0, 127.0], ["M9", 200.0, 129.0], ["M9", 200.0, 131.0], ["M9", 200.0, 133.0],
  ["M9", 250.0, 117.0], ["M9", 250.0, 119.0], ["M9", 250.0, 121.0], ["M9", 250.0, 123.0], ["M9", 250.0, 125.0], ["M9", 250.0, 127.0], ["M9", 250.0, 129.0], ["M9", 250.0, 131.0], ["M9", 250.0, 133.0],
  ["M9", 50.0, 167.0], ["M9", 50.0, 169.0], ["M9", 50.0, 171.0], ["M9", 50.0, 173.0], ["M9", 50.0, 175.0], ["M9", 50.0, 177.0], ["M9", 50.0, 179.0], ["M9", 50.0, 181.0], ["M9", 50.0, 183.0],
  ["M9", 100.0, 167.0], ["M9", 100.0, 169.0], ["M9", 100.0, 171.0], ["M9", 100.0, 173.0], ["M9", 100.0, 175.0], ["M9", 100.0, 177.0], ["M9", 100.0, 179.0], ["M9", 100.0, 181.0], ["M9", 100.0, 183.0],
  ["M9", 150.0, 167.0], ["M9", 150.0, 169.0], ["M9", 150.0, 171.0], ["M9", 150.0, 173.0], ["M9", 150.0, 175.0], ["M9", 150.0, 177.0], ["M9", 150.0, 179.0], ["M9", 150.0, 181.0], ["M9", 150.0, 183.0],
  ["M9", 200.0, 167.0], ["M9", 200.0, 169.0], ["M9", 200.0, 171.0], ["M9", 200.0, 173.0], ["M9", 200.0, 175.0], ["M9", 200.0, 177.0], ["M9", 200.0, 179.0], ["M9", 200.0, 181.0], ["M9", 200.0, 183.0],
  ["M9", 250.0, 167.0], ["M9", 250.0, 169.0], ["M9", 250.0, 171.0], ["M9", 250.0, 173.0], ["M9", 250.0, 175.0], ["M9", 250.0, 177.0], ["M9", 250.0, 179.0], ["M9", 250.0, 181.0], ["M9", 250.0, 183.0],
  ["M9", 50.0, 217.0], ["M9", 50.0, 219.0], ["M9", 50.0, 221.0], ["M9", 50.0, 223.0], ["M9", 50.0, 225.0], ["M9", 50.0, 227.0], ["M9", 50.0, 229.0], ["M9", 50.0, 231.0], ["M9", 50.0, 233.0],
  ["M9", 100.0, 217.0], ["M9", 100.0, 219.0], ["M9", 100.0, 221.0], ["M9", 100.0, 223.0], ["M9", 100.0, 225.0], ["M9", 100.0, 227.0], ["M9", 100.0, 229.0], ["M9", 100.0, 231.0], ["M9", 100.0, 233.0],
  ["M9", 150.0, 217.0], ["M9", 150.0, 219.0], ["M9", 150.0, 221.0], ["M9", 150.0, 223.0], ["M9", 150.0, 225.0], ["M9", 150.0, 227.0], ["M9", 150.0, 229.0], ["M9", 150.0, 231.0], ["M9", 150.0, 233.0],
  ["M9", 200.0, 217.0], ["M9", 200.0, 219.0], ["M9", 200.0, 221.0], ["M9", 200.0, 223.0], ["M9", 200.0, 225.0], ["M9", 200.0, 227.0], ["M9", 200.0, 229.0], ["M9", 200.0, 231.0], ["M9", 200.0, 233.0],
  ["M9", 250.0, 217.0], ["M9", 250.0, 219.0], ["M9", 250.0, 221.0], ["M9", 250.0, 223.0], ["M9", 250.0, 225.0], ["M9", 250.0, 227.0], ["M9", 250.0, 229.0], ["M9", 250.0, 231.0], ["M9", 250.0, 233.0]
]
sources.VSS = [
  ["M9", 25.0, 17.0], ["M9", 25.0, 19.0], ["M9", 25.0, 21.0], ["M9", 25.0, 23.0], ["M9", 25.0, 25.0], ["M9", 25.0, 27.0], ["M9", 25.0, 29.0], ["M9", 25.0, 31.0], ["M9", 25.0, 33.0],
  ["M9", 75.0, 17.0], ["M9", 75.0, 19.0], ["M9", 75.0, 21.0], ["M9", 75.0, 23.0], ["M9", 75.0, 25.0], ["M9", 75.0, 27.0], ["M9", 75.0, 29.0], ["M9", 75.0, 31.0], ["M9", 75.0, 33.0],
  ["M9", 125.0, 17.0], ["M9", 125.0, 19.0], ["M9", 125.0, 21.0], ["M9", 125.0, 23.0], ["M9", 125.0, 25.0], ["M9", 125.0, 27.0], ["M9", 125.0, 29.0], ["M9", 125.0, 31.0], ["M9", 125.0, 33.0],
  ["M9", 175.0, 17.0], ["M9", 175.0, 19.0], ["M9", 175.0, 21.0], ["M9", 175.0, 23.0], ["M9", 175.0, 25.0], ["M9", 175.0, 27.0], ["M9", 175.0, 29.0], ["M9", 175.0, 31.0], ["M9", 175.0, 33.0],
  ["M9", 225.0, 17.0], ["M9", 225.0, 19.0], ["M9", 225.0, 21.0], ["M9", 225.0, 23.0], ["M9", 225.0, 25.0], ["M9", 225.0, 27.0], ["M9", 225.0, 29.0], ["M9", 225.0, 31.0], ["M9", 225.0, 33.0],
  ["M9", 275.0, 17.0], ["M9", 275.0, 19.0], ["M9", 275.0, 21.0], ["M9", 275.0, 23.0], ["M9", 275.0, 25.0], ["M9", 275.0, 27.0], ["M9", 275.0, 29.0], ["M9", 275.0, 31.0], ["M9", 275.0, 33.0],
  ["M9", 25.0, 67.0], ["M9", 25.0, 69.0], ["M9", 25.0, 71.0], ["M9", 25.0, 73.0], ["M9", 25.0, 75.0], ["M9", 25.0, 77.0], ["M9", 25.0, 79.0], ["M9", 25.0, 81.0], ["M9", 25.0, 83.0],
  ["M9", 75.0, 67.0], ["M9", 75.0, 69.0], ["M9", 75.0, 71.0], ["M9", 75.0, 73.0], ["M9", 75.0, 75.0], ["M9", 75.0, 77.0], ["M9", 75.0, 79.0], ["M9", 75.0, 81.0], ["M9", 75.0, 83.0],
  ["M9", 125.0, 67.0], ["M9", 125.0, 69.0], ["M9", 125.0, 71.0], ["M9", 125.0, 73.0], ["M9", 125.0, 75.0], ["M9", 125.0, 77.0], ["M9", 125.0, 79.0], ["M9", 125.0, 81.0], ["M9", 125.0, 83.0],
  ["M9", 175.0, 67.0], ["M9", 175.0, 69.0], ["M9", 175.0, 71.0], ["M9", 175.0, 73.0], ["M9", 175.0, 75.0], ["M9", 175.0, 77.0], ["M9", 175.0, 79.0], ["M9", 175.0, 81.0], ["M9", 175.0, 83.0],
  ["M9", 225.0, 67.0], ["M9", 225.0, 69.0], ["M9", 225.0, 71.0], ["M9", 225.0, 73.0], ["M9", 225.0, 75.0], ["M9", 225.0, 77.0], ["M9", 225.0, 79.0], ["M9", 225.0, 81.0], ["M9", 225.0, 83.0],
  ["M9", 275.0, 67.0], ["M9", 275.0, 69.0], ["M9", 275.0, 71.0], ["M9", 275.0, 73.0], ["M9", 275.0, 75.0], ["M9", 275.0, 77.0], ["M9", 275.0, 79.0], ["M9", 275.0, 81.0], ["M9", 275.0, 83.0],
  ["M9", 25.0, 117.0], ["M9", 25.0, 119.0], ["M9", 25.0, 121.0], ["M9", 25.0, 123.0], ["M9", 25.0, 125.0], ["M9", 25.0, 127.0], ["M9", 25.0, 129.0], ["M9", 25.0, 131.0], ["M9", 25.0, 133.0],
  ["M9", 75.0, 117.0], ["M9", 75.0, 119.0], ["M9", 75.0, 121.0], ["M9", 75.0, 123.0], ["M9", 75.0, 125.0], ["M9", 75.0, 127.0], ["M9", 75.0, 129.0], ["M9", 75.0, 131.0], ["M9", 75.0, 133.0],
  ["M9", 125.0, 117.0], ["M9", 125.0, 119.0], ["M9", 125.0, 121.0], ["M9", 125.0, 123.0], ["M9", 125.0, 125.0], ["M9", 125.0, 127.0], ["M9", 125.0, 129.0], ["M9", 125.0, 131.0], ["M9", 125.0, 133.0],
  ["M9", 175.0, 117.0], ["M9", 175.0, 119.0], ["M9", 175.0, 121.0], ["M9", 175.0, 123.0], ["M9", 175.0, 125.0], ["M9", 175.0, 127.0], ["M9", 175.0, 129.0], ["M9", 175.0, 131.0], ["M9", 175.0, 133.0],
  ["M9", 225.0, 117.0], ["M9", 225.0, 119.0], ["M9", 225.0, 121.0], ["M9", 225.0, 123.0], ["M9", 225.0, 125.0], ["M9", 225.0, 127.0], ["M9", 225.0, 129.0], ["M9", 225.0, 131.0], ["M9", 225.0, 133.0],
  ["M9", 275.0, 117.0], ["M9", 275.0, 119.0], ["M9", 275.0, 121.0], ["M9", 275.0, 123.0], ["M9", 275.0, 125.0], ["M9", 275.0, 127.0], ["M9", 275.0, 129.0], ["M9", 275.0, 131.0], ["M9", 275.0, 133.0],
  ["M9", 25.0, 167.0], ["M9", 25.0, 169.0], ["M9", 25.0, 171.0], ["M9", 25.0, 173.0], ["M9", 25.0, 175.0], ["M9", 25.0, 177.0], ["M9", 25.0, 179.0], ["M9", 25.0, 181.0], ["M9", 25.0, 183.0],
  ["M9", 75.0, 167.0], ["M9", 75.0, 169.0], ["M9", 75.0, 171.0], ["M9", 75.0, 173.0], ["M9", 75.0, 175.0], ["M9", 75.0, 177.0], ["M9", 75.0, 179.0], ["M9", 75.0, 181.0], ["M9", 75.0, 183.0],
  ["M9", 125.0, 167.0], ["M9", 125.0, 169.0], ["M9", 125.0, 171.0], ["M9", 125.0, 173.0], ["M9", 125.0, 175.0], ["M9", 125.0, 177.0], ["M9", 125.0, 179.0], ["M9", 125.0, 181.0], ["M9", 125.0, 183.0],
  ["M9", 175.0, 167.0], ["M9", 175.0, 169.0], ["M9", 175.0, 171.0], ["M9", 175.0, 173.0], ["M9", 175.0, 175.0], ["M9", 175.0, 177.0], ["M9", 175.0, 179.0], ["M9", 175.0, 181.0], ["M9", 175.0, 183.0],
  ["M9", 225.0, 167.0], ["M9", 225.0, 169.0], ["M9", 225.0, 171.0], ["M9", 225.0, 173.0], ["M9", 225.0, 175.0], ["M9", 225.0, 177.0], ["M9", 225.0, 179.0], ["M9", 225.0, 181.0], ["M9", 225.0, 183.0],
  ["M9", 275.0, 167.0], ["M9", 275.0, 169.0], ["M9", 275.0, 171.0], ["M9", 275.0, 173.0], ["M9", 275.0, 175.0], ["M9", 275.0, 177.0], ["M9", 275.0, 179.0], ["M9", 275.0, 181.0], ["M9", 275.0, 183.0],
  ["M9", 25.0, 217.0], ["M9", 25.0, 219.0], ["M9", 25.0, 221.0], ["M9", 25.0, 223.0], ["M9", 25.0, 225.0], ["M9", 25.0, 227.0], ["M9", 25.0, 229.0], ["M9", 25.0, 231.0], ["M9", 25.0, 233.0],
  ["M9", 75.0, 217.0], ["M9", 75.0, 219.0], ["M9", 75.0, 221.0], ["M9", 75.0, 223.0], ["M9", 75.0, 225.0], ["M9", 75.0, 227.0], ["M9", 75.0, 229.0], ["M9", 75.0, 231.0], ["M9", 75.0, 233.0],
  ["M9", 125.0, 217.0], ["M9", 125.0, 219.0], ["M9", 125.0, 221.0], ["M9", 125.0, 223.0], ["M9", 125.0, 225.0], ["M9", 125.0, 227.0], ["M9", 125.0, 229.0], ["M9", 125.0, 231.0], ["M9", 125.0, 233.0],
  ["M9", 175.0, 217.0], ["M9", 175.0, 219.0], ["M9", 175.0, 221.0], ["M9", 175.0, 223.0], ["M9", 175.0, 225.0], ["M9", 175.0, 227.0], ["M9", 175.0, 229.0], ["M9", 175.0, 231.0], ["M9", 175.0, 233.0],
  ["M9", 225.0, 217.0], ["M9", 225.0, 219.0], ["M9", 225.0, 221.0], ["M9", 225.0, 223.0], ["M9", 225.0, 225.0], ["M9", 225.0, 227.0], ["M9", 225.0, 229.0], ["M9", 225.0, 231.0], ["M9", 225.0, 233.0],
  ["M9", 275.0, 217.0], ["M9", 275.0, 219.0], ["M9", 275.0, 221.0], ["M9", 275.0, 223.0], ["M9", 275.0, 225.0], ["M9", 275.0, 227.0], ["M9", 275.0, 229.0], ["M9", 275.0, 231.0], ["M9", 275.0, 233.0]
]

# Routed base top
[frozen]
start = "build/erc_top/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]

# Change budget
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 3.0

# The RTL is unchanged, so the base synthesis stands.
[files]
synth = "build/erc_top/synth.v"
odb = "build/erc_top_eco/final.odb"
gds = "build/erc_top_eco/final.gds"
