# pbw_top: the spine and eight pbw_slice partitions
kind = "block"
kit = "asap7"

# the spine's planned size is 14,000 instances; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail at 1.25 times the peak workload's power is 2.4% at the workload's power;
# the top holds 1.8% from the bumps, and each slice 0.6% from its pins
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func_on", "func_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# configuration ring clock, 100 MHz in every mode
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# front-end primitive port, west edge, front end adjacent
[[timing.port]]
name = "prim_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4 write master, east edge, fabric farther off
[[timing.port]]
name = "axi_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# configuration ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func_on", "func_off"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# W beats per cycle in the peak workload, in percent
[[goal]]
figure = "bench_write_beats_pct"
min = 95

# pairs per cycle in one slice, in percent
[[goal]]
figure = "bench_slice_pairs_pct"
min = 98

# cycles from a closing single-bin primitive to its block's first W beat
[[goal]]
figure = "bench_close_latency_cycles"
max = 14

# die outline at RTL freeze: four 103.68 um slices, three 6.048 um channels and two
# 4.752 um spine ends wide (442.368 um), two slices and the 27 um spine tall (234.36 um)
[[goal]]
figure = "die_area_um2"
max = 103674
