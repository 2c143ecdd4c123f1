Own checks: runs on the final layouts and failing inputs
========================================================

Each of the project's own checks ran on the final layouts and netlists of the
sixth slice route and the second routed top, and was seen to fail on a bad
input. The bad inputs are made by the scripts in ``tests/cases`` or are
edited copies in ``build/``, which is not kept.

.. list-table::
   :header-rows: 1

   * - check
     - final result
     - bad input and what it printed
   * - ``scripts/check_floorplan.tcl`` (slice targets)
     - pass, utilization 54.3%, SLVT 12.3%, 3,241 flops on the chain
     - ``tests/cases/bad_slice_wire.tcl`` adds a signal wire on M7: ``FAIL wires 24234 routed signal nets, 1 above M6 case_high_wire on M7``
   * - ``scripts/check_top.tcl`` (top targets), SS and FF
     - pass
     - ``tests/cases/bad_top_orientation.tcl`` turns ``u_slice_4`` to R0: ``FAIL orientation ... u_slice_4 is R0`` and ``FAIL slice-pins ... 282 elsewhere``
   * - ``scripts/bump_sources.tcl``
     - 45 bumps, 270 feed points
     - the floorplan before the grid: ``bump sources: no net VDD``
   * - ``scripts/ir_map.py``
     - maps of both levels
     - a table without the voltage columns: ``lacks the columns ['Voltage', 'X location', 'Y location']``
   * - ``scripts/gatesim/scan_shift.sh``
     - pass on the slice (Icarus) and on all ten chains of the top (Verilator)
     - one flop's SI tied to 0: ``chain slice is tied to 0 after 585 stages from scan_out``; one clock gate's SE tied to 0 fails only chain 3; a flop swapped to SDFL shifts 3,240 stages where 3,241 were traced
   * - ``scripts/gatesim/power_cycle.sh``
     - pass: 410 cycles with the slices off and no unknown at a spine register, clock gate or output; 9,781 cycles, 6,392 W beats against the model
     - one clamp held open: ``an unknown reaches a spine register or clock gate input``; a data bit tied to 0: ``differs from the model from bit 135``
   * - ``scripts/fourstate/run_fourstate.py``
     - pass on the RTL and on the final netlists
     - ``w_last_q`` without its reset: ``FOURSTATE UNKNOWN: axi_wlast = x``
   * - ``scripts/flat_sta/run_flat_sta.py``
     - fail, hold -27.1 ps at FF across the slice ports (in ``signoff/pending``)
     - the final pair itself; on a small test design a 40 ps clock, a missing SPEF and an unknown cell each exit 1

The gate-level cell models are functions at the typical corner with no
delay, so the simulations show function and unknowns, not timing. The top's
scan shift runs two-state, so unknowns are checked in the slice's run only.
The power cycle runs one seed and switches the slices off only between
passes.
