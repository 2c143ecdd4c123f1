Slice post-route repair, first round
====================================

The slice signed off in ``slice_route_sixth`` with 5.7 ps of hold at the fast
corner. Flat timing at the top reads hold inside a block 4 to 6 ps worse than
the block alone, so the margin was too thin to carry into the top. The new
stage ``make slice-eco`` (``flow/scripts/eco.tcl``, flow variant ``eco``)
reads the routed database with the final report's SPEF, repairs hold to the
flow's 15 ps margin while keeping 20 ps of setup, legalizes only the new
cells, routes the changed nets again and writes ``6_1_fill.odb``. The
variant's own final report then extracts it and writes the GDS.

Two of the stage's first attempts stopped, and the causes are in the script:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The resizer stops on ``estimate_parasitics`` after ``read_spef``, so the round
reads only the SPEF. The nets that it changes carry no extracted parasitics
until the final report. The routing layers are the floorplan's.

Result
------

.. code-block:: text

   eco: extracted: setup 125.1 ps, hold 5.7 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 125 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: repaired, before extraction: setup 125.1 ps, hold 15.0 ps, 0 slew and 0 capacitance violations

The round took about 8 minutes on 8 threads, 6 of them in detailed routing,
which starts from the whole routed block and ended with no marker.

.. list-table:: Sign-off of the slice, before and after the round
   :header-rows: 1

   * - figure
     - ``slice_route_sixth``
     - ``slice_eco_first``
   * - setup slack, SS
     - +125.1 ps
     - +125.0 ps
   * - hold slack, FF / TT / SS
     - +5.7 ps
     - +14.8 / +22.7 / +37.7 ps
   * - placed cells
     - 24,170
     - 24,295
   * - utilization
     - 54.3%
     - 54.4%
   * - drop, VDD and VSS
     - 0.43%
     - 0.43%
   * - sign-off
     - PASS, 27 checks
     - 28 pass, ``record`` fails

The sign-off run (``build/signoff/pbw_slice_eco1``) passes every check but
``record``, which compares the figures with the recorded row:

.. code-block:: text

   fail exceptions: 3, recorded as 4 (within 0.02)
   fail timed_endpoints: 17723, recorded as 14482 (within 290)

Both come from the shift mode, which no longer holds ``scan_en`` at 1: one
case analysis fewer, and the D paths of the scan flops, the SE pins and the
clock gates are timed in shift as well. The row is recorded again with the
closing run. The stage's line in the log, ``0 routed nets to route again``,
counts only nets that kept their wire; the database had already dropped the
wires of the nets whose pins the repair changed, and the detailed route
routed them.

Worst paths
-----------

The worst path of each mode, corner and check in the sign-off run
``build/signoff/pbw_slice_eco1``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - path
   * - ``func``
     - SS
     - setup
     - +125.0 ps
     - ``u_encoder.en_close$_DFFE_PN_`` to ``u_state_ram.u_bank_0``
   * - ``func``
     - SS
     - hold
     - +37.7 ps
     - ``u_queue.entry[4][51]$_DFFE_PP_`` to ``u_queue.entry[0][40]$_DFFE_PP_``
   * - ``func``
     - TT
     - setup
     - +266.0 ps
     - ``bc_data[12]`` to ``u_queue.entry[1][12]$_DFFE_PP_``
   * - ``func``
     - TT
     - hold
     - +22.7 ps
     - ``u_outbound.slot_data_0[189]$_DFFE_PP_`` to ``u_outbound.slot_data_0[61]$_DFFE_PP_``
   * - ``func``
     - FF
     - setup
     - +307.5 ps
     - ``bc_valid`` to ``u_queue.count[1]$_SDFF_PP0_``
   * - ``func``
     - FF
     - hold
     - +14.8 ps
     - ``u_outbound.blk_data[27]$_SDFF_PP0_`` to ``u_outbound.blk_data[26]$_SDFF_PP0_``
   * - ``shift``
     - SS
     - setup
     - +344.2 ps
     - ``slice_id[2]`` to ``u_queue.entry[1][5]$_DFFE_PP_``
   * - ``shift``
     - SS
     - hold
     - +37.7 ps
     - ``u_queue.entry[4][51]$_DFFE_PP_`` to ``u_queue.entry[0][40]$_DFFE_PP_``
   * - ``shift``
     - TT
     - setup
     - +598.7 ps
     - ``slice_id[2]`` to ``u_queue.entry[1][5]$_DFFE_PP_``
   * - ``shift``
     - TT
     - hold
     - +22.7 ps
     - ``u_outbound.slot_data_0[189]$_DFFE_PP_`` to ``u_outbound.slot_data_0[61]$_DFFE_PP_``
   * - ``shift``
     - FF
     - setup
     - +729.9 ps
     - ``slice_id[2]`` to ``u_queue.entry[0][28]$_DFFE_PP_``
   * - ``shift``
     - FF
     - hold
     - +14.8 ps
     - ``u_outbound.blk_data[27]$_SDFF_PP0_`` to ``u_outbound.blk_data[26]$_SDFF_PP0_``
