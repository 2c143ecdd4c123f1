Slice placement: first placed slice and its views
==================================================

The full slice went through detailed placement at 1.176 ns with scan flops, the
5% derates (10% on the register files) and 35 ps of setup uncertainty. The
worst path at SS, with placement parasitics and an ideal clock, is a port path
into the input queue::

   Startpoint: bc_valid (input port clocked by clk)
   Endpoint: u_queue.entry[3][8]$_DFFE_PP_
        700.00  700.00 ^ input external delay
    63   52.30  142.31   77.58  960.68 ^ place2677/Y (BUFx5_ASAP7_75t_L)
                               1057.79   data arrival time
                                 54.58   slack (MET)

``bc_valid`` fans out to the write enables of all 576 queue bits. The encoder
loop and the other register paths have more slack. Hold is -6.5 ps before the
tree, which the tree and hold repair are left to fix.

The floorplan check passed on this database::

   PASS utilization    52.6% of the core, target 53% +- 2
   PASS slvt           3321 of 22555 cells, 14.7%, limit 28%
   PASS scan-flops     3241 scan flops, 0 plain flops
   PASS chain          3241 of 3241 scan flops from scan_in to scan_out

The views (``pbw_slice.lef`` and the ss, tt and ff Liberty files) were written
from this database, one corner per session, with an ideal clock. They carry no
insertion delay yet, so the top must not balance its tree to them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (ps)
     - +54.6
   * - hold WNS (ps)
     - -6.5
   * - cells (without taps)
     - 22,555
   * - cells, taps and macros (um2)
     - 5,193
   * - SLVT share
     - 14.7%
