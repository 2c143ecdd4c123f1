Second routed top and its first whole sign-off run
==================================================

``make top-route`` took the top from synthesis to detailed route on the views
of the slice's fifth route in 42 minutes on 6 threads, and the final stage,
the GDS merge with the slice's sixth layout and the top's own views followed
(``make top-final top-handoff``). Against the first routed top, repair may use
SLVT cells and repairs setup 40 ps past zero at placement, after the tree and
at global route, and the final report gives M8 and M9 a resistance.

The tree hook moved each slice's clock gate up the tree and added two to four
delay cells behind it, to bring the slice pins to 369.8 ps against a spine
mean of 528.4 ps at SS. Global route had no overflow (M4 busiest at 33%),
and detailed routing ended with no violation after 30 minutes. The slices'
sixth layout differs from the fifth only in routing, and its abstract is the
same file.

Sign-off
--------

``signoff run signoff/pbw_top.toml -j 6`` judged the routed top with the
bumps as the drop's sources:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    10 of 10 items passed
   FAIL  clocks       21 of 24 items passed
         fail slew/func_on/TT: 62.664 ps (at most 60), u_arbiter.index_q[4][16]$_DFF_P_/CLK; 4 of 3344 pins over
   FAIL  lvs          6 of 7 items passed
         fail wells: 3784 n-wells reach no tap (fill every row): 311.985,174.69 um, ...
   FAIL  ir           1 of 3 items passed
         fail drop/VDD_PB: 4.0641 % (at most 1.8), 28.4 mV at u_slice_4 (56.592, 182.703)
         fail drop/VSS: 3.5126 % (at most 1.8), 24.6 mV at u_slice_3 (385.776, 51.273)

The drop follows from the slices' power. Each slice counts with its own
run's 59.2 mW, of which the register files' typical-only Liberty view gives
51 mW, about four times the requirements' estimate for them, so the slice
rows draw about 5.5 W/mm2 where the grid was sized for about 3. The drop map
of ``VSS`` shows the spine's bumps as cool spots and the east end as the
hottest place. The well-tap item lists places inside the slice outlines, and
the slice passes the same item alone. Its cause in the merged GDS has not
been found.

Own checks on the final netlists and layouts
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_top.tcl`` at SS and FF
     - pass: orientation, slice pins, channels 6.048 um, port edges, 214,499 instances, SLVT 11.8%, layers, chains 8 and 9, slice chains, slice registers within 22.5 ps (SS) and 14.5 ps (FF) of the spine's mean
   * - scan shift, slice (Icarus) and top (Verilator)
     - pass, every chain
   * - power cycle (Icarus)
     - pass
   * - four-state reset on the RTL and the final netlists
     - pass
   * - flat timing, six sessions
     - fail: hold -15.7 ps at SS and -27.1 ps at FF in func_on and shift, from ``u_slice_K/u_outbound.blk_req_index`` into ``u_arbiter.index_q``; setup +19.0 ps at SS

The flat hold miss does not show on the slice views, where the top's hold
passes. Flat timing puts the spine's capture registers up to 95 ps after the
slices' launch registers at SS, against the 22.5 ps that the mean arrivals
give, so the spread inside each slice's tree matters on these short paths.

The whole run passed 26 checks, drc and levels among them, and failed clocks,
lvs, ir and record (``SIGNOFF FAIL``). Its misses were listed in
``signoff/pending`` after it ended.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (SS)
     - +15.7 ps
   * - hold slack, worst mode and corner (FF)
     - +2.1 ps
   * - clock latency at SS, spine registers
     - 528 ps
   * - clock skew (sign-off)
     - 77 ps
   * - power at the workload, with the slices' own runs
     - 481.7 mW
   * - drop on VDD / VDD_PB / VSS
     - 0.53% / 4.06% / 3.51%
