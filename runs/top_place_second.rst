Second top placement on the slice views
=======================================

This run placed ``pbw_top`` again from synthesis, on slice views that the slice's flow
had written since (same LEF, new SS and FF Liberty), and with two fixes taken from the
run before:

* In the flow's mode the SDC cuts the setup check from ``scan_en``. Sign-off holds
  ``scan_en`` constant in both functional modes and times it at 10 ns in shift, but at
  1.176 ns its 3,342 SE pins had set the worst paths and drawn the repair's effort.
  The hold check stays.
* ``SLEW_MARGIN = 30``, so that the placement resizer repairs slew to 70% of the
  320 ps limit. It inserted 803 buffers in 448 nets (79 in the run before).

Results
-------

.. code-block:: text

       0* | ... | -210.332 |    -2097.3 |    -8025.2 |    124 | u_allocator.ptr_valid\[3\]$_SDFF_PN0_/D
    final | ... |  -32.887 |      -32.9 |     -513.2 |     29 | u_axi_master.aw_block_q\[20\]$_SDFFE_PN0P_/D
   worst slack max -28.98
   worst slack min 1.73
   tns max -339.84

The worst path runs from the ``axi_awready`` port (590 ps input delay) through the
AW output register's load enable into ``u_axi_master.aw_block_q[20]`` (-29 ps, seven
cells and two buffers, 148 ps of it one wire across the register bank). The AW output
register reloads straight from ``axi_awready``, so the path starts at the port with
only 551 ps left. A skid register on ``axi_awready``, as the plan gives for the ready
inputs, would start it from a flop and remove it. The allocator's pointer path and the
AW address sum are no longer among the 15 worst endpoints.

A global route of this placement in a scratch session had no overflow (M4 at 36%).
With its parasitics and no repair the worst slack was -137 ps on the same AW register
bits, so the flow's repair at global route has that path to close.

The early sign-off run on this database passes every check it runs:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL pbw_top (not signed off): 5 passed

Scan chain bands
----------------

The stitch sizes its bands from the core height (234 um), while the spine's rows
are 25 um tall. Reordering the placed chains with bands sized from the rows gave
7,796 um against 7,481 um for chain 8 (3,042 flops) and 1,026 um against 1,890 um
for chain 9 (300 flops), out of 446,000 um of wire, so the stitch was left as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - placement on the views
     - second placement
   * - setup WNS at SS (ps)
     - +0.4
     - -29.0
   * - setup TNS at SS (ps)
     - 0
     - -340
   * - hold WNS, ideal clocks (ps)
     - -9.7
     - +1.7
   * - spine cells (without taps)
     - 19,214
     - 19,932
   * - spine cell area with taps (um2)
     - 2,760
     - 2,907
   * - SLVT share
     - 0%
     - 0%
   * - global-route WNS, no repair (ps)
     - -100
     - -137
   * - global-route overflow
     - 0
     - 0

The two runs differ in the slice views and in the RTL of the time as well as in the
two fixes, so the change in setup slack is not the fixes' alone. Not checked: clock
tree, routing, DRC and the sign-off's slack, which needs a routed database.
