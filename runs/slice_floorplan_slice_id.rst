Slice floorplan: tied slice number timed as a port
===================================================

The first floorplan of the full slice (21,709 cells, 4,745 um2 with the eight
register files) started its timing repair at -91 ps. Every failing path began
at ``slice_id``::

   [INFO RSZ-0094] Found 579 endpoints with setup violations.
   0* | ... |  -91.079 |    -4459.3 |   -46713.9 |    579 | u_queue.entry\[3\]\[72\]$_DFFE_PP_/D
   Startpoint: slice_id[1] (input port clocked by clk)
        700.00  700.00 ^ input external delay
               1216.13   data arrival time

The walker decodes ``slice_id`` into its bin numbers without a port register,
which costs about 500 ps after the 700 ps port budget. The port is tied to a
constant at the top, so the budget does not apply. Repair was spending SLVT
swaps on these paths.

A full false path was tried first. The early sign-off run refused it, because an
input cut in every mode keeps no bound. The SDC now leaves ``slice_id`` out of
the port budgets and bounds it with ``set_max_delay 1176 -ignore_clock_latency``
and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - floorplan WNS (ps)
     - -91
     - +219 (no wires)
   * - failing endpoints
     - 579
     - 0

The RTL keeps the unregistered decode, which the interface allows for a tied
input. Whether the specification should list ``slice_id`` as the one port
without a register is open.
