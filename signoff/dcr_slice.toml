include = "signoff/dcr_slice.limits.toml"
design = "designs/dcr_slice.json"
patience = 4

[files]
synth = "build/dcr_slice/1_synth.v"
odb = "build/dcr_slice/6_final.odb"
gds = "build/dcr_slice/6_final.gds"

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
