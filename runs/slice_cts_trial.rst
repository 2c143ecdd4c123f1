Slice clock tree: trial of the hook that reads the SDC again
=============================================================

The tree step was run once on a copy of the second placed slice to try the
clock tree hook, which sets ``clock_tree_built``, reads the SDC again so that
the port delays count from the mean clock arrival, and then repairs timing. The
SDC written after the step carries the reference pin::

   set_input_delay 700.0000 -clock [get_clocks {clk}] -max -add_delay
     -reference_pin [get_pins {u_outbound.slot_data_0[345]$_DFFE_PP_/CLK}] [get_ports {bc_base}]
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1460 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 479 hold buffers.

The tree builder put the 16 register file clock pins on a tree of their own.
The worst register latency was 307 ps and the best 221 ps at SS, with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
   * - setup WNS at SS (ps)
     - +39.0
     - +4.5
   * - hold WNS (ps)
     - -5.9
     - +15.0
   * - setup skew with uncertainty (ps)
     -
     - 102

Setup lost 35 ps to skew. The macro tree was not separated from the register
tree, which the platform notes advise, and the run went no further. The main
flow still stops at detailed placement.
