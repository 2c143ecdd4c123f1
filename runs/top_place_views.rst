Top placement on the slice views
================================

This run placed ``pbw_top`` on the slice's own views (LEF and SS/FF Liberty from the
slice's placed database) at 1.176 ns, with three changes to the flow of the first
placement:

* Synthesis maps sums through the generic parallel-prefix map, because
  ``ADDER_MAP_FILE`` is now empty. The AW address sum had been a ripple of 16 half adders.
* The clamps are placed and fixed before global placement, in the three spine rows
  next to each slice and as close as a legal site allows to the slice pin that feeds
  each one. They are released to the legalizer only at detailed placement. The hook
  of the first run moved them after global placement and missed every clamp that the
  timing-driven placer had already reached through a buffer (188 of 1,232 in a rerun).
* Setup is repaired after the placement resizer (``repair_timing`` in the resize
  hook), because the stock flow repairs only design rules before the tree.

Global placement ran without the routability mode, for the reason given in the record
of the diverged placement. The RTL of that time already formed each slice's clamp
enable beside its clamps and split the AW address sum.

Results
-------

.. code-block:: text

   Placed 1232 clamps beside the slices, of 1232 clamp cells
   [INFO GPL-1001] Global placement finished at iteration 415
       0* | ... | -131.988 |    -1009.1 |    -7217.0 |    190 | u_allocator.ptr_valid\[7\]$_SDFF_PN0_/D
    final | ... |  -23.617 |      -62.7 |      -23.6 |      1 | u_allocator.ptr_valid\[7\]$_SDFF_PN0_/D
   worst slack max 0.43
   worst slack min -9.66
   tns max 0.00

The worst endpoints after detailed placement were the SE pins of the east FIFO,
reached from ``scan_en`` at the 1.176 ns clock. The worst functional path was
``u_allocator.state[1]`` to ``u_allocator.ptr_valid[7]`` (+0.7 ps, 15 cells), whose
last net runs about 300 um to the register beside slice 7. The ``pwr_iso_en`` bound
met with 129 ps to spare, and the only hold miss was ``scan_in[8]`` into the first
flop of chain 8 (-9.7 ps with ideal clocks), which the tree's hold repair covers.

A global route of this placement in a scratch session (M2 to M7, the platform's 0.25
layer derate) had no overflow, with M4 the busiest layer at 35%. With global-route
parasitics the worst slack was -100 ps, and 342 pins were over the 320 ps slew limit,
mostly on the clamp enables and on long nets to the allocator's pointer registers.
This led to the slew margin of the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (estimated abstract)
     - on the slice views
   * - setup WNS at SS (ps)
     - -452
     - +0.4 (functional +0.7)
   * - setup TNS at SS (ps)
     - -7,478
     - 0
   * - hold WNS, ideal clocks (ps)
     - -6
     - -9.7
   * - ``pwr_iso_en`` bound (ps)
     - -38
     - +129
   * - clamps beside their slice
     - 992 of 1,232
     - 1,232, all within 4 um of their pin
   * - spine cells (without taps)
     - 19,848
     - 19,214
   * - spine cell area with taps (um2)
     - 2,700
     - 2,760
   * - global-route overflow
     - not run
     - 0

Not checked: clock tree, hold with a real tree, routing and DRC. The slice views
were written from the slice's placed database, so slack across the slice edge rests
on ideal clocks on both sides.
