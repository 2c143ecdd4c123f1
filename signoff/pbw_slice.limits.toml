# pbw_slice: the slice partition, placed eight times in pbw_top
kind = "block"
kit = "asap7"

# planned size is 22,000 instances; the ceiling is twice that
cells = 44000

[limits]
# 3% per rail at 1.25 times the peak workload's power is 2.4% at the workload's power;
# the slice holds 0.6% from its pins, and pbw_top holds 1.8% from the bumps
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 2.0 }

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# slice outline at RTL freeze: (3,100 um2 of cells and taps + 2,060 um2 of macros) / 53%
# gives a 99.36 um square core, and the 2.16 um pin and grid ring gives 103.68 um square
[[goal]]
figure = "die_area_um2"
max = 10750
