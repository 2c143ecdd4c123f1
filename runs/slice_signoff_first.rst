First whole sign-off of the slice
=================================

The slice was taken from its detail-placed database (run ``slice_place_third``) through the clock tree, routing and fill with ``make slice-final``, its views were written from the routed database with ``make slice-views``, and ``signoff run signoff/pbw_slice.toml -j 8`` judged it. The clock tree hangs the register files on the register tree. Timing repair after the tree inserted 1,055 hold buffers, and the flow reported setup +191 ps and hold +14 ps at the tree. Detailed routing finished with no violation and no antenna violation after 29 minutes on 8 threads.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: bc_data[92], bc_data[93], bc_data[94], bc_data[95]
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
   FAIL  crossings    fail unlisted/func: 1821 crossings with no [[crossing]] entry: slice_id[2] (asynchronous) to u_walker.walking (clk)
   FAIL  ir           fail drop/VDD: 0.86129 % (at most 0.6), 6.03 mV at clkbuf_4_1_0_clk
                      fail drop/VSS: 0.64243 % (at most 0.6), 4.5 mV at clkbuf_4_0_0_clk
   ERROR record       runs/signoff.csv has no row for pbw_slice
   SIGNOFF FAIL pbw_slice (not signed off): 23 passed; failed: structure, crossings, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +143 ps
   * - hold slack, worst mode and corner
     - +5.6 ps
   * - power at the workload
     - 59.2 mW
   * - cell area
     - 3,213 um2
   * - signal wire length
     - 165,030 um

The reserved bits 95:92 of the broadcast word and the tied ``slice_id`` were then listed in the configuration, with their reasons, so structure and crossings should pass on the next run, which has not been made. The drop misses the slice's 0.6% share because the workload's power (59.2 mW) is twice the plan's estimate and the straps were sized for the estimate. ``scan_out`` needs a port buffer after the chain is stitched. These stand in ``signoff/pending``. Paths through the register files rest on their typical-only model and are estimates.
