Slice placement: the scan enable set the worst path
====================================================

After the RTL took ``bc_valid`` off the input queue's entry enables, the placed
slice held only +9 ps, and every one of its worst paths ended on an SE pin::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_queue.entry[0][62]$_DFFE_PP_
        700.00  700.00 v input external delay
    69   90.77  103.10   46.80  897.95 v place3405/Y (BUFx10_ASAP7_75t_L)
                 105.04    1.77 1066.51 v u_queue.entry[0][62]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                        -65.50 1075.50   library setup time
                                  8.98   slack (MET)

The flow reads the SDC without a sign-off mode and leaves ``scan_en`` free, so
that hold is repaired on both the D and the SI paths. Its 700 ps port budget
into 3,241 SE pins was then timed at 1.176 ns, although ``scan_en`` changes only
between shift and capture and both sign-off modes hold it constant. The flow's
own mode now cuts the setup check from ``scan_en`` and keeps its hold check.
The worst path is now a port path of the pointer pool::

   Startpoint: u_pool.ptr_taken$_SDFF_PP0_
   Endpoint: ptr_taken (output port clocked by clk)
                                196.37   slack (MET)

The floorplan check passed, and the early sign-off run on the committed
configuration, which now has the func and shift modes and the port entry, gives
``SIGNOFF PARTIAL`` with sdc, constrained and exceptions passed. The views were
written again from this database.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - +9.0
     - +196.4
   * - hold WNS before the tree (ps)
     - -7.5
     - -8.6
   * - cells (without taps)
     - 22,590
     - 22,205
   * - utilization
     - 52.6%
     - 52.0%
   * - SLVT share
     - 14.7%
     - 13.1%
