Slice clock tree and route: register files on the register tree
=================================================================

The placed slice was taken through the tree, global and detailed routing, fill
and GDS. Before the tree, the 16 register file clock pins are detached, and the
clock wires are estimated on M5. After the tree, each pin gets a BUFx10 driven
from the net two levels above its nearest leaf buffer, and the SDC is read
again with the tree built before timing repair.

The first attempt drove each register file from a copy of its nearest leaf
buffer. Its 50 fF of clock pins put the macros 70 ps after the flops::

    263.02 source latency u_state_ram.u_bank_0/rclk ^
   -192.70 target latency u_forward.st_state[63]$_DFFE_PN_/CLK ^
   [INFO RSZ-0032] Inserted 1450 hold buffers.

Driven two levels higher, the macro clock pins arrive 196 to 206 ps and the
flops 226 to 260 ps at SS, so the 50 ps Liberty hold of the macro inputs is
mostly covered by the earlier clock::

   [INFO RSZ-0032] Inserted 1055 hold buffers.

Of those, 682 sit on scan SI pins. Global route closed without overflow
(M3 busiest at 41%), and detailed route ended with no violations after 32
minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - leaf copy
     - two levels up
   * - register file clock arrival at SS (ps)
     - 263
     - 196 to 206
   * - hold buffers after the tree
     - 1,450
     - 1,055 (and 138 at global route)
   * - setup WNS at SS, routed, from the views' sessions (ps)
     -
     - +142.9
   * - hold WNS at SS, TT, FF, routed (ps)
     -
     - +36.5, +22.0, +5.6
   * - utilization
     - 52.0% placed
     - 54.1%
   * - SLVT share
     - 13.1% placed
     - 12.5%

The floorplan check passes on the routed database. The timing views were
written from it with extracted parasitics and propagated clocks. The whole
sign-off run had not finished when this record was written, so its figures
are not given here.
