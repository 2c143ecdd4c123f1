Slice power grid: first static drop estimate
============================================

The grid (M1 and M2 rails, M5 and M6 straps 5.4 um apart, M5 straps 2.7 um apart
over the register files, M6 straps as the supply pins) was judged by the flow's
own static analysis on the second placed slice. Power came from the TT Liberty
with 20% input activity and an ideal clock, and the sources were the M6 pins::

   Macro                  3.68e-02   0.00e+00   1.03e-03   3.78e-02  55.2%
   Total                  5.36e-02   1.39e-02   1.07e-03   6.85e-02 100.0%
   [INFO PSM-0040] All shapes on net VDD are connected.
   Worstcase IR drop: 6.10e-03 V
   Percentage drop  : 0.87 %
   Worstcase IR drop: 5.71e-03 V
   Percentage drop  : 0.82 %

The register files draw 37.8 mW from their Liberty view here, against the
14 mW that the requirements give for them, and the whole estimate is about
2.5 times the planned 22 to 28 mW of a slice. Scaled to that power, the drop
is about 0.35%, inside the slice's share of 0.6%. The grid is kept as it is.
The figure rests on a typical-only macro model and an estimated activity, and
the sign-off ir check with the workload's activity is still to come.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - worst drop at 68.5 mW
     - 0.87%
     - 0.82%
   * - scaled to 28 mW
     - 0.36%
     - 0.34%
