include = "signoff/dcr_slice.limits.toml"
design = "designs/dcr_slice.json"
patience = 4

[files]
synth = "build/dcr_slice/orfs/results/1_2_yosys.v"
odb = "build/dcr_slice/6_final.odb"
gds = "build/dcr_slice/6_final.gds"

# Port budgets of the slice, from the mean clock arrival
[[timing.port]]
name = ["pxo_ready"]
modes = ["func", "mbist"]
input_pct = [0, 60]

[[timing.port]]
name = ["pxi_valid", "pxi_sol", "pxi_data*"]
modes = ["func", "mbist"]
input_pct = [3, 80]

[[timing.port]]
name = ["pxi_ready", "pxo_valid", "pxo_sol", "pxo_data*"]
modes = ["func", "mbist"]
output_pct = [0, 80]

[[timing.port]]
name = ["krn_*", "lin_*", "met_*", "ctab_*", "bist_*", "core_rst_n", "scan_*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["pxi_valid", "pxi_sol", "pxi_data*"]
modes = ["shift"]
input_ns = [0.027, 5.0]

[[timing.port]]
name = ["pxi_ready", "pxo_*", "krn_*", "lin_*", "met_*", "ctab_*", "bist_*", "core_rst_n", "scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Macro power for the drop analysis, which assumes at least 1.5 mW in each bank and 1.0 mW in the
# table. On the workload the abstract models draw 0.629 to 0.676 mW in a bank and 0.214 mW in the
# table (run SLP1 on S11), so every instance gets the largest shortfall of its kind.
[power]
macro_mw.fakeram_256x64 = 0.871
macro_mw.fakeregfile_128x64 = 0.787

# Line banks and coefficient table
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcr_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dcr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_slice.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# Ports the slice keeps for the plan's port list
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives already synchronized, so the slice has no reset bypass for test_mode to select; the port is kept so that every partition carries the same test pins"

# Slice ports driven directly, for the held line start and the BIST addressing that the top never reaches
[[extra_bench]]
top = "dcr_slice_tb"
files = ["tb/dcr_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bank_readback", "+test=bist_reset"]

# Faults that the slice port bench must catch
[[fault]]
patch = "tests/faults/coef_compare_reset.patch"
command = "make slice-bist-reset-good"
says = "BENCH FAIL core reset in cycle"
