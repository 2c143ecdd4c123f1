include = "signoff/pbw_slice.limits.toml"
design = "designs/pbw_slice.json"

[files]
synth = "build/pbw_slice/results/asap7/pbw_slice/base/1_2_yosys.v"
odb = "build/pbw_slice/results/asap7/pbw_slice/base/6_final.odb"
gds = "build/pbw_slice/results/asap7/pbw_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement; scan_en is 0 in functional use"
