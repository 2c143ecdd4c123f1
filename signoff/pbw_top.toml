include = "signoff/pbw_top.limits.toml"
design = "designs/pbw_top.json"

[files]
synth = "build/pbw_top/results/asap7/pbw_top/base/1_synth.v"
odb = "build/pbw_top/results/asap7/pbw_top/base/6_final.odb"
gds = "build/pbw_top/results/asap7/pbw_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pbw_slice"
lef = "build/pbw_slice/views/pbw_slice.lef"
gds = "build/pbw_slice/results/asap7/pbw_slice/base/6_final.gds"
lib = { slow = "build/pbw_slice/views/pbw_slice_ss.lib", typical = "build/pbw_slice/views/pbw_slice_tt.lib", fast = "build/pbw_slice/views/pbw_slice_ff.lib" }
