include = ["signoff/pbw_top.limits.toml", "signoff/pbw_top.bumps.toml"]
design = "designs/pbw_top.json"

[vars]
slice_views = "build/pbw_top/slice_views"

[files]
synth = "build/pbw_top/results/asap7/pbw_top/base/1_2_yosys.v"
odb = "build/pbw_top/results/asap7/pbw_top/eco/6_final.odb"
gds = "build/pbw_top/results/asap7/pbw_top/eco/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "pbw_slice"
lef = "$slice_views/pbw_slice.lef"
gds = "$slice_views/pbw_slice.gds"
lib = { slow = "$slice_views/pbw_slice_ss.lib", typical = "$slice_views/pbw_slice_tt.lib", fast = "$slice_views/pbw_slice_ff.lib" }

# Modes, one constraint file that reads SIGNOFF_MODE
[[mode]]
name = "func_on"
sdc = ["constraints/pbw_top.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/pbw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbw_top.sdc"]

# core and ring clocks, west and north edges
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

# asynchronous inputs, bounded by set_max_delay into their synchronizers
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pwr_iso_en"
driver = "BUFx2_ASAP7_75t_R"

# scan ports, a fifth of the 10 ns shift period for the tester on each side
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]
load_ff = 5.0

# functional ports keep their budgets in scan shift
[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement; scan_en is 0 in functional use"

# AXI fields that the block never changes
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst is four 16-byte beats, incrementing, all bytes written, from a 64-byte aligned block (Interface, Top-level ports)"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.commit_toggle", "u_status_crossing.acknowledge", "u_status_crossing.request"]
reason = "toggle handshakes between ring_clk and clk, each into a two-stage synchronizer (Specification, Clocks)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_1"]
reason = "entry and exit of reset both pass a two-flop synchronizer in ring_clk, two to three ring_clk cycles after the input changes, with the clock running (Interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_1", "u_ring_core_reset_sync.stage_1"]
reason = "entry and exit of reset both pass two-flop synchronizers in clk and in ring_clk, two to three cycles of each clock after the input changes, with the clocks running (Interface, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.snapshot"]
to = ["u_status_crossing.ring_status"]
reason = "the status snapshot is held while the synchronized request that loads ring_status is in flight (Specification, Clocks)"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.committed"]
to = ["u_config_crossing.cfg_base", "u_config_crossing.cfg_enable", "u_config_crossing.cfg_free_index", "u_config_crossing.cfg_size", "u_config_crossing.cfg_strip_en"]
reason = "the committed configuration is held until the synchronized commit toggle loads the core's copy (Specification, Clocks)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "the slices read scan_in only in scan shift; the functional modes hold scan_en at 0"
