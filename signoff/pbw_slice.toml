include = "signoff/pbw_slice.limits.toml"
design = "designs/pbw_slice.json"

[files]
synth = "build/pbw_slice/results/asap7/pbw_slice/base/1_2_yosys.v"
odb = "build/pbw_slice/results/asap7/pbw_slice/eco/6_final.odb"
gds = "build/pbw_slice/results/asap7/pbw_slice/eco/6_final.gds"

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

# Modes, one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pbw_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbw_slice.sdc"]

# Slice port budget: every slice port is registered in the spine too, and the
# spine's hop of up to 400 um takes about 60% of the period, so 700 ps is the
# spine's share on each side and the slice keeps the other 476 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Reserved flag bits of the primitive word, which the slice ignores
[[allow]]
what = "unread_input"
names = ["bc_data[92]", "bc_data[93]", "bc_data[94]", "bc_data[95]"]
reason = "bits 95:92 of the primitive word are reserved and ignored (Interface, primitive word)"

# Slice number, tied at the top
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to a constant for each instance at the top and never changes"
