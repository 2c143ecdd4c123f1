First placement of the top
==========================

``pbw_top`` was placed at full size with the spine RTL and an estimated slice
abstract (103.68 um square, registered ports with a fixed setup and clock-to-output
time). Slack across the slice edge therefore rests on that estimate, and the figures
below are estimates. The spine's own paths are what this run judged.

The scan chains were stitched after global placement, and every endpoint was
constrained:

.. code-block:: text

   scan stitch: chain spine has 3036 flops from scan_in[8] to scan_out[8], bands of 5.67 um
   scan stitch: chain ring has 299 flops from scan_in[9] to scan_out[9], bands of 18.36 um
   Placed 992 clamps beside the slices
   timing check: every endpoint is constrained

The first detailed placement stopped in the supply check, because the buffers that
the resizer had added were on no supply (``place5521/VDD is unconnected``). The
hook now runs ``global_connect`` before the check.

Timing at the slow corner alone, with placement parasitics and ideal clocks:

.. code-block:: text

   worst slack max -452.30
   worst slack min -6.44
   tns max -7477.83

The worst path runs from ``u_arbiter.grant_index[0]`` to ``u_arbiter.aw_block[33]``
through a chain of 16 ``HAxp5`` half adders, which is the AXI address sum mapped by
the platform's adder map as a ripple carry. Nine of the ten worst endpoints are bits
25 to 33 of that sum. The next path (-222 ps) ends at ``u_allocator.free_q[19]``,
the free-space subtraction. The ``pwr_iso_en`` bound through the clamps misses by
38 ps, on the unbuffered fan-out of the clamp enable.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS
     - -452 ps
   * - setup TNS at SS
     - -7478 ps
   * - hold WNS (ideal clocks)
     - -6 ps
   * - spine cell area
     - 2,700 um2
   * - instances (spine)
     - 19,848

The next run empties ``ADDER_MAP_FILE``, so that ABC maps the sums with the
platform's parallel-prefix map instead of the ripple of half adders. Clock tree,
routing and the clamps that follow a port buffer (240 of 1,232, left where global
placement put them) were not checked here.
