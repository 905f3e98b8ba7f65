# Bump feed points come from a generated file, written from the final database by make power-sources
include = ["signoff/dcr_top.limits.toml", "signoff/dcr_top.sources.toml"]
design = "designs/dcr_top.json"
patience = 8

[files]
synth = "build/dcr_top/orfs/results/1_2_yosys.v"
odb = "build/dcr_top/6_final.odb"
gds = "build/dcr_top/6_final.gds"

# Hardened slice
[[macro]]
name = "dcr_slice"
lef = "build/dcr_slice/dcr_slice.lef"
gds = "build/dcr_slice/6_final.gds"
lib = { slow = "build/dcr_slice/dcr_slice_ss.lib", typical = "build/dcr_slice/dcr_slice_tt.lib", fast = "build/dcr_slice/dcr_slice_ff.lib" }

# Line banks and coefficient tables
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcr_top.sdc", "constraints/dcr_top_reset.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dcr_top.sdc", "constraints/dcr_top_reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_top.sdc", "constraints/dcr_top_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# Inputs that the interface ignores
[[allow]]
what = "latch"
names = ["scan_lockup_67"]
reason = "lockup latch of scan chain 67 between its ahb_clk flops and the core_clk flops that do not fit three chains; it passes data only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "mot_data[56]", "mot_data[57]", "mot_data[58]", "mot_data[59]", "mot_data[60]", "mot_data[61]", "mot_data[62]"]
reason = "the interface decodes only ahb_haddr[11:0], takes a transfer on ahb_htrans[1] alone, ignores ahb_hburst and ahb_hprot, and reserves motion word bits 62:56"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

# Register bridge between ahb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_core_regs.ack", "u_bist_seq.done"]
modes = ["func", "mbist"]
reason = "request and acknowledge toggles of the register bridge and the BIST done flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_rst_sync.stage[2]", "u_core_regs.core_in_reset"]
modes = ["func", "mbist"]
reason = "each domain's reset state, synchronized into the other domain so that a side in reset withdraws its access"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.req_addr", "u_ahb_bridge.req_write", "u_ahb_bridge.req_wdata", "u_ahb_bridge.req_kdata"]
to = ["u_core_regs.access_addr", "u_core_regs.access_write", "u_core_regs.access_wdata", "u_core_regs.kernel_stage"]
modes = ["func", "mbist"]
reason = "request words held by the bridge from the request toggle until its acknowledge, taken by the core when the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata", "u_bist_seq.fail_hold"]
to = ["u_ahb_bridge.ahb_hrdata"]
modes = ["func", "mbist"]
reason = "read data held by the core until the next request, taken by the bridge after the synchronized acknowledge, and BIST fail bits held once the synchronized done flag is set"

# Coverage exclusions
[[coverage.exclude]]
module = "dcr_ahb_bridge"
text = ["default: begin"]
reason = "the response state has seven codes, and every transition and the reset branch name one of them, so code 7 can only be a power-up value that no bench input sets"

# Faults that the top's bench must catch
[[fault]]
patch = "tests/faults/sched_reset_and_clear.patch"
fails = "bench"
