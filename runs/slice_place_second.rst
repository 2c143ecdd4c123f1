Slice placement: constraints accepted by the early sign-off run
================================================================

The first early sign-off run of the placed slice failed two checks on the SDC::

   FAIL  constrained  11 of 12 items passed
     fail inputs: 3 inputs are cut in every mode (give an asynchronous one a set_max_delay): slice_id[0], slice_id[1], slice_id[2]
   fail driver/func: ... clk: no set_driving_cell for both edges, min and max

``slice_id`` now has a bound of one period (``set_max_delay 1176
-ignore_clock_latency``) and no hold check, in place of the full false path, and
``clk`` has the same driving cell as the other inputs except when the timing
views are written. The slice was placed again with the RTL of that time. With
``[[mode]]`` entries for func and shift and one ``[[timing.port]]`` entry added
to a copy of the sign-off configuration, the early run gives::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL pbw_slice_modes (not signed off): 5 passed

The committed configuration has neither entry yet and still fails ``sdc`` on the
port budgets. The worst setup path is again ``bc_valid`` into the input queue's
entry enables (+39 ps). The views were written again from this database.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - setup WNS at SS (ps)
     - +54.6
     - +39.0
   * - hold WNS (ps)
     - -6.5
     - -5.9
   * - cells (without taps)
     - 22,555
     - 22,590
   * - utilization
     - 52.6%
     - 52.6%
   * - SLVT share
     - 14.7%
     - 14.7%
